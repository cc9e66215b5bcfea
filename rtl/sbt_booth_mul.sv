// Radix-4 Booth partial products of a signed multiplicand reduced to a carry-save pair.
module sbt_booth_mul #(
  parameter int MULTIPLICAND_W = 24,
  parameter int PRODUCT_W      = 32
) (
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  input  logic [7:0]                negative,
  input  logic [7:0]                single,
  input  logic [7:0]                double,
  output logic [PRODUCT_W-1:0]      product_sum,
  output logic [PRODUCT_W-1:0]      product_carry
);

  localparam int PARTIAL_W = MULTIPLICAND_W + 1;

  logic [PARTIAL_W-1:0] once;
  logic [PARTIAL_W-1:0] twice;
  logic [PRODUCT_W-1:0] rows [9];

  assign once  = {multiplicand[MULTIPLICAND_W-1], multiplicand};
  assign twice = {multiplicand, 1'b0};

  // PARTIAL PRODUCTS
  // Each row is sign extended to the product width and truncated there. The
  // +1 that completes a negated row sits in a free bit of the next row, and
  // the last one in a row of its own.
  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [PARTIAL_W-1:0] magnitude;
    logic [PARTIAL_W-1:0] partial;
    logic [PRODUCT_W-1:0] extended;
    logic [PRODUCT_W-1:0] completion;

    assign magnitude = ({PARTIAL_W{single[i]}} & once) | ({PARTIAL_W{double[i]}} & twice);
    assign partial   = magnitude ^ {PARTIAL_W{negative[i]}};
    assign extended  = {{(PRODUCT_W-PARTIAL_W){partial[PARTIAL_W-1]}}, partial};

    if (i == 0) begin : g_first
      assign completion = '0;
    end else begin : g_next
      assign completion = PRODUCT_W'(negative[i-1]) << (2 * i - 2);
    end

    assign rows[i] = (extended << (2 * i)) | completion;
  end

  assign rows[8] = PRODUCT_W'(negative[7]) << 14;

  // REDUCTION TREE
  logic [PRODUCT_W-1:0] level1_sum [3];
  logic [PRODUCT_W-1:0] level1_carry [3];
  logic [PRODUCT_W-1:0] level2_sum [2];
  logic [PRODUCT_W-1:0] level2_carry [2];
  logic [PRODUCT_W-1:0] level3_sum;
  logic [PRODUCT_W-1:0] level3_carry;

  for (genvar i = 0; i < 3; i++) begin : g_level1
    sbt_carry_save_adder #(.WIDTH(PRODUCT_W)) u_csa (
      .a     (rows[3*i]),
      .b     (rows[3*i+1]),
      .c     (rows[3*i+2]),
      .sum   (level1_sum[i]),
      .carry (level1_carry[i])
    );
  end

  sbt_carry_save_adder #(.WIDTH(PRODUCT_W)) u_level2_low (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  sbt_carry_save_adder #(.WIDTH(PRODUCT_W)) u_level2_high (
    .a     (level1_carry[1]),
    .b     (level1_sum[2]),
    .c     (level1_carry[2]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  sbt_carry_save_adder #(.WIDTH(PRODUCT_W)) u_level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  sbt_carry_save_adder #(.WIDTH(PRODUCT_W)) u_level4 (
    .a     (level3_sum),
    .b     (level3_carry),
    .c     (level2_carry[1]),
    .sum   (product_sum),
    .carry (product_carry)
  );

endmodule
