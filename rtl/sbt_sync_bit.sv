// Two-flop synchronizer for a level that crosses between clock domains.
module sbt_sync_bit #(
  parameter bit HAS_RESET   = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic level_in,
  output logic level_out
);

  logic stage_first;
  logic stage_second;

  generate
    if (HAS_RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (rst) begin
          stage_first  <= RESET_VALUE;
          stage_second <= RESET_VALUE;
        end else begin
          stage_first  <= level_in;
          stage_second <= stage_first;
        end
      end
    end else begin : g_free
      // The reset input is left unread here on purpose, so that a reset of
      // this domain neither drops nor invents a level from the other one.
      always_ff @(posedge clk) begin
        stage_first  <= level_in;
        stage_second <= stage_first;
      end
    end
  endgenerate

  assign level_out = stage_second;

endmodule
