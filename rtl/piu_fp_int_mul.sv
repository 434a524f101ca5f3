// Exact product of an FP16 value and a 14-bit integer as binary32, in two stages.
module piu_fp_int_mul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  enable,      // valid before each stage
  input  logic [15:0] half,
  input  logic [13:0] integer_value,
  output logic [31:0] result
);

  // Eleven significand bits times a magnitude of at most 2**13 fit in 24
  // bits, so the product needs no rounding and is always a normal binary32.

  // OPERANDS
  logic [4:0] field;
  logic [10:0] significand;
  logic half_special;
  logic [13:0] magnitude;
  logic [1:0][23:0] tree;

  assign field = half[14:10];
  assign significand = {field != 5'd0, half[9:0]};
  assign half_special = field == 5'h1F;
  assign magnitude = integer_value[13] ? 14'(-integer_value) : integer_value;

  piu_fp_booth #(
    .A_WIDTH (14),
    .B_WIDTH (11),
    .WIDTH   (24)
  ) u_booth (
    .a    (magnitude),
    .b    (significand),
    .rows (tree)
  );

  // STAGE 1: PARTIAL PRODUCTS
  logic clk_1;
  logic [1:0][23:0] tree_1;
  logic sign_1;
  logic [4:0] field_1;
  logic zero_1, nan_1, inf_1;

  piu_clock_gate u_gate_1 (.clk(clk), .enable(enable[0]), .test_enable(scan_en), .gated_clk(clk_1));

  always_ff @(posedge clk_1) begin
    tree_1 <= tree;
    sign_1 <= half[15] ^ integer_value[13];
    field_1 <= field == 5'd0 ? 5'd1 : field;
    zero_1 <= half[14:0] == 15'd0 || integer_value == 14'd0;
    nan_1 <= half_special & (half[9:0] != 10'd0 || integer_value == 14'd0);
    inf_1 <= half_special;
  end

  // STAGE 2: ADD AND NORMALIZE
  logic clk_2;
  logic [23:0] product;
  logic [4:0] leading_zeros;
  logic [23:0] normalized;

  assign product = tree_1[0] + tree_1[1];

  piu_fp_lzc #(
    .WIDTH       (24),
    .COUNT_WIDTH (5)
  ) u_lzc (
    .value (product),
    .count (leading_zeros)
  );

  assign normalized = product << leading_zeros;

  piu_clock_gate u_gate_2 (.clk(clk), .enable(enable[1]), .test_enable(scan_en), .gated_clk(clk_2));

  // The value is the product times 2**(field - 25).
  always_ff @(posedge clk_2) begin
    if (nan_1)
      result <= 32'h7FC0_0000;
    else if (inf_1)
      result <= {sign_1, 8'hFF, 23'd0};
    else if (zero_1)
      result <= {sign_1, 31'd0};
    else
      result <= {sign_1, 8'(field_1) + 8'd125 - 8'(leading_zeros), normalized[22:0]};
  end

endmodule
