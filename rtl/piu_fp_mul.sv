// Binary32 multiplier with flush to zero: an operand register and three stages.
module piu_fp_mul #(
  parameter int B_BITS = 24,       // significand bits of b that may be nonzero
  parameter int TREE_ROWS = 2      // carry-save rows held after the first stage
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  enable,      // valid before each stage
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam int WIDTH = 24 + B_BITS;

  // OPERAND REGISTERS
  // A shared unit selects its operands from several sources, so they are
  // registered ahead of the partial products.
  logic [31:0] a_0, b_0;

  piu_fp_delay #(.WIDTH(64), .STAGES(1)) u_operands (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (enable[0:0]),
    .in_data  ({a, b}),
    .out_data ({a_0, b_0})
  );

  // OPERANDS
  logic a_zero, a_inf, a_nan;
  logic b_zero, b_inf, b_nan;
  logic [23:0] a_significand;
  logic [B_BITS-1:0] b_significand;
  logic [TREE_ROWS-1:0][WIDTH-1:0] tree;

  assign a_zero = a_0[30:23] == 8'h00;
  assign a_inf = a_0[30:23] == 8'hFF && a_0[22:0] == 23'd0;
  assign a_nan = a_0[30:23] == 8'hFF && a_0[22:0] != 23'd0;
  assign b_zero = b_0[30:23] == 8'h00;
  assign b_inf = b_0[30:23] == 8'hFF && b_0[22:0] == 23'd0;
  assign b_nan = b_0[30:23] == 8'hFF && b_0[22:0] != 23'd0;

  assign a_significand = {~a_zero, a_0[22:0]};
  assign b_significand = {~b_zero, b_0[22 -: B_BITS-1]};

  piu_fp_booth #(
    .A_WIDTH  (24),
    .B_WIDTH  (B_BITS),
    .OUT_ROWS (TREE_ROWS)
  ) u_booth (
    .a    (a_significand),
    .b    (b_significand),
    .rows (tree)
  );

  // STAGE 1: PARTIAL PRODUCTS
  logic clk_1;
  logic [TREE_ROWS-1:0][WIDTH-1:0] tree_1;
  logic sign_1;
  logic signed [9:0] exponent_1;
  logic nan_1, inf_1, zero_1;

  piu_clock_gate u_gate_1 (.clk(clk), .enable(enable[1]), .test_enable(scan_en), .gated_clk(clk_1));

  always_ff @(posedge clk_1) begin
    tree_1 <= tree;
    sign_1 <= a_0[31] ^ b_0[31];
    exponent_1 <= $signed({2'b00, a_0[30:23]}) + $signed({2'b00, b_0[30:23]}) - 10'sd127;
    nan_1 <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    inf_1 <= a_inf | b_inf;
    zero_1 <= a_zero | b_zero;
  end

  // STAGE 2: CARRY-PROPAGATE ADD
  logic clk_2;
  logic [1:0][WIDTH-1:0] sum_rows;
  logic [WIDTH-1:0] product_2;
  logic sign_2;
  logic signed [9:0] exponent_2;
  logic nan_2, inf_2, zero_2;

  piu_fp_csa #(
    .ROWS     (TREE_ROWS),
    .OUT_ROWS (2),
    .WIDTH    (WIDTH)
  ) u_merge (
    .rows_in  (tree_1),
    .rows_out (sum_rows)
  );

  piu_clock_gate u_gate_2 (.clk(clk), .enable(enable[2]), .test_enable(scan_en), .gated_clk(clk_2));

  always_ff @(posedge clk_2) begin
    product_2 <= sum_rows[0] + sum_rows[1];
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic clk_3;
  logic high;
  logic [23:0] significand;
  logic round_bit;
  logic low_sticky;
  logic sticky;
  logic [31:0] rounded;

  // The product of two significands lies in [1, 4).
  assign high = product_2[WIDTH-1];
  assign significand = high ? product_2[WIDTH-1 -: 24] : product_2[WIDTH-2 -: 24];
  assign round_bit = high ? product_2[WIDTH-25] : product_2[WIDTH-26];
  assign low_sticky = |product_2[WIDTH-27:0];
  assign sticky = low_sticky | (high & product_2[WIDTH-26]);

  piu_fp_round u_round (
    .sign        (sign_2),
    .exponent    (exponent_2 + $signed({9'd0, high})),
    .significand (significand),
    .round_bit   (round_bit),
    .sticky      (sticky),
    .result      (rounded)
  );

  piu_clock_gate u_gate_3 (.clk(clk), .enable(enable[3]), .test_enable(scan_en), .gated_clk(clk_3));

  always_ff @(posedge clk_3) begin
    if (nan_2)
      result <= 32'h7FC0_0000;
    else if (inf_2)
      result <= {sign_2, 8'hFF, 23'd0};
    else if (zero_2)
      result <= {sign_2, 31'd0};
    else
      result <= rounded;
  end

endmodule
