// Four-state check that no control output of sbt_engine is unknown after reset.
`timescale 1ns/1ps
module sbt_engine_xcheck_tb;

  logic          clk = 1'b0;
  logic          clk_csr = 1'b0;
  logic          rst_n = 1'b0;
  logic          rst_csr_n = 1'b0;
  logic          leg_valid = 1'b0;
  logic          leg_ready;
  logic [63:0]   leg_data = 64'd0;
  logic          trig_valid;
  logic          trig_ready = 1'b1;
  logic [103:0]  trig_data;
  logic          csr_req = 1'b0;
  logic          csr_write = 1'b0;
  logic [15:0]   csr_addr = 16'd0;
  logic [63:0]   csr_wdata = 64'd0;
  logic          csr_ack;
  logic [63:0]   csr_rdata;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = 16'd0;
  logic [15:0]   scan_out;
  integer        unknown = 0;
  integer        samples = 0;
  integer        step;
  logic          checking = 1'b0;

  always #0.4545 clk = ~clk;
  always #10 clk_csr = ~clk_csr;

  sbt_engine dut (.*);

  // CONTROL OUTPUTS
  always @(negedge clk)
    if (checking) begin
      samples = samples + 1;
      if ((^{leg_ready, trig_valid, csr_ack}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("unknown control output at %0t ps: leg_ready=%b trig_valid=%b csr_ack=%b", $time, leg_ready, trig_valid, csr_ack);
      end
    end

  task csr_access(input logic write, input logic [15:0] address, input logic [63:0] data);
    @(posedge clk_csr);
    csr_req   <= 1'b1;
    csr_write <= write;
    csr_addr  <= address;
    csr_wdata <= data;
    wait (csr_ack === 1'b1);
    @(posedge clk_csr);
    csr_req <= 1'b0;
    wait (csr_ack === 1'b0);
  endtask

  // SEQUENCE
  // Both resets are applied from power-up, released in either order, and
  // applied once more alone, with an access and updates between them.
  initial begin
    repeat (6) @(posedge clk_csr);
    #3.3 rst_n = 1'b1;
    repeat (2) @(posedge clk_csr);
    #1.1 rst_csr_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (400) @(posedge clk);
    // Tables of the legs and baskets used; the macros start unknown.
    for (step = 0; step < 4; step = step + 1) begin
      csr_access(1'b1, 16'h1000 + 16'(step), 64'h0000_1000);
      csr_access(1'b1, 16'h4000 + 16'(step), {23'd0, 16'sd3, 16'sd1, 9'(step)});
      csr_access(1'b1, 16'h6000 + 16'(step), 64'd0);
      csr_access(1'b1, 16'h8000 + 16'(step), {8'd0, 28'd40, 28'd100});
      csr_access(1'b1, 16'hA000 + 16'(step), 64'd0);
    end
    csr_access(1'b1, 16'h2000, {5'd1, 11'd3, 5'd1, 11'd2, 5'd1, 11'd1, 5'd1, 11'd0});
    csr_access(1'b1, 16'h0002, 64'd1);
    csr_access(1'b1, 16'h0001, 64'd1);
    csr_access(1'b0, 16'h0002, 64'd0);
    for (step = 0; step < 64; step = step + 1) begin
      @(posedge clk);
      leg_valid <= 1'b1;
      leg_data  <= {10'(step % 4), 32'h0000_1000 + 32'(step * 37), 22'(step)};
    end
    @(posedge clk);
    leg_valid <= 1'b0;
    repeat (100) @(posedge clk);
    checking = 1'b0;
    #2.2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (200) @(posedge clk);
    checking = 1'b0;
    #5.0 rst_csr_n = 1'b0;
    repeat (4) @(posedge clk_csr);
    #1.0 rst_csr_n = 1'b1;
    repeat (4) @(posedge clk_csr);
    checking = 1'b1;
    csr_access(1'b0, 16'h0000, 64'd0);
    repeat (200) @(posedge clk);
    if (unknown == 0 && samples > 1000)
      $display("XCHECK PASS: %0d samples, no unknown control output", samples);
    else
      $display("XCHECK FAIL: %0d of %0d samples unknown", unknown, samples);
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
