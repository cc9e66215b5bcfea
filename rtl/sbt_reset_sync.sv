// Reset synchronizer of one clock domain, with clocked assertion at its outputs.
module sbt_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_sync_n,
  output logic rst_early,
  output logic rst
);

  // SYNCHRONIZER
  // Only these two flops have an asynchronous reset. Release is synchronous.
  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign reset_sync_n = sync_second;

  // DISTRIBUTION
  // Two plain flops make assertion clocked as well, so every synchronous-reset
  // flop of the domain sees it at the same edge. rst_early leads rst by one
  // cycle and serves only the input ready flag.
  always_ff @(posedge clk) begin
    rst_early <= !sync_second;
    rst       <= rst_early;
  end

endmodule
