// Kogge-Stone parallel prefix adder.
module sbt_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             half_sum;
  logic [WIDTH-1:0]             group_generate [LEVELS+1];
  logic [WIDTH-1:0]             group_propagate [LEVELS+1];
  logic [WIDTH-1:0]             carry;

  // BIT GENERATE AND PROPAGATE
  assign half_sum = a ^ b;

  // carry_in enters as part of the generate of bit 0
  assign group_generate[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign group_propagate[0] = half_sum;

  // PREFIX TREE
  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    localparam int SPAN = 1 << (k - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[k][i]  = group_generate[k-1][i] | (group_propagate[k-1][i] & group_generate[k-1][i-SPAN]);
        assign group_propagate[k][i] = group_propagate[k-1][i] & group_propagate[k-1][i-SPAN];
      end else begin : g_pass
        assign group_generate[k][i]  = group_generate[k-1][i];
        assign group_propagate[k][i] = group_propagate[k-1][i];
      end
    end
  end

  // SUM
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum   = half_sum ^ carry;

endmodule
