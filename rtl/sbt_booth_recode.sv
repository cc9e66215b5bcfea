// Radix-4 Booth recoding of a signed multiplier into digits of -2 to +2.
module sbt_booth_recode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   multiplier,
  output logic [WIDTH/2-1:0] negative,
  output logic [WIDTH/2-1:0] single,
  output logic [WIDTH/2-1:0] double
);

  logic [WIDTH:0] padded;

  assign padded = {multiplier, 1'b0};

  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = padded[2*i+2];
    assign middle = padded[2*i+1];
    assign low    = padded[2*i];

    assign single[i]   = middle ^ low;
    assign double[i]   = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[i] = high & ~(middle & low);
  end

endmodule
