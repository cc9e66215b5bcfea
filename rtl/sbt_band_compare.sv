// Compares the deviation spread - fair with plus and minus one unsigned band.
module sbt_band_compare #(
  parameter int SUM_W  = 32,
  parameter int BAND_W = 28
) (
  input  logic [SUM_W-1:0]  spread,
  input  logic [SUM_W-1:0]  fair,
  input  logic [BAND_W-1:0] band,
  input  logic              deviation_negative,  // top bit of spread - fair
  output logic              below,               // deviation < -band
  output logic              above                // deviation > band
);

  // Each compare adds three operands modulo 2^SUM_W, beside the deviation
  // subtract. The band is below 2^(SUM_W-1) and never negative, so
  // deviation + band cannot overflow when the deviation is negative and
  // band - deviation cannot when it is not. The top bit of the wrapped sum is
  // then the sign, and the other case is decided by the deviation's sign.
  logic [SUM_W-1:0] band_wide;
  logic [SUM_W-1:0] low_sum;
  logic [SUM_W-1:0] low_carry;
  logic [SUM_W-1:0] low_total;
  logic [SUM_W-1:0] high_sum;
  logic [SUM_W-1:0] high_carry;
  logic [SUM_W-1:0] high_total;

  assign band_wide = {{(SUM_W-BAND_W){1'b0}}, band};

  // deviation + band
  sbt_carry_save_adder #(.WIDTH(SUM_W)) u_low_csa (
    .a     (spread),
    .b     (~fair),
    .c     (band_wide),
    .sum   (low_sum),
    .carry (low_carry)
  );

  sbt_prefix_adder #(.WIDTH(SUM_W)) u_low_adder (
    .a        (low_sum),
    .b        (low_carry),
    .carry_in (1'b1),
    .sum      (low_total)
  );

  // band - deviation
  sbt_carry_save_adder #(.WIDTH(SUM_W)) u_high_csa (
    .a     (band_wide),
    .b     (~spread),
    .c     (fair),
    .sum   (high_sum),
    .carry (high_carry)
  );

  sbt_prefix_adder #(.WIDTH(SUM_W)) u_high_adder (
    .a        (high_sum),
    .b        (high_carry),
    .carry_in (1'b1),
    .sum      (high_total)
  );

  // SIGN
  assign below = deviation_negative & low_total[SUM_W-1];
  assign above = ~deviation_negative & high_total[SUM_W-1];

endmodule
