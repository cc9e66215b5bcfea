// Shifts a pattern through every scan chain of the sbt_engine netlist and records the scan outputs.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  logic               clk = 1'b0;
  logic               clk_csr = 1'b0;
  logic               rst_n = 1'b1;
  logic               rst_csr_n = 1'b1;
  logic               leg_valid = 1'b0;
  logic               leg_ready;
  logic [63:0]        leg_data = 64'd0;
  logic               trig_valid;
  logic               trig_ready = 1'b0;
  logic [103:0]       trig_data;
  logic               csr_req = 1'b0;
  logic               csr_write = 1'b0;
  logic [15:0]        csr_addr = 16'd0;
  logic [63:0]        csr_wdata = 64'd0;
  logic               csr_ack;
  logic [63:0]        csr_rdata;
  logic               test_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  logic [CHAINS-1:0]  pattern [MAX_CYCLES];
  int                 cycles;
  string              pattern_file;
  string              observed_file;
  int                 observed;

  sbt_engine dut (.*);

  // SHIFT
  // Both clocks run together at 10 ns. Each cycle drives the next pattern
  // word, samples the scan outputs in the low phase and then clocks once, so
  // a chain of n flops shows the word driven n cycles earlier.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("observed=%s", observed_file))
      $fatal(1, "scan_shift_tb needs +cycles, +pattern and +observed");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "cycles out of range: %0d", cycles);
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0)
      $fatal(1, "cannot write %s", observed_file);

    // Mode pins change in the low phase so that every clock gate latch opens
    // before the first edge.
    #1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #4;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #2;
      $fwrite(observed, "%h\n", scan_out);
      #3;
      clk = 1'b1;
      clk_csr = 1'b1;
      #5;
      clk = 1'b0;
      clk_csr = 1'b0;
    end
    $fclose(observed);
    $finish;
  end

endmodule
