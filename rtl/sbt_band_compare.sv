// Compares the deviation spread - fair with plus and minus one unsigned band.
module sbt_band_compare #(
  parameter int SUM_W  = 32,
  parameter int BAND_W = 28
) (
  input  logic [SUM_W-1:0]  spread,
  input  logic [SUM_W-1:0]  fair,
  input  logic [BAND_W-1:0] band,
  input  logic              wrap_high,  // spread - fair is 2^32 above the deviation
  input  logic              wrap_low,   // spread - fair is 2^32 below the deviation
  output logic              below,      // deviation < -band
  output logic              above       // deviation > band
);

  // The deviation is spread - fair wrapped to 32 bits. Each compare adds the
  // three operands without wrapping and corrects the two top bits by the
  // wrap, so it runs beside the deviation subtract instead of after it.
  localparam int WIDE_W = SUM_W + 2;

  logic [WIDE_W-1:0] spread_wide;
  logic [WIDE_W-1:0] fair_wide;
  logic [WIDE_W-1:0] band_wide;
  logic [WIDE_W-1:0] low_sum;
  logic [WIDE_W-1:0] low_carry;
  logic [WIDE_W-1:0] low_total;
  logic [WIDE_W-1:0] high_sum;
  logic [WIDE_W-1:0] high_carry;
  logic [WIDE_W-1:0] high_total;
  logic [1:0]        low_top;
  logic [1:0]        high_top;

  assign spread_wide = {2'b00, spread};
  assign fair_wide   = {2'b00, fair};
  assign band_wide   = {{(WIDE_W-BAND_W){1'b0}}, band};

  // deviation + band
  sbt_carry_save_adder #(.WIDTH(WIDE_W)) u_low_csa (
    .a     (spread_wide),
    .b     (~fair_wide),
    .c     (band_wide),
    .sum   (low_sum),
    .carry (low_carry)
  );

  sbt_prefix_adder #(.WIDTH(WIDE_W)) u_low_adder (
    .a        (low_sum),
    .b        (low_carry),
    .carry_in (1'b1),
    .sum      (low_total)
  );

  // band - deviation
  sbt_carry_save_adder #(.WIDTH(WIDE_W)) u_high_csa (
    .a     (band_wide),
    .b     (~spread_wide),
    .c     (fair_wide),
    .sum   (high_sum),
    .carry (high_carry)
  );

  sbt_prefix_adder #(.WIDTH(WIDE_W)) u_high_adder (
    .a        (high_sum),
    .b        (high_carry),
    .carry_in (1'b1),
    .sum      (high_total)
  );

  // wrap correction
  assign low_top  = low_total[WIDE_W-1:SUM_W] - {1'b0, wrap_high} + {1'b0, wrap_low};
  assign high_top = high_total[WIDE_W-1:SUM_W] + {1'b0, wrap_high} - {1'b0, wrap_low};
  assign below    = low_top[1];
  assign above    = high_top[1];

endmodule
