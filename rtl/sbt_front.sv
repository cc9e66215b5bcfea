// Front end: input register, price read-modify-write, pointer decode and update queue.
module sbt_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        test_mode,
  // leg updates
  input  logic        leg_valid,
  input  logic [63:0] leg_data,
  output logic        leg_ready,
  // control
  input  logic        enable,
  // table operation
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [9:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  input  logic        tbl_price,
  input  logic        tbl_pointer,
  output logic        tbl_taken,
  output logic        op_done,
  output logic [63:0] op_rdata,
  // events
  output logic        update_accepted,
  output logic        update_clamped,
  output logic        input_stalled,
  // queue head to the fan-out reader
  output logic        head_valid,
  output logic        head_op,
  output logic [9:0]  head_leg,
  output logic [21:0] head_seq,
  output logic [23:0] head_change,
  output logic [10:0] head_base,
  output logic [4:0]  head_count,
  input  logic        head_pop
);

  localparam int QUEUE_DEPTH = 5;
  localparam int ENTRY_W     = 73;
  localparam int COUNT_W     = $clog2(QUEUE_DEPTH + 1);

  // INPUT REGISTER
  // leg_valid and leg_data go straight into flops. The ready flag that was
  // shown with them is copied alongside and qualifies them afterwards.
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_ready_q;
  logic        in_enable_q;
  logic        leg_ready_q;

  always_ff @(posedge clk) begin
    in_valid_q <= leg_valid;
    in_data_q  <= leg_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q  <= 1'b0;
      in_enable_q <= 1'b0;
    end else begin
      in_ready_q  <= leg_ready_q;
      in_enable_q <= enable;
    end
  end

  logic accept;

  assign accept          = in_valid_q && in_ready_q;
  assign update_accepted = accept;
  assign input_stalled   = in_valid_q && !in_ready_q && in_enable_q;

  // OPERATION SLOT
  // A table operation claims the IN slot that a low leg_ready leaves empty.
  // The claim is made one cycle ahead, together with leg_ready.
  logic                 op_slot_q;
  logic                 op_in_q;
  logic                 p1_any_q;
  logic                 ch_push_q;
  logic [COUNT_W-1:0]   queue_count;
  logic                 room;
  logic                 op_claim;
  logic [COUNT_W:0]     in_flight;

  // The room check assumes that nothing leaves the queue from now on. The
  // queue must then still take what it holds, what is in CH, P1 and IN, the
  // slot already granted and the slot about to be granted.
  assign in_flight = (COUNT_W + 1)'(queue_count)
                   + (COUNT_W + 1)'(ch_push_q)
                   + (COUNT_W + 1)'(p1_any_q)
                   + (COUNT_W + 1)'(accept || op_in_q)
                   + (COUNT_W + 1)'(leg_ready_q || op_slot_q);
  assign room      = in_flight < (COUNT_W + 1)'(QUEUE_DEPTH);
  assign op_claim  = tbl_req && !op_slot_q && !op_in_q;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      leg_ready_q <= 1'b0;
    end else begin
      leg_ready_q <= enable && room && !op_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      op_slot_q <= 1'b0;
      op_in_q   <= 1'b0;
    end else begin
      op_slot_q <= op_claim && room;
      op_in_q   <= op_slot_q;
    end
  end

  assign leg_ready = leg_ready_q;
  assign tbl_taken = op_in_q;

  // IN STAGE
  logic [9:0]  in_leg;
  logic [31:0] in_price;
  logic        in_price_read;
  logic        in_pointer_read;
  logic        in_price_op;
  logic        in_pointer_op;
  logic        in_queue_op;

  assign in_leg          = op_in_q ? tbl_addr : in_data_q[63:54];
  assign in_price        = op_in_q ? tbl_wdata[31:0] : in_data_q[53:22];
  assign in_price_op     = op_in_q && tbl_price;
  assign in_pointer_op   = op_in_q && tbl_pointer;
  assign in_queue_op     = op_in_q && !tbl_price && !tbl_pointer;
  assign in_price_read   = accept || in_price_op;
  assign in_pointer_read = accept || in_pointer_op;

  // P1 REGISTER
  logic        p1_update_q;
  logic        p1_price_op_q;
  logic        p1_pointer_op_q;
  logic        p1_queue_op_q;
  logic        p1_writes_q;
  logic [9:0]  p1_leg_q;
  logic [31:0] p1_price_q;
  logic [21:0] p1_seq_q;
  logic [9:0]  p1_source_q;     // one-hot: eight macro half-words, CH, WR
  logic [8:0]  p1_shifted_top_q;
  logic [8:0]  p1_shifted_top_less_q;
  logic [8:0]  in_shifted_top;
  logic        ch_write_q;
  logic [9:0]  ch_leg_q;
  logic        in_forward_ch;
  logic        in_forward_wr;
  logic [9:0]  in_source;

  // Leg compares for forwarding are made one stage early, because what is in
  // P1 now sits in CH next cycle and what is in CH sits in WR. The stored
  // price is then picked by a registered one-hot select, so the read data
  // passes a single AND-OR before the compares.
  assign in_forward_ch = p1_writes_q && (p1_leg_q == in_leg);
  assign in_forward_wr = ch_write_q && (ch_leg_q == in_leg) && !in_forward_ch;
  assign in_source[8]  = in_forward_ch;
  assign in_source[9]  = in_forward_wr;

  for (genvar half = 0; half < 8; half++) begin : g_source
    assign in_source[half] = !in_forward_ch && !in_forward_wr && ({in_leg[9:8], in_leg[0]} == 3'(half));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_update_q     <= 1'b0;
      p1_price_op_q   <= 1'b0;
      p1_pointer_op_q <= 1'b0;
      p1_queue_op_q   <= 1'b0;
      p1_writes_q     <= 1'b0;
      p1_any_q        <= 1'b0;
      p1_source_q     <= 10'd0;
    end else begin
      p1_update_q     <= accept;
      p1_price_op_q   <= in_price_op;
      p1_pointer_op_q <= in_pointer_op;
      p1_queue_op_q   <= in_queue_op;
      p1_writes_q     <= accept || (in_price_op && tbl_write);
      p1_any_q        <= accept || op_in_q;
      p1_source_q     <= in_source;
    end
  end

  assign in_shifted_top = {1'b0, in_price[31:24]} + 9'(in_price[23]);

  always_ff @(posedge clk) begin
    p1_leg_q              <= in_leg;
    p1_price_q            <= in_price;
    p1_seq_q              <= in_data_q[21:0];
    p1_shifted_top_q      <= in_shifted_top;
    p1_shifted_top_less_q <= in_shifted_top - 9'd1;
  end

  // PRICE MACROS
  // Leg bits [9:8] pick the macro, [7:1] the row and [0] the half-word.
  logic [3:0][63:0] price_word;
  logic [31:0]      ch_price_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_price
    sbt_sram_128x64 u_sram (
      .clk          (clk),
      .write_enable (ch_write_q && (ch_leg_q[9:8] == 2'(bank))),
      .write_mask   (ch_leg_q[0] ? 8'hF0 : 8'h0F),
      .write_addr   (ch_leg_q[7:1]),
      .write_data   ({ch_price_q, ch_price_q}),
      .read_enable  (in_price_read && (in_leg[9:8] == 2'(bank))),
      .read_addr    (in_leg[7:1]),
      .read_data    (price_word[bank])
    );
  end

  // POINTER MACRO
  logic [63:0] pointer_word;

  sbt_sram_256x64 u_pointer (
    .clk        (clk),
    .enable     (in_pointer_read),
    .write      (in_pointer_op && tbl_write),
    .addr       (op_in_q ? tbl_addr[7:0] : in_data_q[63:56]),
    .write_data (tbl_wdata),
    .read_data  (pointer_word)
  );

  // CHANGE STAGE
  // This is the stored-price loop. The new stored price is selected from the
  // update's price and two constant sums, and the clamp is found by compares
  // rather than by the 33-bit difference. With shifted = price + 2^23 the
  // change fits exactly when shifted - stored lies in [0, 2^24), which is when
  // the top bits of shifted equal those of stored, plus one on a borrow from
  // the low 24 bits. A change that does not fit is at least 2^23 away, so its
  // sign follows from bits [31:23]. The clamped change is formed after the CH
  // register, outside the loop.
  logic [31:0]      wr_price_q;
  logic [9:0][31:0] source_word;
  logic [31:0]      stored;
  logic [8:0]       stored_top;
  logic             borrow;
  logic             fits;
  logic             negative;
  logic [23:0]      difference;
  logic [31:0]      stored_plus;
  logic [31:0]      stored_minus;
  logic [31:0]      new_price;

  for (genvar half = 0; half < 8; half++) begin : g_half
    assign source_word[half] = price_word[half / 2][32 * (half % 2) +: 32];
  end

  assign source_word[8] = ch_price_q;
  assign source_word[9] = wr_price_q;

  always_comb begin
    stored = 32'd0;
    for (int source = 0; source < 10; source++) begin
      stored = stored | ({32{p1_source_q[source]}} & source_word[source]);
    end
  end

  assign stored_top   = {1'b0, stored[31:24]};
  assign borrow       = {!p1_price_q[23], p1_price_q[22:0]} < stored[23:0];
  assign fits         = borrow ? (p1_shifted_top_less_q == stored_top) : (p1_shifted_top_q == stored_top);
  assign negative     = p1_price_q[31:23] < stored[31:23];
  assign difference   = p1_price_q[23:0] - stored[23:0];
  assign stored_plus  = stored + 32'h007F_FFFF;
  assign stored_minus = stored - 32'h0080_0000;
  assign new_price    = (fits || p1_price_op_q) ? p1_price_q : (negative ? stored_minus : stored_plus);

  // POINTER DECODE
  logic [15:0] pointer;

  assign pointer = pointer_word[16 * p1_leg_q[1:0] +: 16];

  // CH REGISTER
  logic        ch_clamp_q;
  logic        ch_op_q;
  logic        ch_fits_q;
  logic        ch_negative_q;
  logic [23:0] ch_difference_q;
  logic [23:0] ch_change;
  logic [21:0] ch_seq_q;
  logic [10:0] ch_base_q;
  logic [4:0]  ch_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_write_q <= 1'b0;
      ch_push_q  <= 1'b0;
      ch_clamp_q <= 1'b0;
    end else begin
      ch_write_q <= p1_writes_q;
      ch_push_q  <= (p1_update_q && (pointer[15:11] != 5'd0)) || p1_queue_op_q;
      ch_clamp_q <= p1_update_q && !fits;
    end
  end

  always_ff @(posedge clk) begin
    ch_leg_q        <= p1_leg_q;
    ch_price_q      <= new_price;
    ch_fits_q       <= fits;
    ch_negative_q   <= negative;
    ch_difference_q <= difference;
    ch_seq_q        <= p1_seq_q;
    ch_base_q       <= pointer[10:0];
    ch_count_q      <= pointer[15:11];
    ch_op_q         <= p1_queue_op_q;
  end

  assign ch_change      = ch_fits_q ? ch_difference_q : (ch_negative_q ? 24'h80_0000 : 24'h7F_FFFF);
  assign update_clamped = ch_clamp_q;

  // WR REGISTER
  // Only the price is kept. Its leg compare was made while it sat in CH.
  always_ff @(posedge clk) begin
    wr_price_q <= ch_price_q;
  end

  // PRICE AND POINTER OPERATIONS
  logic op_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_done_q <= 1'b0;
    end else begin
      op_done_q <= p1_price_op_q || p1_pointer_op_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_price_op_q || p1_pointer_op_q) begin
      if (tbl_write) begin
        op_rdata <= 64'd0;
      end else if (p1_price_op_q) begin
        op_rdata <= {32'd0, stored};
      end else begin
        op_rdata <= pointer_word;
      end
    end
  end

  assign op_done = op_done_q;

  // UPDATE QUEUE
  logic [ENTRY_W-1:0] head_entry;

  sbt_update_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (ENTRY_W)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .push       (ch_push_q),
    .push_data  ({ch_op_q, ch_leg_q, ch_seq_q, ch_change, ch_base_q, ch_count_q}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .count      (queue_count)
  );

  assign {head_op, head_leg, head_seq, head_change, head_base, head_count} = head_entry;

endmodule
