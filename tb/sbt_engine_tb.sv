`timescale 1ns/1ps

module sbt_engine_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0001;
  localparam logic [15:0] ADDR_STATUS   = 16'h0002;
  localparam logic [15:0] ADDR_UPDATES  = 16'h0003;
  localparam logic [15:0] ADDR_TERMS    = 16'h0004;
  localparam logic [15:0] ADDR_TRIGGERS = 16'h0005;
  localparam logic [15:0] ADDR_CLAMPS   = 16'h0006;
  localparam logic [15:0] ADDR_STALLS   = 16'h0007;
  localparam logic [15:0] BASE_PRICE    = 16'h1000;
  localparam logic [15:0] BASE_POINTER  = 16'h2000;
  localparam logic [15:0] BASE_INDEX    = 16'h4000;
  localparam logic [15:0] BASE_SUMS     = 16'h6000;
  localparam logic [15:0] BASE_BANDS    = 16'h8000;
  localparam logic [15:0] BASE_POSITION = 16'hA000;
  localparam logic [63:0] ID_VALUE      = 64'h0000_5B7E_0001_0004;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CSR_RESET_CYCLES = 4;
  localparam int CLK_START_PS = 300;
  localparam int CSR_START_PS = 1700;

  // PORTS
  logic         clk = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_csr_n = 1'b1;
  logic         leg_valid = 1'b0;
  wire          leg_ready;
  logic [63:0]  leg_data = '0;
  wire          trig_valid;
  logic         trig_ready = 1'b0;
  wire  [103:0] trig_data;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [63:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [63:0]  csr_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  sbt_engine dut (
    .clk        (clk),
    .clk_csr    (clk_csr),
    .rst_n      (rst_n),
    .rst_csr_n  (rst_csr_n),
    .leg_valid  (leg_valid),
    .leg_ready  (leg_ready),
    .leg_data   (leg_data),
    .trig_valid (trig_valid),
    .trig_ready (trig_ready),
    .trig_data  (trig_data),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.909;
  real   csr_period_ns = 20.0;
  int    period_ps = 909;
  int    csr_period_ps = 20000;
  real   clk_skew = 0.1;
  real   csr_skew = 1.0;
  real   watchdog_ns = 300000.0;
  bit    core_on = 1'b0;       // core ports judged from here on
  bit    core_cleared = 1'b0;  // transfers judged once a core reset has acted
  bit    csr_on = 1'b0;        // register port judged from here on

  // RANDOM NUMBERS
  // A bench-owned generator keeps every run repeatable whatever the simulator seeds.
  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(rand32() % limit);
  endfunction

  function automatic int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %s: %s", now_text(), message);
    if (errors >= 5) begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $fatal(1, "stopped after %0d errors", errors);
    end
  endfunction

  function automatic string record_text(logic [103:0] record);
    return $sformatf("seq %h leg %0d basket %0d dev %0d change %0d action %0d entry %0d",
                     record[103:82], record[81:72], record[71:63], $signed(record[62:31]),
                     $signed(record[30:7]), record[6:5], record[4:0]);
  endfunction

  // MODEL TABLES
  logic [31:0] m_price      [1024];
  logic [15:0] m_pointer    [1024];
  logic [63:0] m_index      [2048];
  logic [31:0] m_spread     [512];
  logic [31:0] m_fair       [512];
  logic [27:0] m_entry_band [512];
  logic [27:0] m_exit_band  [512];
  logic [1:0]  m_position   [512];

  // MODEL CONTROL AND COUNTERS
  // Counters count from the last core reset and are compared modulo 2^32.
  bit     m_enable = 1'b0;
  bit     m_stale = 1'b1;
  bit     enable_known = 1'b1;
  longint m_updates = 0;
  longint m_terms = 0;
  longint m_triggers = 0;
  longint m_clamps = 0;
  longint stall_min = 0;
  longint stall_max = 0;
  longint delivered = 0;
  longint delivered_terms = 0;
  longint last_terms_read = 0;
  longint last_triggers_read = 0;
  longint last_clamps_read = 0;
  int     core_epoch = 0;

  // Totals over the whole run
  longint accepted_total = 0;
  longint terms_total = 0;
  longint records_total = 0;

  typedef struct packed {
    logic [103:0] data;
    longint       accept_edge;
    longint       terms_through;
  } expected_t;

  expected_t expected_q[$];

  // Values that the last updates replaced, since a core reset may cut them off
  // anywhere in the pipeline
  localparam int FLIGHT_UPDATES = 64;
  localparam int PRIOR_PRICE = 0;
  localparam int PRIOR_SUMS = 1;
  localparam int PRIOR_POSITION = 2;

  typedef struct packed {
    longint      update;
    int          kind;
    int          key;
    logic [63:0] value;
  } prior_t;

  prior_t prior_q[$];

  // Values one basket or leg takes while a read of it is open
  int          watch_basket = -1;
  logic [63:0] watch_sums[$];
  logic [1:0]  watch_positions[$];
  int          watch_leg = -1;
  logic [31:0] watch_prices[$];

  // Records read from a case file, checked beside the model
  logic [103:0] file_records_q[$];
  bit           use_file_records = 1'b0;

  // TRAFFIC STATE
  logic [31:0] home_price  [1024];
  int          price_noise [1024];
  int          toggle_step [1024];
  bit          leg_active  [1024];

  localparam int PRICE_NOISE = 0;
  localparam int PRICE_TOGGLE = 1;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  typedef struct packed {
    logic [63:0] data;   // leg in [63:54], or the whole word when explicit_word is set
    int          delta;
    int          idle;
    bit          explicit_word;
    bit          use_delta;
  } script_t;

  script_t     script_q[$];
  int          traffic_legs[$];
  bit          traffic_on = 1'b0;
  int          offer_gap_pct = 0;
  int          repeat_leg_pct = 0;
  int          price_mode = PRICE_NOISE;
  int          jump_pct = 0;
  logic [21:0] next_sequence = '0;

  int          ready_mode = READY_HIGH;
  int          ready_pct = 100;
  int          burst_high_max = 10;
  int          burst_low_max = 10;
  bit          ready_force_high = 1'b0;
  bit          ready_force_low = 1'b0;
  bit          burst_state = 1'b1;
  int          burst_left = 0;

  // CORE SIDE STATE
  longint      clk_edge = 0;
  longint      last_accept_edge = 0;
  longint      quiet_edges = 0;
  int          rst_low_edges = 0;
  bit          offer_pending = 1'b0;
  logic [63:0] offer_data = '0;
  int          last_leg = 0;
  bit          script_armed = 1'b0;
  int          script_idle_left = 0;
  bit          held_valid = 1'b0;
  logic [103:0] held_data = '0;
  bit          head_seen = 1'b0;
  bit          measure_latency = 1'b0;
  longint      latency_max = -1;
  longint      latency_min = -1;
  longint      window_start = -1;
  longint      window_end = -1;
  real         window_t0 = 0.0;
  real         window_t1 = 0.0;
  longint      window_terms0 = 0;
  longint      window_terms1 = 0;
  longint      window_records0 = 0;
  longint      window_records1 = 0;
  real         last_progress = 0.0;

  function automatic void note_prior(int kind, int key, logic [63:0] value);
    prior_t prior;
    prior.update = accepted_total;
    prior.kind = kind;
    prior.key = key;
    prior.value = value;
    prior_q.push_back(prior);
  endfunction

  function automatic bit is_prior(int kind, int key, logic [63:0] value);
    foreach (prior_q[i])
      if (prior_q[i].kind == kind && prior_q[i].key == key && prior_q[i].value == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // MODEL OF ONE UPDATE
  function automatic void model_update(input logic [63:0] word);
    int          leg;
    logic [31:0] price;
    logic [21:0] seq_number;
    longint      difference;
    longint      change;
    int          base;
    int          count;

    leg = int'(word[63:54]);
    price = word[53:22];
    seq_number = word[21:0];
    while (prior_q.size() > 0 && prior_q[0].update + FLIGHT_UPDATES < accepted_total)
      void'(prior_q.pop_front());
    note_prior(PRIOR_PRICE, leg, {32'b0, m_price[leg]});
    difference = longint'({32'b0, price}) - longint'({32'b0, m_price[leg]});
    change = difference;
    if (difference > 64'sd8388607)
      change = 64'sd8388607;
    else if (difference < -64'sd8388608)
      change = -64'sd8388608;
    if (change != difference)
      m_clamps++;
    m_price[leg] = m_price[leg] + change[31:0];
    if (leg == watch_leg)
      watch_prices.push_back(m_price[leg]);
    m_updates++;
    accepted_total++;

    base = int'(m_pointer[leg][10:0]);
    count = int'(m_pointer[leg][15:11]);
    for (int term = 0; term < count; term++) begin
      logic [63:0] entry_word;
      int          basket;
      longint      ratio;
      longint      weight;
      logic [63:0] spread_product;
      logic [63:0] fair_product;
      logic [31:0] spread;
      logic [31:0] fair;
      logic [31:0] deviation_word;
      longint      deviation;
      longint      entry_band;
      longint      exit_band;
      logic [1:0]  position;
      logic [1:0]  action;
      expected_t   expected;

      entry_word = m_index[(base + term) % 2048];
      basket = int'(entry_word[8:0]);
      ratio = longint'($signed(entry_word[24:9]));
      weight = longint'($signed(entry_word[40:25]));
      note_prior(PRIOR_SUMS, basket, {m_fair[basket], m_spread[basket]});
      note_prior(PRIOR_POSITION, basket, {62'b0, m_position[basket]});
      spread_product = change * ratio;
      fair_product = change * weight;
      spread = m_spread[basket] + spread_product[31:0];
      fair = m_fair[basket] + fair_product[31:0];
      m_spread[basket] = spread;
      m_fair[basket] = fair;
      deviation_word = spread - fair;
      deviation = longint'($signed(deviation_word));
      entry_band = longint'({36'b0, m_entry_band[basket]});
      exit_band = longint'({36'b0, m_exit_band[basket]});

      position = m_position[basket];
      action = 2'd0;
      case (position)
        2'd1: begin
          if (deviation >= -exit_band) begin
            position = 2'd0;
            action = 2'd3;
          end
        end
        2'd2: begin
          if (deviation <= exit_band) begin
            position = 2'd0;
            action = 2'd3;
          end
        end
        default: begin
          if (deviation > entry_band) begin
            position = 2'd2;
            action = 2'd2;
          end else if (deviation < -entry_band) begin
            position = 2'd1;
            action = 2'd1;
          end
        end
      endcase
      m_position[basket] = position;
      if (basket == watch_basket) begin
        watch_sums.push_back({fair, spread});
        watch_positions.push_back(position);
      end
      m_terms++;
      terms_total++;

      if (action != 2'd0) begin
        m_triggers++;
        records_total++;
        expected.data = {seq_number, word[63:54], entry_word[8:0], deviation_word, change[23:0], action, 5'(term)};
        expected.accept_edge = clk_edge;
        expected.terms_through = m_terms;
        expected_q.push_back(expected);
      end
    end
  endfunction

  // MODEL OF THE REGISTER MAP
  function automatic bit in_table(input logic [15:0] address, input logic [15:0] base, input int size);
    return address >= base && int'(address - base) < size;
  endfunction

  function automatic bit is_counter(input logic [15:0] address);
    return address >= ADDR_UPDATES && address <= ADDR_STALLS;
  endfunction

  function automatic logic [63:0] model_read(input logic [15:0] address);
    int offset;
    if (address == ADDR_ID)
      return ID_VALUE;
    if (address == ADDR_CONTROL)
      return {63'b0, m_enable};
    if (address == ADDR_STATUS)
      return {63'b0, m_stale};
    if (in_table(address, BASE_PRICE, 1024))
      return {32'b0, m_price[address - BASE_PRICE]};
    if (in_table(address, BASE_POINTER, 256)) begin
      offset = 4 * int'(address - BASE_POINTER);
      return {m_pointer[offset + 3], m_pointer[offset + 2], m_pointer[offset + 1], m_pointer[offset]};
    end
    if (in_table(address, BASE_INDEX, 2048))
      return m_index[address - BASE_INDEX];
    if (in_table(address, BASE_SUMS, 512)) begin
      offset = int'(address - BASE_SUMS);
      return {m_fair[offset], m_spread[offset]};
    end
    if (in_table(address, BASE_BANDS, 512)) begin
      offset = int'(address - BASE_BANDS);
      return {8'b0, m_exit_band[offset], m_entry_band[offset]};
    end
    if (in_table(address, BASE_POSITION, 512))
      return {62'b0, m_position[address - BASE_POSITION]};
    return 64'b0;
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [63:0] data);
    int offset;
    if (address == ADDR_CONTROL) begin
      m_enable = data[0];
      enable_known = 1'b1;
    end else if (address == ADDR_STATUS) begin
      if (data[0])
        m_stale = 1'b0;
    end else if (in_table(address, BASE_PRICE, 1024)) begin
      m_price[address - BASE_PRICE] = data[31:0];
    end else if (in_table(address, BASE_POINTER, 256)) begin
      offset = 4 * int'(address - BASE_POINTER);
      m_pointer[offset] = data[15:0];
      m_pointer[offset + 1] = data[31:16];
      m_pointer[offset + 2] = data[47:32];
      m_pointer[offset + 3] = data[63:48];
    end else if (in_table(address, BASE_INDEX, 2048)) begin
      m_index[address - BASE_INDEX] = data;
    end else if (in_table(address, BASE_SUMS, 512)) begin
      offset = int'(address - BASE_SUMS);
      m_spread[offset] = data[31:0];
      m_fair[offset] = data[63:32];
    end else if (in_table(address, BASE_BANDS, 512)) begin
      offset = int'(address - BASE_BANDS);
      m_entry_band[offset] = data[27:0];
      m_exit_band[offset] = data[55:28];
    end else if (in_table(address, BASE_POSITION, 512)) begin
      m_position[address - BASE_POSITION] = data[1:0];
    end
  endfunction

  // A core reset takes effect for the model once the design must have seen it
  function automatic void model_core_reset();
    expected_q.delete();
    m_updates = 0;
    m_terms = 0;
    m_triggers = 0;
    m_clamps = 0;
    stall_min = 0;
    stall_max = 0;
    delivered = 0;
    delivered_terms = 0;
    last_terms_read = 0;
    last_triggers_read = 0;
    last_clamps_read = 0;
    m_stale = 1'b1;
    m_enable = 1'b0;
    enable_known = 1'b1;
    head_seen = 1'b0;
    core_cleared = 1'b1;
    core_epoch++;
  endfunction

  // CLOCKS
  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk_skew = real'(period_ps / 8) / 1000.0;
    #(real'(CLK_START_PS) / 1000.0);
    forever begin
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    void'($value$plusargs("csr_period_ns=%f", csr_period_ns));
    csr_period_ps = $rtoi(csr_period_ns * 1000.0 + 0.5);
    csr_skew = real'(csr_period_ps / 10) / 1000.0;
    #(real'(CSR_START_PS) / 1000.0);
    forever begin
      clk_csr = 1'b1;
      #(real'(csr_period_ps / 2) / 1000.0);
      clk_csr = 1'b0;
      #(real'(csr_period_ps - csr_period_ps / 2) / 1000.0);
    end
  end

  // LEG TRAFFIC
  function automatic logic [31:0] jump_amount();
    case (below(12))
      0: return 32'd8388607;
      1: return 32'd8388608;
      2: return -32'd8388608;
      3: return -32'd8388609;
      4: return 32'h8000_0000;
      5: return 32'h7FFF_FFFF;
      6: return 32'd8388608 + 32'(range(0, 1 << 24));
      7: return -(32'd8388608 + 32'(range(0, 1 << 24)));
      8: return 32'd8388606;
      9: return -32'd8388607;
      10: return 32'h8000_0001;
      default: return rand32();
    endcase
  endfunction

  function automatic logic [31:0] pick_price(int leg);
    if (price_mode == PRICE_TOGGLE)
      return (m_price[leg] == home_price[leg]) ? home_price[leg] + 32'(toggle_step[leg]) : home_price[leg];
    if (jump_pct > 0 && chance(jump_pct))
      return m_price[leg] + jump_amount();
    return home_price[leg] + 32'(range(-price_noise[leg], price_noise[leg]));
  endfunction

  function automatic logic [63:0] make_update(int leg, logic [31:0] price);
    logic [63:0] word;
    word = {leg[9:0], price, next_sequence};
    next_sequence = next_sequence + 22'd1;
    return word;
  endfunction

  function automatic void try_offer();
    script_t item;
    int      leg;
    if (script_q.size() > 0) begin
      if (!script_armed) begin
        script_idle_left = script_q[0].idle;
        script_armed = 1'b1;
      end
      if (script_idle_left > 0) begin
        script_idle_left--;
        return;
      end
      item = script_q.pop_front();
      script_armed = 1'b0;
      leg = int'(item.data[63:54]);
      if (item.explicit_word)
        offer_data = item.data;
      else if (item.use_delta)
        offer_data = make_update(leg, m_price[leg] + 32'(item.delta));
      else
        offer_data = make_update(leg, pick_price(leg));
      offer_pending = 1'b1;
      last_leg = leg;
      return;
    end
    if (!traffic_on || traffic_legs.size() == 0 || chance(offer_gap_pct))
      return;
    if (repeat_leg_pct > 0 && chance(repeat_leg_pct) && leg_active[last_leg])
      leg = last_leg;
    else
      leg = traffic_legs[below(traffic_legs.size())];
    offer_data = make_update(leg, pick_price(leg));
    offer_pending = 1'b1;
    last_leg = leg;
  endfunction

  function automatic bit next_ready();
    if (ready_force_low)
      return 1'b0;
    if (ready_force_high)
      return 1'b1;
    case (ready_mode)
      READY_RANDOM: return chance(ready_pct);
      READY_BURSTS: begin
        if (burst_left <= 0) begin
          burst_state = !burst_state;
          burst_left = burst_state ? range(1, burst_high_max) : range(1, burst_low_max);
        end
        burst_left--;
        return burst_state;
      end
      default: return 1'b1;
    endcase
  endfunction

  // RECORD CHECK
  function automatic void take_record(logic [103:0] record);
    expected_t expected;
    last_progress = $realtime;
    if (use_file_records) begin
      if (file_records_q.size() == 0)
        fail($sformatf("record beyond the case file: %s", record_text(record)));
      else if (file_records_q[0] !== record)
        fail($sformatf("record differs from the case file\n  got      %s\n  expected %s",
                       record_text(record), record_text(file_records_q[0])));
      if (file_records_q.size() > 0)
        void'(file_records_q.pop_front());
    end
    if (expected_q.size() == 0) begin
      fail($sformatf("unexpected record %s", record_text(record)));
      return;
    end
    expected = expected_q.pop_front();
    if (record !== expected.data)
      fail($sformatf("record mismatch\n  got      %s\n  expected %s", record_text(record), record_text(expected.data)));
    delivered++;
    if (expected.terms_through > delivered_terms)
      delivered_terms = expected.terms_through;
    head_seen = 1'b0;
  endfunction

  // CORE CLOCK DOMAIN
  always @(posedge clk) begin : core_side
    bit accept;
    bit take;
    accept = leg_valid && leg_ready && core_on && core_cleared;
    take = trig_valid && trig_ready && core_on && core_cleared;
    clk_edge++;
    if (!rst_n)
      rst_low_edges++;
    else
      rst_low_edges = 0;

    if (core_on && rst_n && $isunknown({leg_ready, trig_valid}))
      fail("leg_ready or trig_valid unknown");

    // Output held while waiting
    if (core_on && held_valid && rst_n && rst_low_edges == 0) begin
      if (!trig_valid)
        fail("trig_valid fell before its record was taken");
      else if (trig_data !== held_data)
        fail($sformatf("trig_data changed while waiting\n  was %s\n  now %s", record_text(held_data), record_text(trig_data)));
    end
    held_valid = trig_valid && !trig_ready && rst_n;
    held_data = trig_data;

    // A record is offered only when the model holds one
    if (core_on && rst_low_edges == 0 && trig_valid && expected_q.size() == 0)
      fail($sformatf("trig_valid high with no record expected: %s", record_text(trig_data)));

    // Core reset at the ports
    if (core_on && rst_low_edges >= 3 && leg_ready)
      fail($sformatf("leg_ready high %0d edges into a core reset", rst_low_edges));
    if (core_on && rst_low_edges >= 4 && trig_valid)
      fail($sformatf("trig_valid high %0d edges into a core reset", rst_low_edges));
    if (core_on && rst_low_edges == 0 && enable_known && !m_enable && leg_ready)
      fail("leg_ready high while the engine is disabled");

    // Leg transfer
    if (accept) begin
      model_update(leg_data);
      offer_pending = 1'b0;
      last_accept_edge = clk_edge;
      last_progress = $realtime;
      if (accepted_total == window_start) begin
        window_t0 = $realtime;
        window_terms0 = terms_total;
        window_records0 = records_total;
      end
      if (accepted_total == window_end) begin
        window_t1 = $realtime;
        window_terms1 = terms_total;
        window_records1 = records_total;
      end
    end

    // Stall cycles seen by the counter
    if (leg_valid && !leg_ready && rst_low_edges == 0) begin
      if (!enable_known)
        stall_max++;
      else if (m_enable) begin
        stall_min++;
        stall_max++;
      end
    end

    // Record latency, counted to the edge that launches trig_valid
    if (core_on && trig_valid && rst_low_edges == 0 && !head_seen && expected_q.size() > 0) begin
      head_seen = 1'b1;
      if (measure_latency) begin
        longint latency;
        latency = clk_edge - 1 - expected_q[0].accept_edge;
        if (latency > latency_max)
          latency_max = latency;
        if (latency_min < 0 || latency < latency_min)
          latency_min = latency;
      end
    end

    if (take)
      take_record(trig_data);
    quiet_edges = trig_valid ? 0 : quiet_edges + 1;

    if (rst_low_edges == 3)
      model_core_reset();

    // Drive the next cycle
    if (!offer_pending)
      try_offer();
    leg_valid <= #(clk_skew) offer_pending;
    leg_data <= #(clk_skew) offer_pending ? offer_data : rand64();
    trig_ready <= #(clk_skew) next_ready();
  end

  // REGISTER PORT CHECKS
  int  csr_rst_low_edges = 0;
  int  core_reset_csr_edges = 0;
  bit  csr_ack_prev = 1'b0;
  bit  csr_req_fell = 1'b0;
  bit  csr_busy = 1'b0;

  always @(posedge clk_csr) begin : csr_side
    if (!rst_csr_n)
      csr_rst_low_edges++;
    else
      csr_rst_low_edges = 0;
    if (!rst_n)
      core_reset_csr_edges++;
    else
      core_reset_csr_edges = 0;
    if (csr_on && rst_csr_n && $isunknown(csr_ack))
      fail("csr_ack unknown");
    if (csr_on && csr_rst_low_edges >= 4 && csr_ack)
      fail("csr_ack high three edges into a register port reset");
    if (csr_on && csr_ack && !csr_ack_prev && !csr_req)
      fail("csr_ack rose while csr_req was low");
    if (csr_on && csr_ack && !csr_ack_prev && !csr_busy)
      fail("csr_ack rose with no access open");
    if (csr_on && core_on && csr_ack && !csr_ack_prev && core_reset_csr_edges >= 4)
      fail("csr_ack rose during a core reset");
    if (!csr_ack && csr_ack_prev && !csr_req_fell && rst_csr_n && csr_on)
      fail("csr_ack fell while csr_req was still high");
    if (csr_ack && !csr_ack_prev)
      csr_req_fell = !csr_req;
    else if (csr_ack && !csr_req)
      csr_req_fell = 1'b1;
    csr_ack_prev = csr_ack;
  end

  // FLOP-DRIVEN OUTPUTS
  // Outputs driven by flops change only at an edge of their own clock, which also
  // shows that leg_ready and trig_valid do not follow leg_valid or trig_ready.
  real clk_rise_time = -1.0;
  real csr_rise_time = -1.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge clk_csr)
    csr_rise_time = $realtime;

  always @(leg_ready or trig_valid or trig_data)
    if (core_on && $realtime != clk_rise_time)
      fail("leg_ready, trig_valid or trig_data changed away from a clk edge");

  always @(csr_ack or csr_rdata)
    if (csr_on && $realtime != csr_rise_time)
      fail("csr_ack or csr_rdata changed away from a clk_csr edge");

  // REGISTER PORT HOST
  localparam int KEEP_REQUEST = 0;
  localparam int DROP_REQUEST = 1;

  int          csr_policy = KEEP_REQUEST;   // host action when rst_csr_n hits an open access
  int          csr_hold_after_ack = 0;
  bit          csr_eager = 1'b0;
  int          csr_timeout = 4000;
  real         csr_edge_stamp = -1.0;
  bit          csr_ack_low_seen = 1'b1;
  bit          csr_abandoned = 1'b0;
  logic [63:0] csr_result = '0;
  int          csr_cycles_to_ack = 0;
  int          csr_cycles_total = 0;
  bit          access_met_core_reset = 1'b0;
  bit          request_out_of_reset = 1'b0;

  // A CONTROL or STATUS write that a core reset meets has no effect
  always @(negedge rst_n)
    if (csr_busy)
      access_met_core_reset = 1'b1;

  // An access dropped before any edge registers it outside a port reset is never seen
  always @(posedge clk_csr)
    if (csr_busy && csr_req && rst_csr_n)
      request_out_of_reset = 1'b1;

  // Counter snapshots at the request edge and at the acknowledge
  longint snap_updates = 0;
  longint snap_delivered = 0;
  longint snap_delivered_terms = 0;
  longint snap_stall_min = 0;
  int     snap_epoch = 0;
  bit     snap_enable_known = 1'b1;

  // One process drives the port, so that the access sequence is built once
  bit          host_start = 1'b0;
  bit          host_write = 1'b0;
  bit          host_check = 1'b0;
  logic [15:0] host_address = '0;
  logic [63:0] host_data = '0;

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [63:0] data);
    host_write = write;
    host_address = address;
    host_data = data;
    host_check = 1'b0;
    host_start = 1'b1;
    wait (!host_start);
  endtask

  initial begin : host
    bit          write;
    logic [15:0] address;
    logic [63:0] data;
    int          cycles;
    int          reset_edges;
    bit          acked;
    forever begin
      wait (host_start);
      write = host_write;
      address = host_address;
      data = host_data;
      if ($realtime != csr_edge_stamp)
        @(posedge clk_csr);
      csr_busy = 1'b1;
      csr_abandoned = 1'b0;
      access_met_core_reset = !rst_n;
      request_out_of_reset = 1'b0;
      snap_updates = m_updates;
      snap_delivered = delivered;
      snap_delivered_terms = delivered_terms;
      snap_stall_min = stall_min;
      snap_epoch = core_epoch;
      snap_enable_known = enable_known;
      if (write && address == ADDR_CONTROL)
        enable_known = 1'b0;
      csr_write <= #(csr_skew) write;
      csr_addr <= #(csr_skew) address;
      csr_wdata <= #(csr_skew) data;
      csr_req <= #(csr_skew) 1'b1;

      cycles = 0;
      reset_edges = 0;
      acked = 1'b0;
      forever begin
        @(posedge clk_csr);
        cycles++;
        reset_edges = rst_csr_n ? 0 : reset_edges + 1;
        if (csr_ack && csr_ack_low_seen) begin
          acked = 1'b1;
          break;
        end
        if (!csr_ack)
          csr_ack_low_seen = 1'b1;
        // Dropped only once the port must be in reset, so csr_req never falls ahead of csr_ack
        if (reset_edges >= 3 && csr_policy == DROP_REQUEST) begin
          csr_abandoned = 1'b1;
          break;
        end
        if (cycles > csr_timeout) begin
          fail($sformatf("register access to %h timed out", address));
          break;
        end
      end
      csr_cycles_to_ack = cycles;

      if (acked) begin
        csr_result = csr_rdata;
        last_progress = $realtime;
        if (write && !(access_met_core_reset && (address == ADDR_CONTROL || address == ADDR_STATUS)))
          model_write(address, data);
        if (write && address == ADDR_CONTROL)
          enable_known = 1'b1;
        repeat (csr_hold_after_ack) @(posedge clk_csr);
      end else begin
        csr_result = 'x;
      end

      csr_req <= #(csr_skew) 1'b0;
      csr_write <= #(csr_skew) 1'(rand32());
      csr_addr <= #(csr_skew) 16'(rand32());
      csr_wdata <= #(csr_skew) rand64();
      csr_ack_low_seen = 1'b0;
      if (csr_eager && acked) begin
        // The next request may rise before csr_ack falls
        @(posedge clk_csr);
        cycles++;
        if (!csr_ack)
          csr_ack_low_seen = 1'b1;
      end else begin
        do begin
          @(posedge clk_csr);
          cycles++;
          if (cycles > csr_timeout + csr_cycles_to_ack) begin
            fail("csr_ack stayed high after csr_req fell");
            break;
          end
        end while (csr_ack);
        csr_ack_low_seen = 1'b1;
      end
      csr_cycles_total = cycles;
      csr_edge_stamp = $realtime;
      csr_busy = 1'b0;
      if (host_check && !csr_abandoned)
        check_read(address, csr_result);
      host_start = 1'b0;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [63:0] data);
    csr_access(1'b1, address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [63:0] data);
    csr_access(1'b0, address, rand64());
    data = csr_result;
  endtask

  // Bounds on a value read while traffic runs, from the snapshots taken at request and acknowledge
  function automatic void check_read(input logic [15:0] address, input logic [63:0] value);
    longint low;
    longint high;
    bit     same_epoch;
    same_epoch = snap_epoch == core_epoch;
    if (is_counter(address)) begin
      if (value[63:32] != 0)
        fail($sformatf("counter %h reads %h with upper bits set", address, value));
      if (!same_epoch)
        return;
      case (address)
        ADDR_UPDATES: begin low = snap_updates; high = m_updates; end
        ADDR_TERMS: begin low = snap_delivered_terms > last_terms_read ? snap_delivered_terms : last_terms_read; high = m_terms; end
        ADDR_TRIGGERS: begin low = snap_delivered > last_triggers_read ? snap_delivered : last_triggers_read; high = m_triggers; end
        ADDR_CLAMPS: begin low = last_clamps_read; high = m_clamps; end
        default: begin low = snap_stall_min; high = stall_max; end
      endcase
      if (longint'(value[31:0]) < low || longint'(value[31:0]) > high)
        fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, value[31:0], low, high));
      case (address)
        ADDR_TERMS: last_terms_read = longint'(value[31:0]);
        ADDR_TRIGGERS: last_triggers_read = longint'(value[31:0]);
        ADDR_CLAMPS: last_clamps_read = longint'(value[31:0]);
        default: ;
      endcase
      return;
    end
    if (address == ADDR_CONTROL && !(snap_enable_known && enable_known)) begin
      if (value[63:1] != 0)
        fail($sformatf("CONTROL reads %h", value));
      return;
    end
    if (address == ADDR_STATUS && !same_epoch) begin
      if (value[63:1] != 0)
        fail($sformatf("STATUS reads %h", value));
      return;
    end
    if (value !== model_read(address))
      fail($sformatf("read of %h returned %h, expected %h", address, value, model_read(address)));
  endfunction

  task automatic reg_check(input logic [15:0] address);
    host_write = 1'b0;
    host_address = address;
    host_data = rand64();
    host_check = 1'b1;
    host_start = 1'b1;
    wait (!host_start);
  endtask

  task automatic check_status_registers();
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_UPDATES);
    reg_check(ADDR_TERMS);
    reg_check(ADDR_TRIGGERS);
    reg_check(ADDR_CLAMPS);
    reg_check(ADDR_STALLS);
  endtask

  // Exact counter values once the pipeline is empty
  task automatic check_counters_exact();
    logic [63:0] value;
    reg_read(ADDR_UPDATES, value);
    if (value !== {32'b0, m_updates[31:0]})
      fail($sformatf("UPDATES reads %0d, expected %0d", value, m_updates));
    reg_read(ADDR_TERMS, value);
    if (value !== {32'b0, m_terms[31:0]})
      fail($sformatf("TERMS reads %0d, expected %0d", value, m_terms));
    reg_read(ADDR_TRIGGERS, value);
    if (value !== {32'b0, m_triggers[31:0]})
      fail($sformatf("TRIGGERS reads %0d, expected %0d", value, m_triggers));
    reg_read(ADDR_CLAMPS, value);
    if (value !== {32'b0, m_clamps[31:0]})
      fail($sformatf("CLAMPS reads %0d, expected %0d", value, m_clamps));
    reg_read(ADDR_STALLS, value);
    if (value[63:32] != 0 || longint'(value[31:0]) < stall_min || longint'(value[31:0]) > stall_max)
      fail($sformatf("STALLS reads %0d, expected %0d to %0d", value, stall_min, stall_max));
    last_terms_read = m_terms;
    last_triggers_read = m_triggers;
    last_clamps_read = m_clamps;
  endtask

  // TABLE SET-UP
  int cfg_legs[$];
  int cfg_entries[$];
  int cfg_baskets[$];

  function automatic void add_unique(ref int list[$], input int value);
    foreach (list[i])
      if (list[i] == value)
        return;
    list.push_back(value);
  endfunction

  function automatic void define_entry(int entry, int basket, int ratio, int weight);
    logic [22:0] spare;
    spare = 23'(rand32());
    m_index[entry] = {spare, 16'(weight), 16'(ratio), 9'(basket)};
    add_unique(cfg_entries, entry);
  endfunction

  function automatic void define_leg(int leg, int base, int count, logic [31:0] price, int noise);
    m_pointer[leg] = {5'(count), 11'(base)};
    m_price[leg] = price;
    home_price[leg] = price;
    price_noise[leg] = noise;
    toggle_step[leg] = range(1, 4000);
    add_unique(cfg_legs, leg);
  endfunction

  function automatic void define_basket(int basket, int entry_band, int exit_band, int position, int deviation);
    logic [31:0] spread;
    spread = rand32();
    m_spread[basket] = spread;
    m_fair[basket] = spread - 32'(deviation);
    m_entry_band[basket] = 28'(entry_band);
    m_exit_band[basket] = 28'(exit_band);
    m_position[basket] = 2'(position);
    add_unique(cfg_baskets, basket);
  endfunction

  task automatic push_leg(int leg);
    reg_write(BASE_PRICE + 16'(leg), {rand32(), m_price[leg]});
  endtask

  task automatic push_pointer_word(int word);
    reg_write(BASE_POINTER + 16'(word), model_read(BASE_POINTER + 16'(word)));
  endtask

  task automatic push_entry(int entry);
    reg_write(BASE_INDEX + 16'(entry), m_index[entry]);
  endtask

  task automatic push_basket(int basket);
    reg_write(BASE_SUMS + 16'(basket), {m_fair[basket], m_spread[basket]});
    reg_write(BASE_BANDS + 16'(basket), {8'(rand32()), m_exit_band[basket], m_entry_band[basket]});
    reg_write(BASE_POSITION + 16'(basket), (rand64() & ~64'h3) | {62'b0, m_position[basket]});
  endtask

  task automatic load_config();
    int words[$];
    foreach (cfg_legs[i])
      push_leg(cfg_legs[i]);
    foreach (cfg_legs[i])
      add_unique(words, cfg_legs[i] / 4);
    foreach (words[i])
      push_pointer_word(words[i]);
    foreach (cfg_entries[i])
      push_entry(cfg_entries[i]);
    foreach (cfg_baskets[i])
      push_basket(cfg_baskets[i]);
  endtask

  task automatic readback_config(input bit full);
    int words[$];
    foreach (cfg_legs[i])
      reg_check(BASE_PRICE + 16'(cfg_legs[i]));
    foreach (cfg_baskets[i]) begin
      reg_check(BASE_SUMS + 16'(cfg_baskets[i]));
      reg_check(BASE_POSITION + 16'(cfg_baskets[i]));
      if (full)
        reg_check(BASE_BANDS + 16'(cfg_baskets[i]));
    end
    if (full) begin
      foreach (cfg_legs[i])
        add_unique(words, cfg_legs[i] / 4);
      foreach (words[i])
        reg_check(BASE_POINTER + 16'(words[i]));
      foreach (cfg_entries[i])
        reg_check(BASE_INDEX + 16'(cfg_entries[i]));
    end
  endtask

  function automatic void set_traffic(input int legs[$]);
    foreach (leg_active[i])
      leg_active[i] = 1'b0;
    traffic_legs = legs;
    foreach (legs[i])
      leg_active[legs[i]] = 1'b1;
  endfunction

  // SEQUENCING
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // An assertion exactly at a clk edge races the edge in a zero-delay simulation,
  // so the reset is moved 1 ps off the edge.
  task automatic assert_core_reset();
    real    now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if ((now_ps - CLK_START_PS) % period_ps == 0)
      #(0.001);
    rst_n = 1'b0;
  endtask

  // Both resets fall before the first clock edge, so the synchronizers see an asynchronous assertion
  task automatic power_on_reset();
    if ($realtime > 0.1) begin
      @(posedge clk_csr);
      #(csr_skew);
    end else begin
      #(0.1);
    end
    rst_csr_n = 1'b0;
    assert_core_reset();
    repeat (5) @(posedge clk_csr);
    rst_csr_n <= #(csr_skew) 1'b1;
    @(posedge clk);
    rst_n <= #(clk_skew) 1'b1;
    core_on = 1'b1;
    csr_on = 1'b1;
    @(posedge clk_csr);
  endtask

  task automatic start_engine();
    power_on_reset();
    check_status_registers();
  endtask

  task automatic enable_engine();
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 64'h1 | (rand64() & ~64'h1));
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CONTROL, 64'h1);
    reg_check(ADDR_CONTROL);
  endtask

  task automatic wait_accepted(longint count);
    while (accepted_total < count)
      @(posedge clk);
  endtask

  task automatic wait_script_done();
    while (script_q.size() > 0 || offer_pending)
      @(posedge clk);
  endtask

  // Idle: nothing offered, every record sent and no record for a while
  task automatic wait_idle();
    longint start_edge;
    traffic_on = 1'b0;
    wait_script_done();
    ready_force_high = 1'b1;
    start_edge = clk_edge;
    while (!(expected_q.size() == 0 && clk_edge - last_accept_edge >= 64 && quiet_edges >= 40)) begin
      @(posedge clk);
      if (clk_edge - start_edge > 40000) begin
        fail($sformatf("pipeline did not drain, %0d records outstanding", expected_q.size()));
        break;
      end
    end
    ready_force_high = 1'b0;
  endtask

  task automatic finish_run();
    wait_idle();
    if (use_file_records && file_records_q.size() > 0)
      fail($sformatf("%0d records of the case file were never sent", file_records_q.size()));
    $display("run %s: %0d updates, %0d terms, %0d records, %0d clk cycles, %0.1f ns",
             test_name, accepted_total, terms_total, records_total, clk_edge, $realtime);
    $display("FIGURE cycles %0d", clk_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $fatal(1, "test failed");
    end
  endtask

  // WATCHDOG
  // Limits are set for a 20 ns clk_csr. The reset sweeps step one clk_csr
  // cycle at a time over spans of clk_csr cycles, so the limits grow with the
  // square of a slower period.
  initial begin
    real scale;
    #(1.0);
    scale = (csr_period_ns > 20.0) ? (csr_period_ns / 20.0) * (csr_period_ns / 20.0) : 1.0;
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns * scale) begin
        $display("BENCH FAIL: watchdog at %s in test=%s", now_text(), test_name);
        $fatal(1, "watchdog");
      end
      if ($realtime - last_progress > 60000.0 * scale) begin
        $display("BENCH FAIL: no transfer for 60 us at %s in test=%s", now_text(), test_name);
        $fatal(1, "watchdog");
      end
    end
  end

  // SCRIPTED UPDATES
  function automatic void script_leg(int leg, int idle, bit use_delta, int delta);
    script_t item;
    item = '0;
    item.data = {10'(leg), 54'b0};
    item.idle = idle;
    item.use_delta = use_delta;
    item.delta = delta;
    script_q.push_back(item);
  endfunction

  function automatic void script_word(logic [63:0] word);
    script_t item;
    item = '0;
    item.data = word;
    item.explicit_word = 1'b1;
    script_q.push_back(item);
  endfunction

  // Legs of up to four terms in distinct lanes, over baskets lane + 4 * slot
  task automatic build_lane_legs(input int first_leg, input int leg_count, input int first_entry,
                                 input int basket_base, input int slots, input int min_count,
                                 input int max_count, input int coefficient, input int noise,
                                 ref int legs[$]);
    int entry;
    int lanes[4];
    int count;
    entry = first_entry;
    for (int k = 0; k < leg_count; k++) begin
      lanes = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = below(i + 1);
        swap = lanes[i];
        lanes[i] = lanes[j];
        lanes[j] = swap;
      end
      count = range(min_count, max_count);
      for (int term = 0; term < count; term++)
        define_entry(entry + term, basket_base + lanes[term] + 4 * below(slots),
                     range(-coefficient, coefficient), range(-coefficient, coefficient));
      define_leg(first_leg + k, entry, count, 32'h1000_0000 + (rand32() & 32'h3FFF_FFFF), noise);
      legs.push_back(first_leg + k);
      entry += count;
    end
  endtask

  task automatic define_baskets(input int basket_base, input int count, input int band_low, input int band_high);
    int entry_band;
    for (int basket = basket_base; basket < basket_base + count; basket++) begin
      entry_band = range(band_low, band_high);
      define_basket(basket, entry_band, range(entry_band / 8, entry_band / 2), below(10) == 0 ? 3 : 0,
                    range(-entry_band / 2, entry_band / 2));
    end
  endtask

  // TEST WORKLOAD
  task automatic test_workload();
    int legs[$];
    watchdog_ns = 120000.0;
    start_engine();

    // Sixteen legs over overlapping windows in which entry e lies in lane e mod 4
    for (int entry = 320; entry < 354; entry++)
      define_entry(entry, 64 + 4 * below(4) + entry % 4, range(-40, 40), range(-40, 40));
    for (int k = 0; k < 16; k++) begin
      define_leg(96 + k, 320 + 2 * k, 4, 32'h4000_0000 + (rand32() & 32'h0FFF_FFFF), 2000);
      legs.push_back(96 + k);
    end
    for (int basket = 64; basket < 80; basket++)
      define_basket(basket, range(180000, 260000), range(40000, 100000), 0, 0);
    load_config();
    enable_engine();

    set_traffic(legs);
    ready_mode = READY_HIGH;
    offer_gap_pct = 0;
    window_start = accepted_total + 300;
    window_end = window_start + 3000;
    traffic_on = 1'b1;
    wait_accepted(window_end);
    $display("workload window: %0d updates, %0d terms, %0d records in %0.3f ns",
             window_end - window_start, window_terms1 - window_terms0, window_records1 - window_records0,
             window_t1 - window_t0);
    $display("FIGURE terms_per_ns %0.4f", real'(window_terms1 - window_terms0) / (window_t1 - window_t0));

    wait_idle();
    check_counters_exact();
    readback_config(1'b0);
  endtask

  // TEST LATENCY
  task automatic test_latency();
    int count;
    int shift;
    int trigger_term;
    int lane;
    int basket;
    watchdog_ns = 80000.0;
    start_engine();

    // One term of each update enters or exits; the others never move
    for (lane = 0; lane < 4; lane++)
      define_basket(192 + lane, 28'hFFF_FFFF, 28'hFFF_FFFF, 0, 0);
    for (int k = 0; k < 16; k++) begin
      count = 1 + k % 4;
      shift = (k / 4) % 4;
      trigger_term = (3 * k + 1) % count;
      for (int term = 0; term < count; term++) begin
        lane = (shift + term) % 4;
        if (term == trigger_term) begin
          basket = 128 + 4 * k + lane;
          define_entry(520 + 4 * k + term, basket, 1, 0);
          define_basket(basket, 0, 0, 0, 0);
        end else begin
          define_entry(520 + 4 * k + term, 192 + lane, 7, 7);
        end
      end
      define_leg(200 + k, 520 + 4 * k, count, 32'h2000_0000 + (rand32() & 32'h0FFF_FFFF), 0);
    end
    load_config();
    enable_engine();

    price_mode = PRICE_TOGGLE;
    measure_latency = 1'b1;
    for (int n = 0; n < 64; n++) begin
      longint target;
      target = delivered + 1;
      script_leg(200 + n % 16, 0, 1'b0, 0);
      while (delivered < target)
        @(posedge clk);
      clk_cycles(24);
    end
    $display("latency from accepting edge to trig_valid: %0d to %0d cycles", latency_min, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);

    wait_idle();
    check_counters_exact();
    readback_config(1'b0);
  endtask

  // TEST RANDOM TRIG_READY
  task automatic test_ready();
    int legs[$];
    watchdog_ns = 120000.0;
    start_engine();

    build_lane_legs(640, 20, 900, 256, 6, 1, 4, 200, 0, legs);
    foreach (legs[i])
      price_noise[legs[i]] = range(300, 3000);
    define_baskets(256, 24, 30000, 200000);
    load_config();
    enable_engine();

    set_traffic(legs);
    traffic_on = 1'b1;
    for (int phase = 0; phase < 10; phase++) begin
      offer_gap_pct = range(0, 20);
      case (phase % 5)
        0: begin ready_mode = READY_RANDOM; ready_pct = 50; end
        1: begin ready_mode = READY_RANDOM; ready_pct = range(5, 30); end
        2: begin ready_mode = READY_BURSTS; burst_high_max = 8; burst_low_max = 30; end
        3: begin ready_mode = READY_BURSTS; burst_high_max = 200; burst_low_max = 600; end
        default: begin ready_mode = READY_RANDOM; ready_pct = 90; end
      endcase
      wait_accepted(accepted_total + 250);
      if (phase % 3 == 1)
        reg_check(ADDR_TRIGGERS);
    end

    wait_idle();
    check_counters_exact();
    readback_config(1'b0);
  endtask

  // TEST LANE COLLISIONS AND LONG LEGS
  task automatic test_collisions();
    int legs[$];
    int baskets[$];
    int by_lane[4][$];
    int counts[$];
    int shapes[8][$];
    bit entry_defined[2048];
    int cursor;
    int base;
    int count;
    int basket;
    watchdog_ns = 160000.0;
    start_engine();

    // Sixteen baskets at random, so lanes collide at random
    while (baskets.size() < 16) begin
      basket = range(320, 383);
      add_unique(baskets, basket);
    end
    foreach (baskets[i])
      by_lane[baskets[i] % 4].push_back(baskets[i]);
    for (int lane = 0; lane < 4; lane++)
      if (by_lane[lane].size() == 0) begin
        by_lane[lane].push_back(384 + lane);
        baskets.push_back(384 + lane);
      end
    foreach (baskets[i])
      define_basket(baskets[i], range(20000, 120000), range(2000, 20000), below(8) == 0 ? 3 : 0, 0);

    // Lane patterns, -1 for a repeat of the term before
    shapes[0] = '{0, 0, 1, 2};
    shapes[1] = '{0, 1, 0, 1};
    shapes[2] = '{3, 3, 3, 3};
    shapes[3] = '{1, 2, 3, 1, 2};
    shapes[4] = '{2, 2};
    shapes[5] = '{1, 0, 3, 2, 3, 2, 1, 0};
    shapes[6] = '{1, -1, -1, -1};
    shapes[7] = '{2, 3, -1, 0, 1};
    counts = '{0, 0, 5, 5, 9, 9, 31, 31, 1, 2, 3, 4, 6, 7, 8, 12, 16, 20};
    foreach (entry_defined[i])
      entry_defined[i] = 1'b0;

    cursor = 1200;
    for (int k = 0; k < 8 + counts.size(); k++) begin
      int lanes[$];
      if (k < 8)
        lanes = shapes[k];
      else
        for (int i = 0; i < counts[k - 8]; i++)
          lanes.push_back(-2);
      count = lanes.size();
      if (k == 14)
        base = 2040;
      else if (k >= 8 && count > 1 && below(2) == 0)
        base = cursor - below(count / 2 + 1);
      else
        base = cursor;
      if (base != 2040)
        cursor = base + count > cursor ? base + count : cursor;
      basket = baskets[0];
      for (int term = 0; term < count; term++) begin
        int entry;
        entry = (base + term) % 2048;
        if (lanes[term] == -1)
          ;
        else if (lanes[term] == -2)
          basket = baskets[below(baskets.size())];
        else
          basket = by_lane[lanes[term]][below(by_lane[lanes[term]].size())];
        if (!entry_defined[entry]) begin
          define_entry(entry, basket, range(-300, 300), range(-300, 300));
          entry_defined[entry] = 1'b1;
        end
      end
      define_leg(720 + 3 * k, base, count, 32'h1000_0000 + (rand32() & 32'h3FFF_FFFF), range(200, 800));
      legs.push_back(720 + 3 * k);
    end
    load_config();
    enable_engine();

    set_traffic(legs);
    ready_mode = READY_RANDOM;
    ready_pct = 75;
    offer_gap_pct = 10;
    traffic_on = 1'b1;
    wait_accepted(accepted_total + 600);
    check_status_registers();
    ready_mode = READY_HIGH;
    wait_accepted(accepted_total + 400);

    wait_idle();
    check_counters_exact();
    readback_config(1'b0);
  endtask

  // TEST CLAMPS AND SEQUENCE WRAP
  task automatic test_clamp_wrap();
    int legs[$];
    int wrap_legs[$];
    int extremes[6];
    int lanes[4];
    int deltas[$];
    watchdog_ns = 160000.0;
    start_engine();

    // Clamps, with extreme coefficients so that products wrap
    for (int k = 0; k < 8; k++) begin
      int count;
      count = range(1, 4);
      for (int term = 0; term < count; term++) begin
        extremes = '{32767, -32768, -1, 1, 0, range(-32768, 32767)};
        define_entry(1400 + 4 * k + term, 400 + 4 * below(4) + (k + term) % 4,
                     extremes[below(6)], extremes[below(6)]);
      end
      define_leg(600 + k, 1400 + 4 * k, count, 32'h1000_0000 + (rand32() & 32'h3FFF_FFFF), 1000);
      legs.push_back(600 + k);
    end
    home_price[600] = 32'd5;
    m_price[600] = 32'd5;
    home_price[601] = 32'hFFFF_FFFA;
    m_price[601] = 32'hFFFF_FFFA;
    for (int basket = 400; basket < 416; basket++)
      define_basket(basket, range(0, 28'hFFF_FFFF), range(0, 28'hFFF_FFFF), below(4), 0);
    load_config();
    enable_engine();

    deltas = '{8388607, -8388607, 8388608, -8388608, -8388608, -8388609, 32'h7FFF_FFFF, 32'h8000_0000,
               8388606, 1, -1, 0};
    foreach (legs[i])
      foreach (deltas[j])
        script_leg(legs[i], below(3), 1'b1, deltas[j]);
    wait_script_done();

    set_traffic(legs);
    jump_pct = 35;
    repeat_leg_pct = 30;
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    offer_gap_pct = 10;
    traffic_on = 1'b1;
    wait_accepted(accepted_total + 400);
    wait_idle();
    check_counters_exact();

    // Sequence wrap with four records an update
    jump_pct = 0;
    repeat_leg_pct = 0;
    for (int k = 0; k < 4; k++) begin
      lanes = '{(k + 0) % 4, (k + 1) % 4, (k + 2) % 4, (k + 3) % 4};
      if (k % 2 == 1)
        lanes = '{lanes[3], lanes[1], lanes[2], lanes[0]};
      for (int term = 0; term < 4; term++) begin
        define_entry(1440 + 4 * k + term, 420 + 4 * k + lanes[term], 1, 0);
        define_basket(420 + 4 * k + lanes[term], 0, 0, 0, 0);
      end
      define_leg(610 + k, 1440 + 4 * k, 4, 32'h3000_0000 + (rand32() & 32'h0FFF_FFFF), 0);
      wrap_legs.push_back(610 + k);
      push_leg(610 + k);
      for (int term = 0; term < 4; term++) begin
        push_entry(1440 + 4 * k + term);
        push_basket(420 + 4 * k + lanes[term]);
      end
    end
    push_pointer_word(610 / 4);
    push_pointer_word(613 / 4);

    next_sequence = 22'h3FFF00;
    price_mode = PRICE_TOGGLE;
    set_traffic(wrap_legs);
    ready_mode = READY_BURSTS;
    burst_high_max = 100;
    burst_low_max = 400;
    offer_gap_pct = 0;
    traffic_on = 1'b1;
    wait_accepted(accepted_total + 512);
    if (next_sequence > 22'h3FFF00 || next_sequence < 22'h000080)
      fail("sequence numbers did not cross the wrap");

    wait_idle();
    check_counters_exact();
    readback_config(1'b0);
  endtask

  // BUBBLES AND LANE REGISTER OPERATIONS
  // Baskets of local index 0, 1 and 127 in every lane, each with a leg of one term.
  // Local index 0 is included because it is what an empty slot with cleared fields
  // would address.
  int bubble_baskets[$];

  function automatic int bubble_leg(int basket);
    foreach (bubble_baskets[i])
      if (bubble_baskets[i] == basket)
        return 740 + i;
    return -1;
  endfunction

  task automatic define_bubble_tables();
    int lists[6][$];
    int entry;
    bubble_baskets = '{0, 1, 2, 3, 4, 5, 6, 7, 508, 509, 510, 511};
    foreach (bubble_baskets[i]) begin
      define_basket(bubble_baskets[i], range(200, 3000), range(0, 1000), 0, 0);
      define_entry(1600 + i, bubble_baskets[i], range(-50, 50), range(-50, 50));
      define_leg(740 + i, 1600 + i, 1, 32'h5000_0000 + (rand32() & 32'h0FFF_FFFF), 400);
    end

    // Two terms in one lane, and one local index across all lanes
    lists[0] = '{0, 4};
    lists[1] = '{5, 509};
    lists[2] = '{510, 2};
    lists[3] = '{3, 7};
    lists[4] = '{0, 1, 2, 3};
    lists[5] = '{508, 509, 510, 511};
    entry = 1620;
    for (int k = 0; k < 6; k++) begin
      foreach (lists[k][term])
        define_entry(entry + term, lists[k][term], range(-50, 50), range(-50, 50));
      define_leg(752 + k, entry, lists[k].size(), 32'h5000_0000 + (rand32() & 32'h0FFF_FFFF), 400);
      entry += lists[k].size();
    end
  endtask

  // Two terms of one basket, 1 to 6 cycles apart, with the cycles between them left
  // empty, filled by the same local index in the other lanes, or by other baskets
  // of the same lane
  task automatic script_bubbles();
    int basket;
    int leg;
    int filler;
    int same_lane[$];
    foreach (bubble_baskets[i]) begin
      basket = bubble_baskets[i];
      leg = 740 + i;
      same_lane.delete();
      foreach (bubble_baskets[j])
        if (j != i && bubble_baskets[j] % 4 == basket % 4)
          same_lane.push_back(bubble_baskets[j]);
      for (int distance = 1; distance <= 6; distance++)
        for (int kind = 0; kind < 3; kind++) begin
          script_leg(leg, 0, 1'b1, range(-400, 400));
          for (int n = 0; kind > 0 && n < distance - 1; n++) begin
            if (kind == 1)
              filler = basket ^ (n % 3 + 1);
            else
              filler = same_lane[n % same_lane.size()];
            script_leg(bubble_leg(filler), 0, 1'b1, range(-400, 400));
          end
          script_leg(leg, kind == 0 ? distance - 1 : 0, 1'b1, range(-400, 400));
        end
    end
    wait_script_done();
  endtask

  // A read of a basket that traffic is changing must return the value after one
  // of the updates accepted while the read was open
  task automatic reg_check_moving(input logic [15:0] address, input int basket);
    logic [63:0] value;
    bit          found;
    watch_sums.delete();
    watch_positions.delete();
    watch_sums.push_back({m_fair[basket], m_spread[basket]});
    watch_positions.push_back(m_position[basket]);
    watch_basket = basket;
    reg_read(address, value);
    watch_basket = -1;
    found = 1'b0;
    if (in_table(address, BASE_SUMS, 512)) begin
      foreach (watch_sums[i])
        if (value === watch_sums[i])
          found = 1'b1;
    end else begin
      foreach (watch_positions[i])
        if (value === {62'b0, watch_positions[i]})
          found = 1'b1;
    end
    if (!found)
      fail($sformatf("read of %h under traffic returned %h, no value the basket held (now %h)", address, value,
                     model_read(address)));
  endtask

  // Register operations on baskets that traffic hits every cycle, and writes to
  // quiet baskets of the same lanes
  task automatic lane_operations(input int busy[$], input int quiet[$]);
    int legs[$];
    int basket;
    int other;
    foreach (busy[i])
      legs.push_back(bubble_leg(busy[i]));
    set_traffic(legs);
    offer_gap_pct = 0;
    repeat_leg_pct = 0;
    ready_mode = READY_HIGH;
    traffic_on = 1'b1;
    for (int n = 0; n < 32; n++) begin
      basket = busy[n % busy.size()];
      case (n % 4)
        0: reg_check(BASE_BANDS + 16'(basket));
        1: reg_write(BASE_BANDS + 16'(basket), {8'(rand32()), m_exit_band[basket], m_entry_band[basket]});
        2: reg_check_moving(BASE_SUMS + 16'(basket), basket);
        default: reg_check_moving(BASE_POSITION + 16'(basket), basket);
      endcase
      other = -1;
      foreach (quiet[i])
        if (quiet[i] % 4 == basket % 4 && (other < 0 || below(2) == 0))
          other = quiet[i];
      case (n % 3)
        0: begin
          reg_write(BASE_SUMS + 16'(other), {rand32(), m_spread[other] + 32'(range(-2000, 2000))});
          reg_check(BASE_SUMS + 16'(other));
        end
        1: begin
          reg_write(BASE_POSITION + 16'(other), rand64());
          reg_check(BASE_POSITION + 16'(other));
        end
        default: begin
          reg_write(BASE_BANDS + 16'(other), {8'(rand32()), 28'(range(0, 1000)), 28'(range(200, 3000))});
          reg_check(BASE_BANDS + 16'(other));
        end
      endcase
    end
    wait_idle();
    foreach (bubble_baskets[i]) begin
      reg_check(BASE_SUMS + 16'(bubble_baskets[i]));
      reg_check(BASE_POSITION + 16'(bubble_baskets[i]));
    end
  endtask

  // TEST FORWARDING DISTANCES
  task automatic test_forwarding();
    int lists[10][$];
    int legs[$];
    int entry;
    int leg;
    watchdog_ns = 200000.0;
    start_engine();

    // Baskets 440..447 one a lane twice; 448, 452, 456 all in lane 0
    for (int basket = 440; basket < 448; basket++)
      define_basket(basket, range(200, 3000), range(0, 1000), 0, 0);
    define_basket(448, range(200, 3000), range(0, 1000), 0, 0);
    define_basket(452, range(200, 3000), range(0, 1000), 0, 0);
    define_basket(456, range(200, 3000), range(0, 1000), 0, 0);
    lists[0] = '{440, 441, 442, 443};
    lists[1] = '{440, 445, 446, 443};
    lists[2] = '{444, 441, 446, 447};
    lists[3] = '{444, 445, 442, 443};
    lists[4] = '{448, 448};
    lists[5] = '{448, 452, 448};
    lists[6] = '{448, 452, 456, 448};
    lists[7] = '{448, 441, 442, 443, 448, 445, 446, 447};
    lists[8] = '{448, 441, 442, 443, 444, 445, 446, 447, 448, 441, 442, 443};
    lists[9] = '{448, 441, 442, 443, 444, 445, 446, 447, 440, 441, 442, 443, 448, 445, 446, 447};
    entry = 1500;
    for (int k = 0; k < 10; k++) begin
      foreach (lists[k][term])
        define_entry(entry + term, lists[k][term], range(-50, 50), range(-50, 50));
      define_leg(700 + k, entry, lists[k].size(), 32'h5000_0000 + (rand32() & 32'h0FFF_FFFF), 400);
      legs.push_back(700 + k);
      entry += lists[k].size();
    end
    define_bubble_tables();
    load_config();
    enable_engine();

    // One leg at distances 1, 2 and 3, with and without clamps
    for (int distance = 1; distance <= 3; distance++)
      for (int clamp = 0; clamp < 2; clamp++)
        for (int n = 0; n < 3; n++)
          script_leg(700, n == 0 ? 30 : distance - 1, 1'b1,
                     clamp ? (below(2) ? 8388608 + range(0, 99999) : -8388609 - range(0, 99999)) : range(-400, 400));
    wait_script_done();

    // Two legs sharing baskets at distances 1, 2 and 3
    for (int distance = 1; distance <= 3; distance++) begin
      script_leg(700, 30, 1'b1, range(-400, 400));
      script_leg(701, distance - 1, 1'b1, range(-400, 400));
      script_leg(702, 30, 1'b1, range(-400, 400));
      script_leg(703, distance - 1, 1'b1, range(-400, 400));
      script_leg(700, distance - 1, 1'b1, range(-400, 400));
    end
    wait_script_done();

    // One basket repeated inside an update, and across updates
    for (int k = 4; k < 10; k++) begin
      script_leg(700 + k, 30, 1'b1, range(-400, 400));
      for (int distance = 1; distance <= 3; distance++)
        script_leg(700 + k, distance - 1, 1'b1, range(-400, 400));
      script_leg(700, 0, 1'b1, range(-400, 400));
      script_leg(700 + k, 0, 1'b1, range(-400, 400));
    end
    wait_script_done();

    // Empty and foreign slots between terms of one basket
    script_bubbles();
    for (int leg_number = 740; leg_number < 758; leg_number++)
      legs.push_back(leg_number);
    wait_idle();

    // Register operations between terms, then traffic on the other baskets
    lane_operations('{0, 1, 2, 3, 508, 509, 510, 511}, '{4, 5, 6, 7});
    lane_operations('{4, 5, 6, 7}, '{0, 1, 2, 3, 508, 509, 510, 511});

    set_traffic(legs);
    repeat_leg_pct = 40;
    offer_gap_pct = 30;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    traffic_on = 1'b1;
    wait_accepted(accepted_total + 800);

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST TABLE WRITES UNDER TRAFFIC
  int set_legs[2][$];

  task automatic define_table_set(int set);
    int first_entry;
    first_entry = 1000 + 100 * set;
    for (int entry = first_entry; entry < first_entry + 20; entry++)
      define_entry(entry, 200 + 16 * set + 4 * below(2) + entry % 4, range(-100, 100), range(-100, 100));
    for (int k = 0; k < 8; k++) begin
      define_leg(400 + 8 * set + k, first_entry + 2 * k, range(1, 4), 32'h2000_0000 + (rand32() & 32'h3FFF_FFFF),
                 range(500, 2000));
      set_legs[set].push_back(400 + 8 * set + k);
    end
    define_baskets(200 + 16 * set, 8, 40000, 200000);
  endtask

  // Four legs that differ only in leg[9:8] share a price row and half, one in each
  // bank. Each carries one term in its own lane.
  int quad_legs[2][$];

  task automatic define_price_quad(int set, int leg);
    int member;
    int entry;
    for (int k = 0; k < 4; k++) begin
      member = leg ^ (k << 8);
      entry = 1300 + 4 * set + k;
      define_entry(entry, 232 + 4 * set + k, range(-100, 100), range(-100, 100));
      define_leg(member, entry, 1, 32'h2000_0000 + (rand32() & 32'h3FFF_FFFF), range(500, 2000));
      quad_legs[set].push_back(member);
      set_legs[set].push_back(member);
    end
  endtask

  // Write every leg of a quad in a random order, then read all four
  task automatic check_price_quad(int set);
    int order[$];
    int swap;
    int j;
    logic [31:0] price;
    order = quad_legs[set];
    for (int i = 3; i > 0; i--) begin
      j = below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      price = 32'h2000_0000 + (rand32() & 32'h3FFF_FFFF);
      home_price[order[i]] = price;
      reg_write(BASE_PRICE + 16'(order[i]), {rand32(), price});
    end
    foreach (quad_legs[set][i])
      reg_check(BASE_PRICE + 16'(quad_legs[set][i]));
  endtask

  // Rewrite entries of the set that carries no traffic, and read them back
  task automatic rewrite_set(int set);
    int leg;
    int word;
    int entry;
    int basket;
    logic [31:0] price;
    logic [63:0] value;

    check_price_quad(set);

    for (int n = 0; n < 2; n++) begin
      leg = set_legs[set][below(8)];
      price = 32'h2000_0000 + (rand32() & 32'h3FFF_FFFF);
      home_price[leg] = price;
      reg_write(BASE_PRICE + 16'(leg), {rand32(), price});
      reg_check(BASE_PRICE + 16'(leg));
    end

    word = (400 + 8 * set) / 4 + below(2);
    for (int slot = 0; slot < 4; slot++)
      m_pointer[4 * word + slot] = {5'(range(0, 4)), 11'(1000 + 100 * set + range(0, 16))};
    push_pointer_word(word);
    reg_check(BASE_POINTER + 16'(word));

    for (int n = 0; n < 4; n++) begin
      entry = 1000 + 100 * set + below(20);
      define_entry(entry, 200 + 16 * set + 4 * below(2) + entry % 4, range(-100, 100), range(-100, 100));
      push_entry(entry);
      reg_check(BASE_INDEX + 16'(entry));
    end

    for (int n = 0; n < 2; n++) begin
      basket = 200 + 16 * set + below(8);
      value = {rand32(), m_spread[basket] + 32'(range(-30000, 30000))};
      reg_write(BASE_SUMS + 16'(basket), value);
      reg_check(BASE_SUMS + 16'(basket));
      reg_write(BASE_BANDS + 16'(basket), rand64());
      reg_check(BASE_POSITION + 16'(basket));
      reg_check(BASE_BANDS + 16'(basket));
      reg_write(BASE_BANDS + 16'(basket), {8'(rand32()), 28'(range(5000, 40000)), 28'(range(40000, 200000))});
      reg_write(BASE_POSITION + 16'(basket), rand64());
      reg_check(BASE_BANDS + 16'(basket));
      reg_check(BASE_POSITION + 16'(basket));
    end
  endtask

  task automatic check_unmapped();
    logic [15:0] unmapped[$];
    unmapped = '{16'h0008, 16'h0FFF, 16'h1400, 16'h1FFF, 16'h2100, 16'h3000, 16'h3FFF, 16'h4800,
                 16'h5FFF, 16'h6200, 16'h7000, 16'h8200, 16'h9FFF, 16'hA200, 16'hB000, 16'hC000,
                 16'hE000, 16'hFFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], rand64());
      reg_check(unmapped[i]);
    end
    reg_check(BASE_PRICE);
    reg_check(BASE_POINTER);
    reg_check(BASE_INDEX);
    reg_check(BASE_SUMS);
    reg_check(BASE_BANDS);
    reg_check(BASE_POSITION);
    for (logic [15:0] address = ADDR_ID; address <= ADDR_STALLS; address++)
      if (address != ADDR_CONTROL && address != ADDR_STATUS)
        reg_write(address, rand64());
    check_status_registers();
  endtask

  task automatic test_tables();
    logic [63:0] value;
    int leg;
    int basket;
    watchdog_ns = 200000.0;
    start_engine();

    // Leg 0, word 0, entry 0 and basket 0 catch a decoder that aliases
    define_leg(0, 0, 0, rand32(), 0);
    define_entry(0, 0, 1, 1);
    define_basket(0, 1000, 100, 0, 0);
    define_table_set(0);
    define_table_set(1);
    define_price_quad(0, 37);
    define_price_quad(1, 90);
    define_baskets(232, 8, 40000, 200000);
    load_config();
    enable_engine();

    csr_eager = 1'b1;
    ready_mode = READY_BURSTS;
    burst_high_max = 200;
    burst_low_max = 500;
    offer_gap_pct = 5;
    for (int phase = 0; phase < 4; phase++) begin
      int active;
      int other;
      active = phase % 2;
      other = 1 - active;
      set_traffic(set_legs[active]);
      traffic_on = 1'b1;

      check_status_registers();
      if (phase == 0)
        check_unmapped();
      rewrite_set(other);

      // Control and status answer while trig_ready holds the pipeline
      ready_force_low = 1'b1;
      clk_cycles(1500);
      for (logic [15:0] address = ADDR_ID; address <= ADDR_STALLS; address++) begin
        reg_check(address);
        if (csr_cycles_to_ack > 40)
          fail($sformatf("register %h took %0d clk_csr cycles under held trig_ready", address, csr_cycles_to_ack));
      end

      // A table write waits until trig_ready rises
      leg = set_legs[other][below(8)];
      basket = 200 + 16 * other + below(8);
      fork
        begin
          case (phase)
            0: reg_write(BASE_PRICE + 16'(leg), {32'b0, home_price[leg] + 32'(range(-100, 100))});
            1: reg_write(BASE_SUMS + 16'(basket), rand64());
            2: reg_write(BASE_POSITION + 16'(basket), 64'(below(4)));
            default: reg_write(BASE_BANDS + 16'(basket), rand64());
          endcase
        end
        begin
          clk_cycles(400);
          ready_force_low = 1'b0;
        end
      join
      reg_check(BASE_PRICE + 16'(leg));
      reg_check(BASE_SUMS + 16'(basket));
      reg_check(BASE_BANDS + 16'(basket));
      reg_check(BASE_POSITION + 16'(basket));

      // Move traffic once the last offer of the old set is taken
      set_traffic(set_legs[other]);
      while (offer_pending && !leg_active[offer_data[63:54]])
        @(posedge clk);
    end
    csr_eager = 1'b0;

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST CORE RESET
  task automatic core_reset_pulse(int cycles);
    #(real'(below(period_ps)) / 1000.0);
    assert_core_reset();
    $display("core reset at %s for %0d cycles", now_text(), cycles);
    #(real'(cycles * period_ps) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic reload_after_reset(input bit full);
    prior_q.delete();
    foreach (cfg_legs[i]) begin
      home_price[cfg_legs[i]] = 32'h1000_0000 + (rand32() & 32'h3FFF_FFFF);
      m_price[cfg_legs[i]] = home_price[cfg_legs[i]];
    end
    foreach (cfg_baskets[i]) begin
      int basket;
      basket = cfg_baskets[i];
      m_spread[basket] = rand32();
      m_fair[basket] = m_spread[basket] - 32'(range(-int'(m_entry_band[basket] / 2), int'(m_entry_band[basket] / 2)));
      m_position[basket] = 2'(below(4));
    end
    if (full) begin
      foreach (cfg_entries[i]) begin
        logic [63:0] word;
        word = m_index[cfg_entries[i]];
        define_entry(cfg_entries[i], int'(word[8:0]), range(-200, 200), range(-200, 200));
      end
      load_config();
    end else begin
      foreach (cfg_legs[i])
        push_leg(cfg_legs[i]);
      foreach (cfg_baskets[i])
        push_basket(cfg_baskets[i]);
    end
  endtask

  task automatic after_core_reset(input bit full);
    reg_check(ADDR_STATUS);
    if (m_stale !== 1'b1)
      fail("bench lost the stale flag");
    check_status_registers();
    reload_after_reset(full);
    reg_check(ADDR_STATUS);
    enable_engine();
  endtask

  // Legs whose every term enters or leaves a position, two in each lane. They stay
  // out of the reload lists and are idle whenever a reset comes, so their tables
  // must survive every reset exactly.
  int fill_legs[4][$];
  int fill_entries[$];
  int fill_baskets[$];

  task automatic setup_fill_tables();
    int leg;
    int entry;
    int basket;
    for (int lane = 0; lane < 4; lane++)
      for (int j = 0; j < 2; j++) begin
        leg = 1016 + 2 * lane + j;
        entry = 1680 + 2 * lane + j;
        basket = 476 + lane + 4 * j;
        m_index[entry] = {23'(rand32()), 16'd0, 16'd1, 9'(basket)};
        m_pointer[leg] = {5'd1, 11'(entry)};
        m_price[leg] = 32'h3000_0000 + (rand32() & 32'h0FFF_FFFF);
        home_price[leg] = m_price[leg];
        toggle_step[leg] = range(1, 4000);
        m_spread[basket] = rand32();
        m_fair[basket] = m_spread[basket];
        m_entry_band[basket] = '0;
        m_exit_band[basket] = '0;
        m_position[basket] = 2'd0;
        fill_legs[lane].push_back(leg);
        fill_entries.push_back(entry);
        fill_baskets.push_back(basket);
        push_leg(leg);
        push_entry(entry);
        push_basket(basket);
      end
    push_pointer_word(1016 / 4);
    push_pointer_word(1020 / 4);
  endtask

  // Each lane in turn gets triggering terms while trig_ready is held low, until the
  // engine stalls, so its merge buffer holds as many records as its credits allow.
  // A credit too many after a reset loses a record here.
  task automatic fill_lane_fifos();
    int saved_legs[$];
    int saved_mode;
    int saved_gap;
    int saved_repeat;
    int stalled;
    longint start_edge;
    saved_legs = traffic_legs;
    saved_mode = price_mode;
    saved_gap = offer_gap_pct;
    saved_repeat = repeat_leg_pct;
    wait_idle();
    price_mode = PRICE_TOGGLE;
    offer_gap_pct = 0;
    repeat_leg_pct = 0;
    for (int lane = 0; lane < 4; lane++) begin
      set_traffic(fill_legs[lane]);
      ready_force_low = 1'b1;
      traffic_on = 1'b1;
      stalled = 0;
      start_edge = clk_edge;
      while (stalled < 40 && clk_edge - start_edge < 1000) begin
        @(posedge clk);
        stalled = (leg_valid && !leg_ready) ? stalled + 1 : 0;
      end
      traffic_on = 1'b0;
      ready_force_low = 1'b0;
      wait_idle();
    end
    price_mode = saved_mode;
    offer_gap_pct = saved_gap;
    repeat_leg_pct = saved_repeat;
    set_traffic(saved_legs);
    traffic_on = 1'b1;
  endtask

  // A value that an update in flight at the reset would have replaced is accepted,
  // and the model then follows the design
  task automatic check_kept(input logic [15:0] address, input int kind, input int key);
    logic [63:0] value;
    reg_read(address, value);
    if (value === model_read(address))
      return;
    if (!$isunknown(value) && is_prior(kind, key, value)) begin
      model_write(address, value);
      return;
    end
    fail($sformatf("read of %h after a core reset returned %h, expected %h", address, value, model_read(address)));
  endtask

  // No reset changes a table
  task automatic check_tables_kept();
    int legs[$];
    int words[$];
    int entries[$];
    int baskets[$];
    legs = cfg_legs;
    entries = cfg_entries;
    baskets = cfg_baskets;
    for (int lane = 0; lane < 4; lane++)
      foreach (fill_legs[lane][i])
        legs.push_back(fill_legs[lane][i]);
    foreach (fill_entries[i])
      entries.push_back(fill_entries[i]);
    foreach (fill_baskets[i])
      baskets.push_back(fill_baskets[i]);
    foreach (legs[i])
      add_unique(words, legs[i] / 4);

    foreach (legs[i])
      check_kept(BASE_PRICE + 16'(legs[i]), PRIOR_PRICE, legs[i]);
    foreach (words[i])
      reg_check(BASE_POINTER + 16'(words[i]));
    foreach (entries[i])
      reg_check(BASE_INDEX + 16'(entries[i]));
    foreach (baskets[i]) begin
      check_kept(BASE_SUMS + 16'(baskets[i]), PRIOR_SUMS, baskets[i]);
      reg_check(BASE_BANDS + 16'(baskets[i]));
      check_kept(BASE_POSITION + 16'(baskets[i]), PRIOR_POSITION, baskets[i]);
    end
  endtask

  // A core reset in each cycle of an update's flight. The tables it touched are read
  // back, and the engine is enabled again without a reload, because the model has
  // taken over whatever the design kept.
  task automatic reset_sweep();
    int sweep_legs[2];
    int baskets[$];
    sweep_legs = '{1012, 1013};
    for (int term = 0; term < 4; term++) begin
      define_entry(1694 + term, 488 + term, range(-150, 150), range(-150, 150));
      define_entry(1698 + term, 488 + (term + 1) % 4, range(-150, 150), range(-150, 150));
      define_basket(488 + term, range(30000, 150000), range(2000, 20000), 0, range(-20000, 20000));
      push_entry(1694 + term);
      push_entry(1698 + term);
      push_basket(488 + term);
      baskets.push_back(488 + term);
    end
    define_leg(1012, 1694, 4, 32'h3000_0000 + (rand32() & 32'h0FFF_FFFF), 0);
    define_leg(1013, 1698, 4, 32'h3000_0000 + (rand32() & 32'h0FFF_FFFF), 0);
    push_leg(1012);
    push_leg(1013);
    push_pointer_word(1012 / 4);

    for (int delay = 0; delay < 16; delay++) begin
      longint target;
      wait_idle();
      target = accepted_total + 1;
      script_leg(sweep_legs[delay % 2], 0, 1'b1, range(-200000, 200000));
      script_leg(sweep_legs[(delay + 1) % 2], 0, 1'b1, range(-200000, 200000));
      wait_accepted(target);
      clk_cycles(delay);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_script_done();
      foreach (sweep_legs[i])
        check_kept(BASE_PRICE + 16'(sweep_legs[i]), PRIOR_PRICE, sweep_legs[i]);
      foreach (baskets[i]) begin
        check_kept(BASE_SUMS + 16'(baskets[i]), PRIOR_SUMS, baskets[i]);
        check_kept(BASE_POSITION + 16'(baskets[i]), PRIOR_POSITION, baskets[i]);
      end
      enable_engine();
    end
    prior_q.delete();
  endtask

  task automatic test_core_reset();
    int legs[$];
    int scratch;
    watchdog_ns = 600000.0;
    start_engine();

    build_lane_legs(500, 12, 1600, 460, 4, 1, 4, 150, 1500, legs);
    define_baskets(460, 16, 30000, 150000);
    for (int leg = 1000; leg < 1005; leg++)
      define_leg(leg, 0, 0, rand32(), 0);

    // Loaded but never used by traffic
    for (int k = 0; k < 4; k++) begin
      define_basket(484 + k, range(30000, 150000), range(2000, 20000), below(4), range(-20000, 20000));
      define_entry(1690 + k, 484 + k, range(-150, 150), range(-150, 150));
    end
    load_config();
    setup_fill_tables();
    enable_engine();
    fill_lane_fifos();
    reset_sweep();

    set_traffic(legs);
    ready_mode = READY_RANDOM;
    ready_pct = 60;
    offer_gap_pct = 0;
    traffic_on = 1'b1;
    for (int round = 0; round < 5; round++) begin
      clk_cycles(range(300, 800));
      scratch = 1000 + round;
      case (round)
        // Reset alone, then an access in the first clk_csr cycle after it
        0, 3: begin
          core_reset_pulse(CORE_RESET_CYCLES);
          @(posedge clk_csr);
          csr_edge_stamp = $realtime;
        end
        // A table write held across the reset
        1: begin
          fork
            reg_write(BASE_PRICE + 16'(scratch), {rand32(), rand32()});
            begin
              repeat (below(3)) @(posedge clk_csr);
              core_reset_pulse(CORE_RESET_CYCLES);
            end
          join
          reg_check(BASE_PRICE + 16'(scratch));
        end
        // An access that starts during a long core reset is held until it ends
        4: begin
          fork
            core_reset_pulse(200);
            begin
              repeat (2) @(posedge clk_csr);
              reg_write(BASE_PRICE + 16'(scratch), {rand32(), rand32()});
            end
          join
          reg_check(BASE_PRICE + 16'(scratch));
        end
        // An acknowledge already given stays until csr_req falls, here under a
        // core reset that spans several clk_csr edges
        default: begin
          csr_hold_after_ack = 30;
          fork
            reg_check(ADDR_ID);
            begin
              do @(posedge clk_csr); while (!csr_ack);
              repeat (3) @(posedge clk_csr);
              core_reset_pulse(80);
            end
          join
          csr_hold_after_ack = 0;
        end
      endcase
      check_tables_kept();
      after_core_reset(1'b0);
      fill_lane_fifos();
    end

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST REGISTER PORT RESET
  real release_stamp = -1.0;

  task automatic csr_reset_step(int kind, int policy, int step);
    int          p;
    int          q;
    logic [31:0] old_price;
    logic [31:0] new_price;
    logic [63:0] value;
    bit          acked;
    logic [63:0] result;
    p = 1000 + step % 4;
    q = 1004 + step % 4;
    old_price = m_price[p];
    new_price = rand32();
    if ($realtime != csr_edge_stamp) begin
      @(posedge clk_csr);
      csr_edge_stamp = $realtime;
    end
    csr_policy = policy;
    fork
      begin
        if (kind == 0)
          csr_access(1'b1, BASE_PRICE + 16'(p), {rand32(), new_price});
        else
          csr_access(1'b0, BASE_PRICE + 16'(q), rand64());
      end
      begin
        repeat (step) @(posedge clk_csr);
        rst_csr_n <= #(csr_skew) 1'b0;
        repeat (CSR_RESET_CYCLES) @(posedge clk_csr);
        rst_csr_n <= #(csr_skew) 1'b1;
        release_stamp = $realtime;
      end
    join
    acked = !csr_abandoned;
    result = csr_result;
    csr_policy = KEEP_REQUEST;
    if (release_stamp == $realtime)
      csr_edge_stamp = $realtime;

    if (kind == 0) begin
      reg_check(BASE_PRICE + 16'(q));
      if (!acked) begin
        reg_read(BASE_PRICE + 16'(p), value);
        if (value !== {32'b0, old_price} && value !== {32'b0, new_price})
          fail($sformatf("abandoned write left PRICE %0d at %h, expected %h or %h", p, value, old_price, new_price));
        m_price[p] = value[31:0];
      end else begin
        reg_check(BASE_PRICE + 16'(p));
      end
      reg_write(BASE_PRICE + 16'(p), {32'b0, rand32()});
      reg_check(BASE_PRICE + 16'(p));
    end else begin
      if (acked && result !== model_read(BASE_PRICE + 16'(q)))
        fail($sformatf("read across a register port reset returned %h, expected %h", result,
                       model_read(BASE_PRICE + 16'(q))));
      reg_write(BASE_PRICE + 16'(p), {rand32(), new_price});
      reg_check(BASE_PRICE + 16'(p));
    end
  endtask

  // A table write held by trig_ready when the port is reset, then a read in the
  // first cycle after the reset; the read must not take the write's acknowledge.
  task automatic csr_reset_held(int policy);
    int          p;
    logic [31:0] old_price;
    logic [31:0] new_price;
    logic [63:0] value;
    bit          acked;
    p = 1000 + policy;
    old_price = m_price[p];
    new_price = rand32();
    ready_force_low = 1'b1;
    clk_cycles(600);
    if ($realtime != csr_edge_stamp) begin
      @(posedge clk_csr);
      csr_edge_stamp = $realtime;
    end
    csr_policy = policy;
    fork
      begin
        clk_cycles(1500);
        ready_force_low = 1'b0;
      end
      begin
        fork
          csr_access(1'b1, BASE_PRICE + 16'(p), {32'b0, new_price});
          begin
            repeat (2) @(posedge clk_csr);
            rst_csr_n <= #(csr_skew) 1'b0;
            repeat (CSR_RESET_CYCLES) @(posedge clk_csr);
            rst_csr_n <= #(csr_skew) 1'b1;
            release_stamp = $realtime;
          end
        join
        acked = !csr_abandoned;
        csr_policy = KEEP_REQUEST;
        if (release_stamp == $realtime)
          csr_edge_stamp = $realtime;
        reg_check(ADDR_ID);
        reg_check(BASE_PRICE + 16'd1004);
      end
    join
    if (!acked) begin
      reg_read(BASE_PRICE + 16'(p), value);
      if (value !== {32'b0, old_price} && value !== {32'b0, new_price})
        fail($sformatf("abandoned write left PRICE %0d at %h", p, value));
      m_price[p] = value[31:0];
    end
    reg_check(BASE_PRICE + 16'(p));
  endtask

  task automatic test_csr_reset();
    int legs[$];
    int steps[2];
    watchdog_ns = 200000.0;
    start_engine();

    build_lane_legs(520, 8, 1700, 480, 2, 1, 4, 150, 1500, legs);
    define_baskets(480, 8, 30000, 150000);
    for (int leg = 1000; leg < 1008; leg++)
      define_leg(leg, 0, 0, rand32(), 0);
    load_config();
    enable_engine();

    set_traffic(legs);
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    offer_gap_pct = 20;
    traffic_on = 1'b1;

    // Length of one undisturbed write and read, in clk_csr cycles
    reg_write(BASE_PRICE + 16'd1000, {32'b0, rand32()});
    steps[0] = csr_cycles_total;
    reg_check(BASE_PRICE + 16'd1004);
    steps[1] = csr_cycles_total;
    $display("register transfer lengths: write %0d, read %0d clk_csr cycles", steps[0], steps[1]);

    for (int kind = 0; kind < 2; kind++)
      for (int policy = 0; policy < 2; policy++)
        for (int step = 0; step <= steps[kind]; step++)
          csr_reset_step(kind, policy, step);
    csr_reset_held(KEEP_REQUEST);
    csr_reset_held(DROP_REQUEST);

    check_status_registers();
    wait_idle();
    check_counters_exact();
    readback_config(1'b0);
  endtask

  // TEST BOTH RESETS
  task automatic test_both_resets();
    int legs[$];
    int baskets[$];
    int scratch;
    int kind;
    logic [31:0] old_price;
    logic [31:0] new_price;
    logic [63:0] value;
    bit acked;
    watchdog_ns = 250000.0;
    start_engine();

    // Up to six terms over random baskets
    for (int basket = 490; basket < 506; basket++)
      baskets.push_back(basket);
    for (int k = 0; k < 12; k++) begin
      int count;
      count = range(1, 6);
      for (int term = 0; term < count; term++)
        define_entry(1800 + 6 * k + term, baskets[below(16)], range(-200, 200), range(-200, 200));
      define_leg(540 + k, 1800 + 6 * k, count, 32'h1000_0000 + (rand32() & 32'h3FFF_FFFF), range(300, 1500));
      legs.push_back(540 + k);
    end
    define_baskets(490, 16, 30000, 150000);
    for (int leg = 1008; leg < 1012; leg++)
      define_leg(leg, 0, 0, rand32(), 0);
    load_config();
    enable_engine();
    set_traffic(legs);

    for (int round = 0; round < 3; round++) begin
      int  core_delay_ps;
      int  core_cycles;
      int  csr_delay;
      int  csr_cycles;
      ready_mode = READY_RANDOM;
      ready_pct = range(40, 95);
      offer_gap_pct = range(0, 20);
      repeat_leg_pct = 20;
      traffic_on = 1'b1;
      clk_cycles(range(400, 1500));

      // Both resets at random overlap, with an access open
      scratch = 1008 + round;
      old_price = m_price[scratch];
      new_price = rand32();
      kind = below(3);
      core_delay_ps = below(120000);
      core_cycles = range(CORE_RESET_CYCLES, 12);
      csr_delay = below(6);
      csr_cycles = range(CSR_RESET_CYCLES, 8);
      csr_policy = below(2);
      acked = 1'b1;
      $display("both resets round %0d: core after %0d ps for %0d cycles, register port after %0d cycles for %0d, access %0d policy %0d",
               round, core_delay_ps, core_cycles, csr_delay, csr_cycles, kind, csr_policy);
      fork
        begin
          repeat (below(4)) @(posedge clk_csr);
          case (kind)
            0: reg_check(ADDR_ID);
            1: reg_check(BASE_PRICE + 16'd1011);
            default: csr_access(1'b1, BASE_PRICE + 16'(scratch), {32'b0, new_price});
          endcase
          acked = !csr_abandoned;
        end
        begin
          #(real'(core_delay_ps) / 1000.0);
          assert_core_reset();
          #(real'(core_cycles * period_ps) / 1000.0);
          rst_n = 1'b1;
        end
        begin
          repeat (csr_delay) @(posedge clk_csr);
          #(real'(range(1, 19000)) / 1000.0);
          rst_csr_n = 1'b0;
          repeat (csr_cycles) @(posedge clk_csr);
          rst_csr_n <= #(csr_skew) 1'b1;
          release_stamp = $realtime;
        end
      join
      csr_policy = KEEP_REQUEST;
      if (release_stamp == $realtime)
        csr_edge_stamp = $realtime;

      if (kind == 2 && !acked) begin
        reg_read(BASE_PRICE + 16'(scratch), value);
        if (value !== {32'b0, old_price} && value !== {32'b0, new_price})
          fail($sformatf("abandoned write left PRICE %0d at %h", scratch, value));
        m_price[scratch] = value[31:0];
      end
      after_core_reset(1'b1);
      clk_cycles(800);
    end

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // RANDOM START
  // These runs are given +verilator+rand+reset+2, so every flop and SRAM word of
  // the design starts at random. They load each table word that they use, and a
  // port is judged only from the moment its domain's reset is asserted.

  // A reset edge exactly at a clock edge races it in a zero-delay simulation.
  // The time goes through a real variable, because Verilator truncated $realtime
  // to whole nanoseconds when it stood inside the expression. It is rounded by a
  // longint cast, because $rtoi returns 32 bits and wraps after 2.1 ms.
  task automatic step_off_edges();
    real    now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    while ((now_ps - CLK_START_PS) % period_ps == 0 || (now_ps - CSR_START_PS) % csr_period_ps == 0) begin
      #(0.001);
      now_ps++;
    end
  endtask

  // Resets of exactly their minimum length from now
  task automatic core_reset_min();
    core_on = 1'b1;
    rst_n = 1'b0;
    #(real'(CORE_RESET_CYCLES * period_ps) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic csr_reset_min();
    if (!csr_on)
      csr_ack_prev = csr_ack;
    csr_on = 1'b1;
    rst_csr_n = 1'b0;
    #(real'(CSR_RESET_CYCLES * csr_period_ps) / 1000.0);
    rst_csr_n = 1'b1;
  endtask

  // The first resets after power-up, in the order that +start names. An update on
  // leg waits at the port from the core reset on, and is taken only once enabled.
  task automatic random_power_on(input string order, input int leg);
    #(0.05 + real'(below(20000)) / 1000.0);
    step_off_edges();
    case (order)
      "core": begin
        fork
          core_reset_min();
          begin
            #(0.01);
            script_leg(leg, 0, 1'b0, 0);
          end
        join
        clk_cycles(range(50, 300));
        step_off_edges();
        csr_reset_min();
      end
      "csr": begin
        csr_reset_min();
        clk_cycles(range(50, 300));
        step_off_edges();
        fork
          core_reset_min();
          begin
            #(0.01);
            script_leg(leg, 0, 1'b0, 0);
          end
        join
      end
      default: begin
        fork
          core_reset_min();
          csr_reset_min();
          begin
            #(0.01);
            script_leg(leg, 0, 1'b0, 0);
          end
        join
      end
    endcase
    $display("power-on resets (%s) released at %s", order, now_text());

    // Register access in the first clk_csr cycle after the last reset
    @(posedge clk_csr);
    csr_edge_stamp = $realtime;
    check_status_registers();
  endtask

  // An update is taken within a few cycles of a register port reset's end
  task automatic expect_updates_taken();
    longint taken;
    wait (!rst_csr_n);
    wait (rst_csr_n);
    taken = accepted_total;
    clk_cycles(8);
    if (accepted_total == taken)
      fail("no update taken in the 8 clk cycles after a register port reset");
  endtask

  // Register port reset with an access open, a random host policy, and traffic
  // that must go on through it
  task automatic csr_reset_mid_traffic(int scratch);
    logic [31:0] old_price;
    logic [31:0] new_price;
    logic [63:0] value;
    bit          write;
    bit          acked;
    bit          registered;
    logic [63:0] result;
    old_price = m_price[scratch];
    new_price = rand32();
    write = below(2) == 0;
    ready_force_high = 1'b1;
    if ($realtime != csr_edge_stamp) begin
      @(posedge clk_csr);
      csr_edge_stamp = $realtime;
    end
    csr_policy = below(2);
    fork
      begin
        if (write)
          csr_access(1'b1, BASE_PRICE + 16'(scratch), {rand32(), new_price});
        else
          csr_access(1'b0, BASE_PRICE + 16'(scratch), rand64());
      end
      begin
        #(real'(below(6 * csr_period_ps)) / 1000.0);
        step_off_edges();
        csr_reset_min();
        @(posedge clk_csr);
        release_stamp = $realtime;
      end
      expect_updates_taken();
    join
    acked = !csr_abandoned;
    registered = request_out_of_reset;
    result = csr_result;
    csr_policy = KEEP_REQUEST;
    ready_force_high = 1'b0;
    if (release_stamp == $realtime)
      csr_edge_stamp = $realtime;

    if (!write) begin
      if (acked && result !== model_read(BASE_PRICE + 16'(scratch)))
        fail($sformatf("read across a register port reset returned %h, expected %h", result,
                       model_read(BASE_PRICE + 16'(scratch))));
      reg_check(BASE_PRICE + 16'(scratch));
    end else if (acked) begin
      reg_check(BASE_PRICE + 16'(scratch));
    end else begin
      reg_read(BASE_PRICE + 16'(scratch), value);
      if (value !== {32'b0, old_price} && (value !== {32'b0, new_price} || !registered))
        fail($sformatf("abandoned write left PRICE %0d at %h, expected %h%s", scratch, value, old_price,
                       registered ? $sformatf(" or %h", new_price) : ""));
      m_price[scratch] = value[31:0];
    end
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
  endtask

  // TEST RESETS FROM A RANDOM START
  task automatic test_random_resets();
    string order;
    int    legs[$];
    watchdog_ns = 200000.0;
    order = "both";
    void'($value$plusargs("start=%s", order));

    build_lane_legs(560, 12, 1740, 432, 3, 1, 4, 150, 1500, legs);
    define_baskets(432, 12, 30000, 150000);
    for (int leg = 1000; leg < 1004; leg++)
      define_leg(leg, 0, 0, rand32(), 0);
    random_power_on(order, legs[0]);
    load_config();
    enable_engine();

    set_traffic(legs);
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    offer_gap_pct = 0;
    traffic_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      clk_cycles(range(200, 600));
      #(real'(below(period_ps)) / 1000.0);
      step_off_edges();
      case (round)
        // Core reset alone; updates are offered in every cycle after it, and a
        // register access starts in the first clk_csr cycle after it
        0: begin
          core_reset_min();
          $display("core reset at its minimum length ended at %s", now_text());
        end
        1: begin
          csr_reset_mid_traffic(1000 + below(4));
          continue;
        end
        2: begin
          fork
            core_reset_min();
            csr_reset_min();
          join
          $display("both resets at their minimum lengths, falling together, ended at %s", now_text());
        end
        default: begin
          fork
            csr_reset_min();
            begin
              #(real'(below(CSR_RESET_CYCLES * csr_period_ps)) / 1000.0);
              step_off_edges();
              core_reset_min();
            end
          join
          $display("core reset inside a register port reset, both at their minimum lengths, ended at %s", now_text());
        end
      endcase
      @(posedge clk_csr);
      csr_edge_stamp = $realtime;
      check_tables_kept();
      after_core_reset(1'b0);
    end

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // RESET SWEEPS
  // One register transfer is timed undisturbed and then repeated, each time with
  // a reset of one domain at its minimum length that starts in the next clk cycle
  // of the transfer, from four cycles before the request to four after csr_ack falls.
  localparam int SWEEP_TABLE = 0;
  localparam int SWEEP_READ = 1;
  localparam int SWEEP_CONTROL = 2;
  localparam int SWEEP_STATUS = 3;

  function automatic int sweep_kind();
    string name;
    name = "table";
    void'($value$plusargs("kind=%s", name));
    case (name)
      "read": return SWEEP_READ;
      "control": return SWEEP_CONTROL;
      "status": return SWEEP_STATUS;
      default: return SWEEP_TABLE;
    endcase
  endfunction

  task automatic sweep_access(int kind, int scratch, logic [31:0] price);
    case (kind)
      SWEEP_TABLE: csr_access(1'b1, BASE_PRICE + 16'(scratch), {rand32(), price});
      SWEEP_READ: csr_access(1'b0, BASE_PRICE + 16'(scratch), rand64());
      SWEEP_CONTROL: csr_access(1'b1, ADDR_CONTROL, (rand64() & ~64'h1) | 64'h1);
      default: csr_access(1'b1, ADDR_STATUS, (rand64() & ~64'h1) | 64'h1);
    endcase
  endtask

  // Length of one undisturbed transfer in clk cycles
  task automatic time_transfer(input int kind, output int cycles);
    @(posedge clk_csr);
    csr_edge_stamp = $realtime;
    sweep_access(kind, 1000, rand32());
    cycles = (csr_cycles_total * csr_period_ps) / period_ps + 1;
    $display("one undisturbed transfer: %0d clk_csr cycles, %0d clk cycles", csr_cycles_total, cycles);
  endtask

  // The request rises at the clk_csr edge after the next one, and the reset falls
  // offset clk cycles after it, a third of a cycle clear of the clk edges
  task automatic sweep_reset(int offset, bit core);
    #(real'(csr_period_ps) / 1000.0 + csr_skew + real'(offset * period_ps + period_ps / 3) / 1000.0);
    step_off_edges();
    if (core)
      core_reset_min();
    else
      csr_reset_min();
    @(posedge clk_csr);
    release_stamp = $realtime;
  endtask

  task automatic core_sweep_step(int kind, int offset, ref int legs[$]);
    int          scratch;
    logic [31:0] new_price;
    logic [63:0] result;
    scratch = 1000 + (offset & 3);
    new_price = rand32();
    @(posedge clk_csr);
    fork
      begin
        @(posedge clk_csr);
        csr_edge_stamp = $realtime;
        sweep_access(kind, scratch, new_price);
      end
      sweep_reset(offset, 1'b1);
    join
    result = csr_result;
    if (release_stamp == $realtime)
      csr_edge_stamp = $realtime;

    if (kind == SWEEP_READ && result !== model_read(BASE_PRICE + 16'(scratch)))
      fail($sformatf("read across a core reset at offset %0d returned %h, expected %h", offset, result,
                     model_read(BASE_PRICE + 16'(scratch))));
    // Every core reset leaves the engine disabled with stale tables
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
    if (kind == SWEEP_TABLE)
      reg_check(BASE_PRICE + 16'(scratch));
    foreach (legs[i])
      check_kept(BASE_PRICE + 16'(legs[i]), PRIOR_PRICE, legs[i]);
    prior_q.delete();
    reg_write(ADDR_STATUS, 64'h1);
    reg_write(ADDR_CONTROL, 64'h1);
  endtask

  task automatic csr_sweep_step(int kind, int offset);
    int          scratch;
    logic [31:0] old_price;
    logic [31:0] new_price;
    logic [63:0] value;
    logic [63:0] result;
    bit          acked;
    bit          registered;
    scratch = 1000 + (offset & 3);
    old_price = m_price[scratch];
    new_price = rand32();
    csr_policy = (offset & 1) ? DROP_REQUEST : KEEP_REQUEST;
    @(posedge clk_csr);
    fork
      begin
        @(posedge clk_csr);
        csr_edge_stamp = $realtime;
        sweep_access(kind, scratch, new_price);
      end
      sweep_reset(offset, 1'b0);
      expect_updates_taken();
    join
    acked = !csr_abandoned;
    registered = request_out_of_reset;
    result = csr_result;
    csr_policy = KEEP_REQUEST;
    if (release_stamp == $realtime)
      csr_edge_stamp = $realtime;

    if (kind == SWEEP_READ) begin
      if (acked && result !== model_read(BASE_PRICE + 16'(scratch)))
        fail($sformatf("read across a register port reset at offset %0d returned %h, expected %h", offset, result,
                       model_read(BASE_PRICE + 16'(scratch))));
      reg_check(BASE_PRICE + 16'(scratch));
    end else if (acked) begin
      reg_check(BASE_PRICE + 16'(scratch));
    end else begin
      reg_read(BASE_PRICE + 16'(scratch), value);
      if (value !== {32'b0, old_price} && (value !== {32'b0, new_price} || !registered))
        fail($sformatf("write abandoned at offset %0d left PRICE %0d at %h, expected %h%s", offset, scratch, value,
                       old_price, registered ? $sformatf(" or %h", new_price) : ""));
      m_price[scratch] = value[31:0];
    end
    // A port reset leaves the core's enable and stale flag alone
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
  endtask

  // TEST CORE RESET ACROSS A REGISTER TRANSFER
  task automatic test_core_reset_sweep();
    int kind;
    int legs[$];
    int cycles;
    watchdog_ns = 400000.0;
    kind = sweep_kind();

    // Legs without terms keep an update at the port in every cycle
    for (int leg = 1000; leg < 1012; leg++)
      define_leg(leg, 0, 0, rand32(), 5000);
    for (int leg = 1008; leg < 1012; leg++)
      legs.push_back(leg);
    random_power_on("both", legs[0]);
    load_config();
    enable_engine();
    set_traffic(legs);
    ready_mode = READY_HIGH;
    offer_gap_pct = 0;
    traffic_on = 1'b1;

    time_transfer(kind, cycles);
    for (int offset = -4; offset < cycles + 4; offset++)
      core_sweep_step(kind, offset, legs);
    $display("core reset swept over %0d clk cycles of the transfer", cycles + 8);

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST REGISTER PORT RESET ACROSS A REGISTER TRANSFER
  task automatic test_csr_reset_sweep();
    int kind;
    int legs[$];
    int cycles;
    watchdog_ns = 400000.0;
    kind = sweep_kind();

    build_lane_legs(600, 8, 1780, 448, 2, 1, 4, 150, 1500, legs);
    define_baskets(448, 8, 30000, 150000);
    for (int leg = 1000; leg < 1004; leg++)
      define_leg(leg, 0, 0, rand32(), 0);
    random_power_on("both", legs[0]);
    load_config();
    enable_engine();
    set_traffic(legs);
    ready_mode = READY_HIGH;
    offer_gap_pct = 0;
    traffic_on = 1'b1;

    time_transfer(kind, cycles);
    for (int offset = -4; offset < cycles + 4; offset++)
      csr_sweep_step(kind, offset);
    $display("register port reset swept over %0d clk cycles of the transfer", cycles + 8);

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST FIRST WRITE AFTER A CORE RESET
  // One core reset for each offset, in clk_csr cycles, of a CONTROL or STATUS
  // write's csr_req from the rst_n release. Raised during the reset the write
  // must have no effect, raised within WINDOW_NS after it either outcome is
  // allowed, and raised later it must take effect.
  localparam real WINDOW_NS = 240.0;
  localparam int WINDOW_FIRST = -3;
  localparam int WINDOW_LAST = 14;
  localparam int ALLOW_NONE = 0;
  localparam int ALLOW_EITHER = 1;
  localparam int ALLOW_EFFECT = 2;

  function automatic string allowed_text(int allowed);
    case (allowed)
      ALLOW_NONE: return "no effect";
      ALLOW_EFFECT: return "effect";
      default: return "either";
    endcase
  endfunction

  // The release falls 1 ns before the clk_csr edge at which the access of
  // offset 0 starts. The gap is measured between the pins.
  task automatic window_trial(input int kind, input int offset, output bit effect);
    logic [15:0] address;
    string       name;
    string       outcome;
    real         release_time;
    real         request_time;
    real         gap_ns;
    int          allowed;
    logic [63:0] value;
    address = (kind == SWEEP_STATUS) ? ADDR_STATUS : ADDR_CONTROL;
    name = (kind == SWEEP_STATUS) ? "STATUS" : "CONTROL";
    release_time = 0.0;
    request_time = 0.0;
    repeat (4) @(posedge clk_csr);
    fork
      begin
        if (offset < 0) begin
          repeat (4 + offset) @(posedge clk_csr);
          step_off_edges();
          rst_n = 1'b0;
          repeat (-offset - 1) @(posedge clk_csr);
          #(real'(csr_period_ps) / 1000.0 - 1.0);
          step_off_edges();
          rst_n = 1'b1;
        end else begin
          repeat (3) @(posedge clk_csr);
          #(real'(csr_period_ps - CORE_RESET_CYCLES * period_ps) / 1000.0 - 1.0);
          step_off_edges();
          core_reset_min();
        end
        release_time = $realtime;
      end
      begin
        repeat (4 + offset) @(posedge clk_csr);
        csr_edge_stamp = $realtime;
        csr_access(1'b1, address, (rand64() & ~64'h1) | 64'h1);
      end
      begin
        @(posedge csr_req);
        request_time = $realtime;
      end
    join

    // Outcome read back
    reg_read(address, value);
    effect = (kind == SWEEP_STATUS) ? !value[0] : value[0];
    outcome = effect ? "took effect" : "had no effect";
    gap_ns = request_time - release_time;
    if (gap_ns < 0.0)
      allowed = ALLOW_NONE;
    else if (gap_ns <= WINDOW_NS)
      allowed = ALLOW_EITHER;
    else
      allowed = ALLOW_EFFECT;
    $display("offset %0d: csr_req %0.3f ns after rst_n, %s write %s (interface: %s)", offset, gap_ns, name,
             outcome, allowed_text(allowed));
    if (value[63:1] != 0)
      fail($sformatf("%s reads %h", name, value));
    if ((allowed == ALLOW_NONE && effect) || (allowed == ALLOW_EFFECT && !effect))
      fail($sformatf("%s write at offset %0d, %0.3f ns after rst_n, %s, expected %s", name, offset, gap_ns,
                     outcome, allowed_text(allowed)));

    // The model follows what was read, and the other register must be untouched
    if (kind == SWEEP_STATUS) begin
      m_stale = value[0];
      reg_check(ADDR_CONTROL);
    end else begin
      m_enable = value[0];
      enable_known = 1'b1;
      // Disabled since the reset, so no stall cycle was counted
      if (!effect) begin
        stall_min = 0;
        stall_max = 0;
      end
      reg_check(ADDR_STATUS);
      if (leg_ready !== value[0])
        fail($sformatf("leg_ready is %b with CONTROL.enable %b", leg_ready, value[0]));
    end
  endtask

  task automatic test_reset_window();
    int    kind;
    string name;
    int    last_none;
    int    first_effect;
    bit    effect;
    watchdog_ns = 200000.0;
    kind = sweep_kind();
    name = (kind == SWEEP_STATUS) ? "STATUS" : "CONTROL";
    if (kind != SWEEP_CONTROL && kind != SWEEP_STATUS) begin
      $display("BENCH FAIL: test=reset_window needs +kind=control or +kind=status");
      $fatal(1, "bad kind");
    end

    // An update waits at the port while the engine is disabled
    define_leg(1000, 0, 0, rand32(), 5000);
    random_power_on("both", 1000);
    load_config();

    last_none = WINDOW_FIRST - 1;
    first_effect = WINDOW_LAST + 1;
    for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
      window_trial(kind, offset, effect);
      if (!effect)
        last_none = offset;
      else if (first_effect > WINDOW_LAST)
        first_effect = offset;
    end
    $display("%s write after a core reset: no effect up to offset %0d, took effect from offset %0d", name,
             last_none, first_effect);

    enable_engine();
    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST UNMAPPED WRITES
  // Writes of 0 and 1 to unmapped addresses whose bits [2:0] are those of
  // CONTROL or STATUS. Each must leave CONTROL, STATUS and leg_ready as they were,
  // on a running engine and on one that a core reset has disabled.
  function automatic bit is_mapped(input logic [15:0] address);
    return address <= ADDR_STALLS || in_table(address, BASE_PRICE, 1024) || in_table(address, BASE_POINTER, 256)
           || in_table(address, BASE_INDEX, 2048) || in_table(address, BASE_SUMS, 512)
           || in_table(address, BASE_BANDS, 512) || in_table(address, BASE_POSITION, 512);
  endfunction

  function automatic void add_alias(ref int aliases[$], input logic [15:0] address);
    if (!is_mapped(address))
      add_unique(aliases, int'(address));
  endfunction

  // First and last word of a span, each as a CONTROL and a STATUS alias
  function automatic void add_span_aliases(ref int aliases[$], input logic [15:0] low, input logic [15:0] high);
    add_alias(aliases, low | ADDR_CONTROL);
    add_alias(aliases, low | ADDR_STATUS);
    add_alias(aliases, (high & ~16'h7) | ADDR_CONTROL);
    add_alias(aliases, (high & ~16'h7) | ADDR_STATUS);
  endfunction

  // A core reset with traffic offered, after which the engine is disabled with stale tables
  task automatic disable_by_core_reset(ref int legs[$]);
    @(posedge clk_csr);
    #(real'(below(csr_period_ps / 2)) / 1000.0);
    step_off_edges();
    core_reset_min();
    @(posedge clk_csr);
    csr_edge_stamp = $realtime;
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
    foreach (legs[i])
      check_kept(BASE_PRICE + 16'(legs[i]), PRIOR_PRICE, legs[i]);
    prior_q.delete();
  endtask

  task automatic unmapped_write(input logic [15:0] address, input bit value, ref int legs[$]);
    logic [63:0] control;
    logic [63:0] status;
    bit          ready_seen;
    reg_write(address, (rand64() & ~64'h1) | 64'(value));
    reg_read(ADDR_CONTROL, control);
    reg_read(ADDR_STATUS, status);
    ready_seen = 1'b0;
    repeat (8) begin
      @(posedge clk);
      if (leg_ready)
        ready_seen = 1'b1;
    end
    if (control !== {63'b0, m_enable})
      fail($sformatf("write of %0d to unmapped %h changed CONTROL from %0d to %0h (interface, Register map)", value,
                     address, m_enable, control));
    if (status !== {63'b0, m_stale})
      fail($sformatf("write of %0d to unmapped %h changed STATUS from %0d to %0h (interface, Register map)", value,
                     address, m_stale, status));
    if (ready_seen !== m_enable)
      fail($sformatf("write of %0d to unmapped %h left leg_ready at %0d with CONTROL.enable %0d", value, address,
                     ready_seen, m_enable));

    // Back to the state under test, so that one fault is reported once
    if (control[0] !== m_enable)
      reg_write(ADDR_CONTROL, 64'(m_enable));
    if (status[0] !== m_stale)
      disable_by_core_reset(legs);
  endtask

  task automatic test_unmapped_writes();
    string       state;
    int          legs[$];
    int          aliases[$];
    logic [31:0] spans[$];
    logic [15:0] targets[2];
    watchdog_ns = 400000.0;
    state = "both";
    void'($value$plusargs("state=%s", state));

    // Control page, the rest of each table page, and the pages no table uses
    spans = '{32'h0008_0FFF, 32'h1400_1FFF, 32'h2100_2FFF, 32'h4800_4FFF, 32'h6200_6FFF, 32'h8200_8FFF,
              32'hA200_AFFF, 32'h3000_3FFF, 32'h5000_5FFF, 32'h7000_7FFF, 32'h9000_9FFF, 32'hB000_BFFF,
              32'hC000_CFFF, 32'hD000_DFFF, 32'hE000_EFFF, 32'hF000_FFFF};
    foreach (spans[i])
      add_span_aliases(aliases, spans[i][31:16], spans[i][15:0]);
    for (int bit_index = 3; bit_index < 12; bit_index++) begin
      add_alias(aliases, ADDR_CONTROL | (16'h1 << bit_index));
      add_alias(aliases, ADDR_STATUS | (16'h1 << bit_index));
    end
    add_alias(aliases, 16'h0011);
    add_alias(aliases, 16'h0101);
    add_alias(aliases, 16'h0102);
    targets = '{ADDR_STATUS, ADDR_CONTROL};

    // Legs without terms keep an update at the port in every cycle
    for (int leg = 1000; leg < 1004; leg++) begin
      define_leg(leg, 0, 0, rand32(), 5000);
      legs.push_back(leg);
    end
    random_power_on("both", legs[0]);
    load_config();
    enable_engine();
    set_traffic(legs);
    ready_mode = READY_HIGH;
    offer_gap_pct = 0;
    traffic_on = 1'b1;

    // Running, with STATUS.stale clear
    if (state != "disabled") begin
      for (int value = 0; value < 2; value++)
        foreach (aliases[i])
          unmapped_write(16'(aliases[i]), 1'(value), legs);
      $display("unmapped writes on a running engine: %0d addresses, each written with 0 and 1", aliases.size());
    end

    // Disabled by a core reset, with STATUS.stale set. STATUS aliases go first,
    // because an enable that takes effect fails the per-cycle leg_ready check
    // at once and ends the run.
    if (state != "running") begin
      disable_by_core_reset(legs);
      foreach (targets[j])
        for (int value = 1; value >= 0; value--)
          foreach (aliases[i])
            if (aliases[i][2:0] == targets[j][2:0])
              unmapped_write(16'(aliases[i]), 1'(value), legs);
      $display("unmapped writes on a disabled engine: %0d addresses, each written with 1 and 0", aliases.size());
      enable_engine();
    end

    check_status_registers();
    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // HELD WRITE THROUGH RESETS
  // A CONTROL or STATUS write of 1 whose csr_req is held through a core reset
  // must have no effect, whatever a register port reset around it or after it
  // does to the handshake. Times are in ps from the clk_csr edge of the request.
  int held_trials = 0;
  int held_effects = 0;

  function automatic string held_name(int kind);
    return (kind == SWEEP_STATUS) ? "STATUS" : "CONTROL";
  endfunction

  // Reset edges in ns from the rise of csr_req
  real held_core_fall = 0.0;
  real held_core_rise = 0.0;
  real held_port_fall = 0.0;
  real held_port_rise = 0.0;

  function automatic string held_text(string placement, longint core_ps);
    return $sformatf("%s, rst_n low from %0.1f to %0.1f ns (%0.2f clk cycles), rst_csr_n low from %0.1f to %0.1f ns, released %0.1f ns after rst_n",
                     placement, held_core_fall, held_core_rise, real'(core_ps) / real'(period_ps), held_port_fall,
                     held_port_rise, held_port_rise - held_core_rise);
  endfunction

  task automatic held_write_trial(input int kind, input string placement, input longint core_ps,
                                  input longint core_fall_ps, input longint port_fall_ps, input longint port_rise_ps);
    logic [15:0] address;
    string       trial;
    bit          done;
    real         request_time;
    logic [63:0] control;
    logic [63:0] status;
    address = (kind == SWEEP_STATUS) ? ADDR_STATUS : ADDR_CONTROL;
    done = 1'b0;
    request_time = 0.0;
    held_core_fall = 0.0;
    held_core_rise = 0.0;
    held_port_fall = 0.0;
    held_port_rise = 0.0;
    @(posedge clk_csr);
    request_time = $realtime + real'(2 * csr_period_ps) / 1000.0 + csr_skew;
    fork
      begin
        repeat (2) @(posedge clk_csr);
        csr_edge_stamp = $realtime;
        csr_access(1'b1, address, (rand64() & ~64'h1) | 64'h1);
        done = 1'b1;
      end
      begin
        #(real'(2 * csr_period_ps + core_fall_ps) / 1000.0);
        step_off_edges();
        core_on = 1'b1;
        rst_n = 1'b0;
        held_core_fall = $realtime - request_time;
        #(real'(core_ps) / 1000.0);
        step_off_edges();
        rst_n = 1'b1;
        held_core_rise = $realtime - request_time;
      end
      begin
        #(real'(2 * csr_period_ps + port_fall_ps) / 1000.0);
        step_off_edges();
        rst_csr_n = 1'b0;
        held_port_fall = $realtime - request_time;
        #(real'(port_rise_ps - port_fall_ps) / 1000.0);
        step_off_edges();
        rst_csr_n = 1'b1;
        held_port_rise = $realtime - request_time;
      end
      // This sees leg_ready rise one clk edge before the per-cycle check does
      begin
        wait (!rst_n || done);
        wait (rst_n);
        wait (leg_ready === 1'b1 || done);
        if (!done)
          fail($sformatf("leg_ready rose after a core reset met a %s write of 1 (%s; interface, Ordering of register operations)",
                         held_name(kind), held_text(placement, core_ps)));
      end
    join

    trial = held_text(placement, core_ps);
    held_trials++;
    reg_read(ADDR_CONTROL, control);
    reg_read(ADDR_STATUS, status);
    if (control !== 64'h0 || status !== 64'h1 || leg_ready !== 1'b0) begin
      held_effects++;
      fail($sformatf("%s write of 1 held through a core reset left CONTROL %0h, STATUS %0h and leg_ready %b, expected 0, 1 and 0 (%s; interface, Ordering of register operations)",
                     held_name(kind), control, status, leg_ready, trial));
    end

    // Running again for the next trial
    reg_write(ADDR_STATUS, (rand64() & ~64'h1) | 64'h1);
    reg_write(ADDR_CONTROL, 64'h1);
    clk_cycles(4);
    if (leg_ready !== 1'b1)
      fail($sformatf("leg_ready low after STATUS.stale was cleared and the engine enabled (%s)", trial));
  endtask

  task automatic held_write_setup(output int kind);
    watchdog_ns = 4000000.0;
    kind = sweep_kind();
    if (kind != SWEEP_CONTROL && kind != SWEEP_STATUS) begin
      $display("BENCH FAIL: test=%s needs +kind=control or +kind=status", test_name);
      $fatal(1, "bad kind");
    end

    // An update waits at the port until the first enable
    define_leg(1000, 0, 0, rand32(), 5000);
    random_power_on("both", 1000);
    load_config();
    enable_engine();
  endtask

  // TEST HELD WRITE THROUGH A CORE RESET INSIDE A REGISTER PORT RESET
  // The port reset is released at each delay after rst_n rises. Each delay runs
  // once with the minimum core reset and once with a longer one, with the
  // placements taken in turn.
  localparam int NESTED_PLACEMENTS = 4;

  task automatic nested_times(input int placement, input longint core_ps, input longint delay_ps,
                              output string text, output longint core_fall_ps, output longint port_fall_ps,
                              output longint port_rise_ps);
    longint period;
    period = longint'(csr_period_ps);
    case (placement)
      0: begin
        text = "rst_csr_n before the request";
        port_fall_ps = -(3 * period) / 2;
        core_fall_ps = (5 * period) / 2 + longint'(below(csr_period_ps / 2));
      end
      1: begin
        // 9.5 ns and 28.4 ns after csr_req at a 20 ns clk_csr
        text = "rst_csr_n just after the request";
        port_fall_ps = (575 * period) / 1000;
        core_fall_ps = (1520 * period) / 1000;
      end
      2: begin
        text = "rst_csr_n after the request was issued";
        port_fall_ps = (5 * period) / 2 + longint'(below(csr_period_ps / 2));
        core_fall_ps = port_fall_ps + period + longint'(below(csr_period_ps));
      end
      default: begin
        text = "rst_csr_n two cycles before rst_n";
        port_fall_ps = period / 4 + longint'(below(csr_period_ps / 2));
        core_fall_ps = port_fall_ps + 2 * period;
      end
    endcase
    port_rise_ps = core_fall_ps + core_ps + delay_ps;
  endtask

  task automatic test_held_write();
    int     kind;
    int     delays[$];
    longint core_lengths[2];
    int     moved;
    held_write_setup(kind);

    for (int delay = 0; delay <= 1200; delay += 20)
      delays.push_back(delay);
    delays = {delays, 7, 53, 95, 105, 115, 233, 251, 1213};
    core_lengths[0] = longint'(CORE_RESET_CYCLES * period_ps);
    core_lengths[1] = longint'(25 * period_ps + (3 * period_ps) / 10);
    moved = 0;

    foreach (delays[k])
      for (int length = 0; length < 2; length++) begin
        int     placement;
        string  text;
        longint core_fall_ps;
        longint port_fall_ps;
        longint port_rise_ps;
        placement = (k + 2 * length) % NESTED_PLACEMENTS;
        nested_times(placement, core_lengths[length], longint'(delays[k]) * 1000, text, core_fall_ps,
                     port_fall_ps, port_rise_ps);
        // A port reset under its minimum length is taken from before the request instead
        if (port_rise_ps - port_fall_ps < longint'(CSR_RESET_CYCLES * csr_period_ps)) begin
          moved++;
          nested_times(0, core_lengths[length], longint'(delays[k]) * 1000, text, core_fall_ps, port_fall_ps,
                       port_rise_ps);
        end
        held_write_trial(kind, text, core_lengths[length], core_fall_ps, port_fall_ps, port_rise_ps);
      end
    $display("%s write held through a core reset inside a register port reset: %0d trials, %0d with effect, %0d moved before the request",
             held_name(kind), held_trials, held_effects, moved);

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST REGISTER PORT RESET AFTER A CORE RESET
  // The held write meets a core reset, and a register port reset of minimum
  // length then falls in each quarter cycle of clk_csr for twelve cycles after
  // rst_n rises. The port takes the held request again after its reset, and
  // that must not count as a request raised after the core reset.
  task automatic test_late_port_reset();
    int     kind;
    longint period;
    longint core_ps;
    held_write_setup(kind);
    period = longint'(csr_period_ps);
    core_ps = longint'(CORE_RESET_CYCLES * period_ps);

    for (int step = 0; step <= 48; step++)
      for (int issued = 0; issued < 2; issued++) begin
        longint core_fall_ps;
        longint port_fall_ps;
        core_fall_ps = issued ? (5 * period) / 2 : (475 * period) / 1000;
        port_fall_ps = core_fall_ps + core_ps + (longint'(step) * period) / 4;
        held_write_trial(kind, issued ? "rst_n after the request was issued" : "rst_n just after the request",
                         core_ps, core_fall_ps, port_fall_ps,
                         port_fall_ps + longint'(CSR_RESET_CYCLES) * period + longint'(below(csr_period_ps / 4)));
      end
    $display("%s write held through a core reset, register port reset after it: %0d trials, %0d with effect",
             held_name(kind), held_trials, held_effects);

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST REGISTER OPERATIONS ON EVERY TABLE UNDER TRAFFIC
  // Terms run in all four lanes while every table is read and written. Words in
  // use are read while they move or written with the value they hold, so the
  // order against the updates does not matter, and words that no update uses are
  // written with new values and read back.
  task automatic reg_check_moving_price(input int leg);
    logic [63:0] value;
    bit          found;
    watch_prices.delete();
    watch_prices.push_back(m_price[leg]);
    watch_leg = leg;
    reg_read(BASE_PRICE + 16'(leg), value);
    watch_leg = -1;
    found = 1'b0;
    foreach (watch_prices[i])
      if (value === {32'b0, watch_prices[i]})
        found = 1'b1;
    if (!found)
      fail($sformatf("read of PRICE %0d under traffic returned %h, no price the leg held (now %h)", leg, value,
                     m_price[leg]));
  endtask

  task automatic test_table_operations();
    int busy_legs[$];
    int busy_entries[$];
    int busy_baskets[$];
    int quiet_legs[$];
    int quiet_entries[$];
    int quiet_baskets[$];
    int leg;
    int entry;
    int basket;
    int word;
    watchdog_ns = 200000.0;
    start_engine();

    // Busy: legs of four terms over baskets 432 to 447; quiet: legs, entries and
    // baskets in every lane that no update reaches
    build_lane_legs(560, 12, 1740, 432, 4, 3, 4, 150, 1500, busy_legs);
    define_baskets(432, 16, 30000, 150000);
    foreach (busy_legs[i])
      for (int term = 0; term < int'(m_pointer[busy_legs[i]][15:11]); term++) begin
        entry = (int'(m_pointer[busy_legs[i]][10:0]) + term) % 2048;
        busy_entries.push_back(entry);
        add_unique(busy_baskets, int'(m_index[entry][8:0]));
      end
    for (int k = 0; k < 8; k++) begin
      define_leg(584 + k, 1790 + k, 1, rand32(), 0);
      quiet_legs.push_back(584 + k);
      define_entry(1790 + k, 464 + k, range(-150, 150), range(-150, 150));
      quiet_entries.push_back(1790 + k);
      quiet_baskets.push_back(464 + k);
    end
    define_baskets(464, 8, 30000, 150000);
    load_config();
    enable_engine();

    set_traffic(busy_legs);
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    offer_gap_pct = 0;
    traffic_on = 1'b1;
    for (int n = 0; n < 96; n++) begin
      leg = busy_legs[below(busy_legs.size())];
      entry = busy_entries[below(busy_entries.size())];
      basket = busy_baskets[below(busy_baskets.size())];
      case (n % 6)
        0: begin
          reg_check_moving_price(leg);
          leg = quiet_legs[below(8)];
          home_price[leg] = rand32();
          reg_write(BASE_PRICE + 16'(leg), {rand32(), home_price[leg]});
          reg_check(BASE_PRICE + 16'(leg));
        end
        1: begin
          push_pointer_word(leg / 4);
          reg_check(BASE_POINTER + 16'(leg / 4));
          leg = quiet_legs[below(8)];
          word = leg / 4;
          m_pointer[leg] = {5'(range(0, 4)), 11'(1790 + below(8))};
          push_pointer_word(word);
          reg_check(BASE_POINTER + 16'(word));
        end
        2: begin
          push_entry(entry);
          reg_check(BASE_INDEX + 16'(entry));
          entry = quiet_entries[below(8)];
          define_entry(entry, quiet_baskets[below(8)], range(-150, 150), range(-150, 150));
          push_entry(entry);
          reg_check(BASE_INDEX + 16'(entry));
        end
        3: begin
          reg_check_moving(BASE_SUMS + 16'(basket), basket);
          basket = quiet_baskets[below(8)];
          reg_write(BASE_SUMS + 16'(basket), rand64());
          reg_check(BASE_SUMS + 16'(basket));
        end
        4: begin
          reg_write(BASE_BANDS + 16'(basket), {8'(rand32()), m_exit_band[basket], m_entry_band[basket]});
          reg_check(BASE_BANDS + 16'(basket));
          basket = quiet_baskets[below(8)];
          reg_write(BASE_BANDS + 16'(basket), rand64());
          reg_check(BASE_BANDS + 16'(basket));
        end
        default: begin
          reg_check_moving(BASE_POSITION + 16'(basket), basket);
          basket = quiet_baskets[below(8)];
          reg_write(BASE_POSITION + 16'(basket), rand64());
          reg_check(BASE_POSITION + 16'(basket));
        end
      endcase
    end

    wait_idle();
    check_counters_exact();
    readback_config(1'b1);
  endtask

  // TEST CASE FILES
  logic [95:0]  case_ops [0:8191];
  logic [103:0] case_records [0:8191];

  task automatic run_case(string name);
    int          op_count;
    int          record_count;
    int          index;
    logic [3:0]  kind;
    logic [15:0] address;
    logic [63:0] data;
    logic [63:0] value;

    foreach (case_ops[i])
      case_ops[i] = '0;
    foreach (case_records[i])
      case_records[i] = '0;
    $readmemh({"tests/cases/", name, ".ops.hex"}, case_ops);
    $readmemh({"tests/cases/", name, ".records.hex"}, case_records);
    op_count = int'(case_ops[0]);
    record_count = int'(case_records[0]);
    if (op_count <= 0 || op_count > 8191 || record_count > 8191) begin
      fail($sformatf("case %s: bad counts %0d operations, %0d records", name, op_count, record_count));
      return;
    end
    $display("case %s: %0d operations, %0d records", name, op_count, record_count);
    file_records_q.delete();
    for (int i = 1; i <= record_count; i++)
      file_records_q.push_back(case_records[i]);
    use_file_records = 1'b1;

    power_on_reset();
    index = 1;
    while (index <= op_count) begin
      kind = case_ops[index][95:92];
      address = case_ops[index][91:76];
      data = case_ops[index][63:0];
      case (kind)
        4'd1: begin
          reg_write(address, data);
          index++;
        end
        4'd2: begin
          reg_read(address, value);
          if (value !== data)
            fail($sformatf("case %s operation %0d: read of %h returned %h, the case expects %h",
                           name, index, address, value, data));
          else if (!is_counter(address) && value !== model_read(address))
            fail($sformatf("case %s operation %0d: bench model gives %h for %h", name, index,
                           model_read(address), address));
          index++;
        end
        4'd3: begin
          while (index <= op_count && case_ops[index][95:92] == 4'd3) begin
            script_word(case_ops[index][63:0]);
            index++;
          end
          wait_script_done();
        end
        4'd4: begin
          wait_idle();
          index++;
        end
        default: begin
          fail($sformatf("case %s operation %0d: unknown kind %0d", name, index, kind));
          index++;
        end
      endcase
    end
    wait_idle();
    if (file_records_q.size() > 0)
      fail($sformatf("case %s: %0d records never sent", name, file_records_q.size()));
    use_file_records = 1'b0;
  endtask

  task automatic test_cases();
    watchdog_ns = 400000.0;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    run_case("load_and_traffic");
    run_case("wrap");
  endtask

  // TEST FIRST WRITE AFTER A HELD ACKNOWLEDGE
  // A read is acknowledged just before a minimum core reset and its csr_req is
  // held for a number of clk_csr cycles after csr_ack. A CONTROL or STATUS write
  // then follows as the first operation after the reset. Raised more than
  // WINDOW_NS after rst_n rises it must take effect, however long the read's
  // request was held.
  task automatic held_acknowledge_trial(input int kind, input int hold);
    logic [15:0] address;
    string       name;
    real         release_time;
    real         drop_time;
    real         request_time;
    bit          effect;
    logic [63:0] value;
    address = (kind == SWEEP_STATUS) ? ADDR_STATUS : ADDR_CONTROL;
    name = (kind == SWEEP_STATUS) ? "STATUS" : "CONTROL";
    repeat (4) @(posedge clk_csr);
    csr_hold_after_ack = hold;
    fork
      reg_read(ADDR_ID, value);
      begin
        wait (csr_ack);
        #(3.0);
        step_off_edges();
        core_reset_min();
        release_time = $realtime;
      end
      begin
        @(negedge csr_req);
        drop_time = $realtime;
      end
    join
    csr_hold_after_ack = 0;
    fork
      begin
        csr_edge_stamp = $realtime;
        csr_access(1'b1, address, (rand64() & ~64'h1) | 64'h1);
      end
      begin
        @(posedge csr_req);
        request_time = $realtime;
      end
    join

    reg_read(address, value);
    effect = (kind == SWEEP_STATUS) ? !value[0] : value[0];
    $display("hold %0d: read's csr_req fell %0.3f ns and the %s write's rose %0.3f ns after rst_n, %s", hold,
             drop_time - release_time, name, request_time - release_time, effect ? "took effect" : "had no effect");
    if (!effect && request_time - release_time > WINDOW_NS)
      fail($sformatf("%s write raised %0.3f ns after rst_n had no effect after a read held %0d cycles past its csr_ack (interface, Ordering of register operations)",
                     name, request_time - release_time, hold));

    // The model follows what was read, and the engine is left disabled
    if (kind == SWEEP_STATUS) begin
      m_stale = value[0];
    end else begin
      m_enable = value[0];
      enable_known = 1'b1;
      if (!effect) begin
        stall_min = 0;
        stall_max = 0;
      end
      if (value[0])
        reg_write(ADDR_CONTROL, 64'h0);
    end
  endtask

  task automatic test_held_acknowledge();
    int kind;
    int holds[$];
    watchdog_ns = 400000.0;
    kind = sweep_kind();
    if (kind != SWEEP_CONTROL && kind != SWEEP_STATUS) begin
      $display("BENCH FAIL: test=held_acknowledge needs +kind=control or +kind=status");
      $fatal(1, "bad kind");
    end
    define_leg(1000, 0, 0, rand32(), 5000);
    random_power_on("both", 1000);
    load_config();

    holds = '{0, 5, 10, 12, 15, 20, 50};
    foreach (holds[i])
      held_acknowledge_trial(kind, holds[i]);

    reg_write(ADDR_STATUS, 64'h1);
    enable_engine();
    wait_idle();
    readback_config(1'b1);
  endtask

  // MAIN
  initial begin
    foreach (m_price[i]) begin
      m_price[i] = '0;
      m_pointer[i] = '0;
      home_price[i] = '0;
      price_noise[i] = 0;
      toggle_step[i] = 1;
      leg_active[i] = 1'b0;
    end
    foreach (m_index[i])
      m_index[i] = '0;
    foreach (m_spread[i]) begin
      m_spread[i] = '0;
      m_fair[i] = '0;
      m_entry_band[i] = '0;
      m_exit_band[i] = '0;
      m_position[i] = '0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    foreach (test_name[i])
      rng_state = (rng_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    if (rng_state == 0)
      rng_state = 64'h1;
    void'(rand64());
    next_sequence = 22'(rand32());

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "ready":       test_ready();
      "collisions":  test_collisions();
      "clamp_wrap":  test_clamp_wrap();
      "forwarding":  test_forwarding();
      "tables":      test_tables();
      "core_reset":  test_core_reset();
      "csr_reset":   test_csr_reset();
      "both_resets": test_both_resets();
      "cases":       test_cases();
      "random_resets": test_random_resets();
      "core_reset_sweep": test_core_reset_sweep();
      "csr_reset_sweep": test_csr_reset_sweep();
      "table_operations": test_table_operations();
      "reset_window": test_reset_window();
      "unmapped_writes": test_unmapped_writes();
      "held_write": test_held_write();
      "late_port_reset": test_late_port_reset();
      "held_acknowledge": test_held_acknowledge();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    finish_run();
  end

endmodule
