// Multiply-accumulate lane holding the sums, bands and position of its baskets.
module sbt_lane
  import sbt_pkg::*;
#(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                in_valid,
  input  sbt_pkg::term_t      in_term,
  output logic                credit_return,
  output logic                rec_valid,
  output logic [RECORD_W-1:0] rec_data,
  output logic                csr_done,
  output logic [63:0]         csr_rdata
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int BANKS     = 4 / LANES;  // macros of each kind
  localparam int KEY_W     = BASKET_W - LANE_BITS;
  localparam int BANDS_W   = 2 * BAND_W;

  // BASKET MAPPING
  function automatic logic [6:0] row_of(logic [BASKET_W-1:0] basket);
    return basket[LANE_BITS+:7];
  endfunction

  function automatic logic [BANKS-1:0] bank_of(logic [BASKET_W-1:0] basket);
    logic [BANKS-1:0] select;
    for (int m = 0; m < BANKS; m++) begin
      select[m] = (int'(basket) >> (LANE_BITS + 7)) == m;
    end
    return select;
  endfunction

  function automatic logic [KEY_W-1:0] key_of(logic [BASKET_W-1:0] basket);
    return basket[BASKET_W-1:LANE_BITS];
  endfunction

  // STAGE REGISTERS
  logic                  l2_valid;
  term_t                 l2_term;
  logic [7:0]            l2_ratio_negative;
  logic [7:0]            l2_ratio_single;
  logic [7:0]            l2_ratio_double;
  logic [7:0]            l2_weight_negative;
  logic [7:0]            l2_weight_single;
  logic [7:0]            l2_weight_double;

  logic                  ac_valid;
  term_t                 ac_term;
  logic [SUM_W-1:0]      ac_spread_propagate; // product pair, sum ^ carry
  logic [SUM_W-1:0]      ac_spread_generate;  // product pair, sum & carry
  logic [SUM_W-1:0]      ac_fair_propagate;
  logic [SUM_W-1:0]      ac_fair_generate;
  logic                  ac_from_sum;       // previous result, distance 1
  logic                  ac_from_hold;      // write register, distance 2
  logic [BANKS-1:0]      ac_from_bank;

  logic                  cp_valid;
  term_t                 cp_term;
  logic [SUM_W-1:0]      sum_spread;
  logic [SUM_W-1:0]      sum_fair;
  logic                  cp_position_from_mg;
  logic                  cp_position_from_hold;
  logic [BANKS-1:0]      cp_position_from_bank;
  logic                  cp_bands_from_csr;
  logic [BANKS-1:0]      cp_bands_from_bank;

  logic                  mg_valid;
  term_t                 mg_term;
  logic [SUM_W-1:0]      mg_deviation;
  logic [1:0]            mg_action;
  logic [1:0]            mg_position;
  logic [SUM_W-1:0]      hold_spread;
  logic [SUM_W-1:0]      hold_fair;
  logic [1:0]            hold_position;

  logic [63:0]           csr_data;          // write data, then read data

  // MEMORY PORTS
  logic [BANKS-1:0]      sums_write;
  logic [BANKS-1:0]      sums_read;
  logic [63:0]           sums_read_data [BANKS];
  logic [BANKS-1:0]      state_write;
  logic [BANKS-1:0]      state_read;
  logic [63:0]           state_read_data [BANKS];
  logic [7:0]            state_write_mask;
  logic [63:0]           state_write_data;

  // L1: BOOTH RECODING
  logic [COEF_W-1:0]     in_ratio;
  logic [COEF_W-1:0]     in_weight;
  logic [7:0]            in_ratio_negative;
  logic [7:0]            in_ratio_single;
  logic [7:0]            in_ratio_double;
  logic [7:0]            in_weight_negative;
  logic [7:0]            in_weight_single;
  logic [7:0]            in_weight_double;
  logic                  l2_clk;

  // Register operations multiply by zero, so their product adds nothing at AC
  assign in_ratio  = in_term.csr ? '0 : in_term.ratio;
  assign in_weight = in_term.csr ? '0 : in_term.weight;

  sbt_booth_recode #(.WIDTH(COEF_W)) u_ratio_recode (
    .multiplier (in_ratio),
    .negative   (in_ratio_negative),
    .single     (in_ratio_single),
    .double     (in_ratio_double)
  );

  sbt_booth_recode #(.WIDTH(COEF_W)) u_weight_recode (
    .multiplier (in_weight),
    .negative   (in_weight_negative),
    .single     (in_weight_single),
    .double     (in_weight_double)
  );

  sbt_clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gclk      (l2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= in_valid;
    end
  end

  always_ff @(posedge l2_clk) begin
    l2_term            <= in_term;
    l2_ratio_negative  <= in_ratio_negative;
    l2_ratio_single    <= in_ratio_single;
    l2_ratio_double    <= in_ratio_double;
    l2_weight_negative <= in_weight_negative;
    l2_weight_single   <= in_weight_single;
    l2_weight_double   <= in_weight_double;
  end

  // L2: PARTIAL PRODUCTS TO CARRY-SAVE FORM
  logic [SUM_W-1:0]      l2_spread_sum;
  logic [SUM_W-1:0]      l2_spread_carry;
  logic [SUM_W-1:0]      l2_fair_sum;
  logic [SUM_W-1:0]      l2_fair_carry;
  logic                  l2_term_valid;
  logic                  l2_sums_op;
  logic                  l2_sums_needed;
  logic                  l2_sums_write;
  logic                  ac_sums_keeper;
  logic                  cp_sums_keeper;
  logic                  l2_match_one;
  logic                  l2_match_two;
  logic                  l2_from_sum;
  logic                  l2_from_hold;
  logic [BANKS-1:0]      l2_from_bank;
  logic                  ac_clk;

  sbt_booth_mul #(.MULTIPLICAND_W(CHANGE_W), .PRODUCT_W(SUM_W)) u_spread_mul (
    .multiplicand  (l2_term.change),
    .negative      (l2_ratio_negative),
    .single        (l2_ratio_single),
    .double        (l2_ratio_double),
    .product_sum   (l2_spread_sum),
    .product_carry (l2_spread_carry)
  );

  sbt_booth_mul #(.MULTIPLICAND_W(CHANGE_W), .PRODUCT_W(SUM_W)) u_fair_mul (
    .multiplicand  (l2_term.change),
    .negative      (l2_weight_negative),
    .single        (l2_weight_single),
    .double        (l2_weight_double),
    .product_sum   (l2_fair_sum),
    .product_carry (l2_fair_carry)
  );

  // sums source for AC
  assign l2_term_valid  = l2_valid & ~l2_term.csr;
  assign l2_sums_op     = l2_valid & l2_term.csr & (l2_term.table_sel == TBL_SUMS);
  assign l2_sums_needed = l2_term_valid | (l2_sums_op & ~l2_term.write);
  assign l2_sums_write  = l2_sums_op & l2_term.write;
  assign ac_sums_keeper = ac_valid & (~ac_term.csr | (ac_term.table_sel == TBL_SUMS));
  assign cp_sums_keeper = cp_valid & (~cp_term.csr | (cp_term.table_sel == TBL_SUMS));
  assign l2_match_one   = ac_sums_keeper & (key_of(l2_term.basket) == key_of(ac_term.basket));
  assign l2_match_two   = cp_sums_keeper & (key_of(l2_term.basket) == key_of(cp_term.basket));
  assign l2_from_sum    = l2_sums_needed & l2_match_one;
  assign l2_from_hold   = l2_sums_needed & ~l2_match_one & l2_match_two;
  assign l2_from_bank   = {BANKS{l2_sums_needed & ~l2_match_one & ~l2_match_two}} & bank_of(l2_term.basket);
  assign sums_read      = l2_from_bank;

  sbt_clock_gate u_ac_gate (
    .clk       (clk),
    .enable    (l2_valid),
    .test_mode (test_mode),
    .gclk      (ac_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ac_valid <= 1'b0;
    end else begin
      ac_valid <= l2_valid;
    end
  end

  // The product pair is registered as its half-adder terms, so the 3:2 step
  // at AC is one gate deep after the late base. A sums write enters as the
  // product, with every source of the base deselected.
  always_ff @(posedge ac_clk) begin
    ac_term             <= l2_term;
    ac_spread_propagate <= l2_sums_write ? csr_data[31:0] : l2_spread_sum ^ l2_spread_carry;
    ac_spread_generate  <= l2_sums_write ? '0 : l2_spread_sum & l2_spread_carry;
    ac_fair_propagate   <= l2_sums_write ? csr_data[63:32] : l2_fair_sum ^ l2_fair_carry;
    ac_fair_generate    <= l2_sums_write ? '0 : l2_fair_sum & l2_fair_carry;
    ac_from_sum         <= l2_from_sum;
    ac_from_hold        <= l2_from_hold;
    ac_from_bank        <= l2_from_bank;
  end

  // AC: ACCUMULATE
  logic [SUM_W-1:0]      spread_base;
  logic [SUM_W-1:0]      fair_base;
  logic [SUM_W-1:0]      spread_partial_sum;
  logic [SUM_W-1:0]      spread_partial_carry;
  logic [SUM_W-1:0]      fair_partial_sum;
  logic [SUM_W-1:0]      fair_partial_carry;
  logic [SUM_W-1:0]      spread_total;
  logic [SUM_W-1:0]      fair_total;
  logic                  ac_term_valid;
  logic                  ac_bands_op;
  logic                  ac_position_op;
  logic                  ac_position_needed;
  logic                  ac_bands_needed;
  logic                  cp_position_keeper;
  logic                  mg_position_keeper;
  logic                  cp_bands_write;
  logic                  mg_bands_write;
  logic                  ac_match_one;
  logic                  ac_match_two;
  logic                  ac_position_from_mg;
  logic                  ac_position_from_hold;
  logic [BANKS-1:0]      ac_position_from_bank;
  logic                  ac_bands_from_csr;
  logic [BANKS-1:0]      ac_bands_from_bank;
  logic                  cp_clk;

  always_comb begin
    spread_base = ({SUM_W{ac_from_sum}} & sum_spread) | ({SUM_W{ac_from_hold}} & hold_spread);
    fair_base   = ({SUM_W{ac_from_sum}} & sum_fair) | ({SUM_W{ac_from_hold}} & hold_fair);
    for (int m = 0; m < BANKS; m++) begin
      spread_base = spread_base | ({SUM_W{ac_from_bank[m]}} & sums_read_data[m][31:0]);
      fair_base   = fair_base | ({SUM_W{ac_from_bank[m]}} & sums_read_data[m][63:32]);
    end
  end

  // 3:2 step
  assign spread_partial_sum   = spread_base ^ ac_spread_propagate;
  assign spread_partial_carry = {ac_spread_generate[SUM_W-2:0] | (spread_base[SUM_W-2:0] & ac_spread_propagate[SUM_W-2:0]), 1'b0};
  assign fair_partial_sum     = fair_base ^ ac_fair_propagate;
  assign fair_partial_carry   = {ac_fair_generate[SUM_W-2:0] | (fair_base[SUM_W-2:0] & ac_fair_propagate[SUM_W-2:0]), 1'b0};

  sbt_prefix_adder #(.WIDTH(SUM_W)) u_spread_adder (
    .a        (spread_partial_sum),
    .b        (spread_partial_carry),
    .carry_in (1'b0),
    .sum      (spread_total)
  );

  sbt_prefix_adder #(.WIDTH(SUM_W)) u_fair_adder (
    .a        (fair_partial_sum),
    .b        (fair_partial_carry),
    .carry_in (1'b0),
    .sum      (fair_total)
  );

  // state source for CP
  assign ac_term_valid         = ac_valid & ~ac_term.csr;
  assign ac_bands_op           = ac_valid & ac_term.csr & (ac_term.table_sel == TBL_BANDS);
  assign ac_position_op        = ac_valid & ac_term.csr & (ac_term.table_sel == TBL_POSITION);
  assign ac_position_needed    = ac_term_valid | (ac_position_op & ~ac_term.write);
  assign ac_bands_needed       = ac_term_valid | (ac_bands_op & ~ac_term.write);
  assign cp_position_keeper    = cp_valid & (~cp_term.csr | (cp_term.table_sel == TBL_POSITION));
  assign mg_position_keeper    = mg_valid & (~mg_term.csr | (mg_term.table_sel == TBL_POSITION));
  assign cp_bands_write        = cp_valid & cp_term.csr & cp_term.write & (cp_term.table_sel == TBL_BANDS);
  assign mg_bands_write        = mg_valid & mg_term.csr & mg_term.write & (mg_term.table_sel == TBL_BANDS);
  assign ac_match_one          = key_of(ac_term.basket) == key_of(cp_term.basket);
  assign ac_match_two          = key_of(ac_term.basket) == key_of(mg_term.basket);
  assign ac_position_from_mg   = cp_position_keeper & ac_match_one;
  assign ac_position_from_hold = ~ac_position_from_mg & mg_position_keeper & ac_match_two;
  assign ac_position_from_bank = {BANKS{ac_position_needed & ~ac_position_from_mg & ~ac_position_from_hold}} & bank_of(ac_term.basket);
  assign ac_bands_from_csr     = (cp_bands_write & ac_match_one) | (mg_bands_write & ac_match_two);
  assign ac_bands_from_bank    = {BANKS{ac_bands_needed & ~ac_bands_from_csr}} & bank_of(ac_term.basket);
  assign state_read            = ac_position_from_bank | ac_bands_from_bank;

  sbt_clock_gate u_cp_gate (
    .clk       (clk),
    .enable    (ac_valid),
    .test_mode (test_mode),
    .gclk      (cp_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cp_valid <= 1'b0;
    end else begin
      cp_valid <= ac_valid;
    end
  end

  always_ff @(posedge cp_clk) begin
    cp_term               <= ac_term;
    sum_spread            <= spread_total;
    sum_fair              <= fair_total;
    cp_position_from_mg   <= ac_position_from_mg;
    cp_position_from_hold <= ac_position_from_hold;
    cp_position_from_bank <= ac_position_from_bank;
    cp_bands_from_csr     <= ac_bands_from_csr;
    cp_bands_from_bank    <= ac_bands_from_bank;
  end

  // CP: BAND COMPARE AND POSITION
  logic [SUM_W:0]        difference;
  logic [SUM_W-1:0]      deviation;
  logic                  wrap_high;
  logic                  wrap_low;
  logic [BANDS_W-1:0]    bands;
  logic [1:0]            position;
  logic                  above_entry;
  logic                  below_entry;
  logic                  above_exit;
  logic                  below_exit;
  logic                  cp_term_valid;
  logic                  cp_position_write;
  logic                  cp_read;
  logic                  position_flat;
  logic                  enter_long;
  logic                  enter_short;
  logic                  leave;
  logic                  record;
  logic [1:0]            action;
  logic [1:0]            position_next;
  logic [63:0]           read_data;
  logic                  mg_clk;

  sbt_prefix_adder #(.WIDTH(SUM_W + 1)) u_deviation (
    .a        ({1'b0, sum_spread}),
    .b        (~{1'b0, sum_fair}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign deviation = difference[SUM_W-1:0];
  assign wrap_high = ~difference[SUM_W] & difference[SUM_W-1];
  assign wrap_low  = difference[SUM_W] & ~difference[SUM_W-1];

  always_comb begin
    bands    = {BANDS_W{cp_bands_from_csr}} & csr_data[BANDS_W-1:0];
    position = ({2{cp_position_from_mg}} & mg_position) | ({2{cp_position_from_hold}} & hold_position);
    for (int m = 0; m < BANKS; m++) begin
      bands    = bands | ({BANDS_W{cp_bands_from_bank[m]}} & state_read_data[m][BANDS_W-1:0]);
      position = position | ({2{cp_position_from_bank[m]}} & state_read_data[m][57:56]);
    end
  end

  sbt_band_compare #(.SUM_W(SUM_W), .BAND_W(BAND_W)) u_entry_compare (
    .spread    (sum_spread),
    .fair      (sum_fair),
    .band      (bands[BAND_W-1:0]),
    .wrap_high (wrap_high),
    .wrap_low  (wrap_low),
    .below     (below_entry),
    .above     (above_entry)
  );

  sbt_band_compare #(.SUM_W(SUM_W), .BAND_W(BAND_W)) u_exit_compare (
    .spread    (sum_spread),
    .fair      (sum_fair),
    .band      (bands[BANDS_W-1:BAND_W]),
    .wrap_high (wrap_high),
    .wrap_low  (wrap_low),
    .below     (below_exit),
    .above     (above_exit)
  );

  // position decision, the reserved code behaving as flat
  assign cp_term_valid     = cp_valid & ~cp_term.csr;
  assign cp_position_write = cp_valid & cp_term.csr & cp_term.write & (cp_term.table_sel == TBL_POSITION);
  assign cp_read           = cp_valid & cp_term.csr & ~cp_term.write;
  assign position_flat     = position[1] == position[0];
  assign enter_short       = cp_term_valid & position_flat & above_entry;
  assign enter_long        = cp_term_valid & position_flat & below_entry;
  assign leave             = cp_term_valid & (((position == POS_LONG) & ~below_exit) | ((position == POS_SHORT) & ~above_exit));
  assign record            = enter_long | enter_short | leave;

  always_comb begin
    action        = 2'd0;
    position_next = position;
    if (cp_position_write) begin
      position_next = csr_data[1:0];
    end else if (enter_long) begin
      action        = ACT_ENTER_LONG;
      position_next = POS_LONG;
    end else if (enter_short) begin
      action        = ACT_ENTER_SHORT;
      position_next = POS_SHORT;
    end else if (leave) begin
      action        = ACT_EXIT;
      position_next = POS_FLAT;
    end
  end

  always_comb begin
    case (cp_term.table_sel)
      TBL_SUMS:  read_data = {sum_fair, sum_spread};
      TBL_BANDS: read_data = {{(64-BANDS_W){1'b0}}, bands};
      default:   read_data = {62'd0, position};
    endcase
  end

  sbt_clock_gate u_mg_gate (
    .clk       (clk),
    .enable    (cp_valid),
    .test_mode (test_mode),
    .gclk      (mg_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      mg_valid      <= 1'b0;
      rec_valid     <= 1'b0;
      credit_return <= 1'b0;
      csr_done      <= 1'b0;
    end else begin
      mg_valid      <= cp_valid;
      rec_valid     <= record;
      credit_return <= cp_term_valid & ~record;
      csr_done      <= cp_valid & cp_term.csr;
    end
  end

  always_ff @(posedge mg_clk) begin
    mg_term      <= cp_term;
    mg_deviation <= deviation;
    mg_action    <= action;
    mg_position  <= position_next;
    hold_spread  <= sum_spread;
    hold_fair    <= sum_fair;
  end

  always_ff @(posedge clk) begin
    hold_position <= mg_position;
  end

  // MG: RECORD AND REPLY
  assign rec_data  = make_record(mg_term, mg_deviation, mg_action);
  assign csr_rdata = csr_data & {64{csr_done & ~mg_term.write}};

  // REGISTER OPERATION DATA
  // One lane operation is in flight at a time, so a single register carries
  // the write data from L1 to the state write and then the read data out.
  logic                  csr_capture;
  logic                  csr_clk;

  assign csr_capture = in_valid & in_term.csr;

  sbt_clock_gate u_csr_gate (
    .clk       (clk),
    .enable    (csr_capture | cp_read),
    .test_mode (test_mode),
    .gclk      (csr_clk)
  );

  always_ff @(posedge csr_clk) begin
    csr_data <= cp_read ? read_data : term_wdata(in_term);
  end

  // STATE MEMORIES
  logic                  cp_sums_write;
  logic                  mg_position_write;

  assign cp_sums_write     = cp_valid & (~cp_term.csr | ((cp_term.table_sel == TBL_SUMS) & cp_term.write));
  assign mg_position_write = mg_valid & mg_term.csr & mg_term.write & (mg_term.table_sel == TBL_POSITION);
  assign sums_write        = {BANKS{cp_sums_write}} & bank_of(cp_term.basket);
  assign state_write       = {BANKS{rec_valid | mg_position_write | mg_bands_write}} & bank_of(mg_term.basket);
  assign state_write_mask  = mg_bands_write ? 8'h7F : 8'h80;
  assign state_write_data  = {6'd0, mg_position, csr_data[BANDS_W-1:0]};

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    sbt_sram_128x64 u_sums (
      .clk          (clk),
      .write_enable (sums_write[m]),
      .write_mask   (8'hFF),
      .write_addr   (row_of(cp_term.basket)),
      .write_data   ({sum_fair, sum_spread}),
      .read_enable  (sums_read[m]),
      .read_addr    (row_of(l2_term.basket)),
      .read_data    (sums_read_data[m])
    );

    sbt_sram_128x64 u_state (
      .clk          (clk),
      .write_enable (state_write[m]),
      .write_mask   (state_write_mask),
      .write_addr   (row_of(mg_term.basket)),
      .write_data   (state_write_data),
      .read_enable  (state_read[m]),
      .read_addr    (row_of(ac_term.basket)),
      .read_data    (state_read_data[m])
    );
  end

  // ASSERTIONS
  assert property (@(posedge clk) rst || !in_valid || ((int'(in_term.basket) % LANES) == LANE));

  assert property (@(posedge clk) rst || !csr_capture || !((l2_valid && l2_term.csr) || (ac_valid && ac_term.csr) || (cp_valid && cp_term.csr) || (mg_valid && mg_term.csr)));

endmodule
