// Fused y = P*D + C with a single rounding, for a binary32 P and C and an integer D.
module piu_fma
  import piu_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [31:0]          in_p,
  input  logic [31:0]          in_c,
  input  logic signed [21:0]   in_d,
  input  logic                 in_special,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_y,
  output logic                 out_special,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The sum is formed exactly in a 74-bit window. The product P*D (below 2**44
  // units of P's last place) sits at bits 46:3, three guard bits above the
  // bottom. C is placed by its exponent, at bits 71:48 when it is 45 places
  // above the product and lower from there. Bits of C below the window only
  // set a sticky bit, which is exact because C is then below 2**20 units and
  // the product at least 2**23. A C more than 45 places above the product is
  // the result as it stands, because the product is under a quarter of its
  // last place.
  localparam int WINDOW = 74;
  localparam int GUARD = 3;
  localparam int TREE_ROWS = 3;

  // VALID
  logic [FMA_LATENCY:0] valid;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid[FMA_LATENCY:1] <= '0;
    else
      valid[FMA_LATENCY:1] <= valid[FMA_LATENCY-1:0];
  end

  // OPERANDS
  logic p_zero, p_inf, p_nan;
  logic c_zero, c_inf, c_nan;
  logic d_zero, d_negative;
  logic product_sign;
  logic [23:0] p_significand, c_significand;
  logic [TREE_ROWS-1:0][WINDOW-GUARD-1:0] tree;

  assign p_zero = in_p[30:23] == 8'h00;
  assign p_inf = in_p[30:23] == 8'hFF && in_p[22:0] == 23'd0;
  assign p_nan = in_p[30:23] == 8'hFF && in_p[22:0] != 23'd0;
  assign c_zero = in_c[30:23] == 8'h00;
  assign c_inf = in_c[30:23] == 8'hFF && in_c[22:0] == 23'd0;
  assign c_nan = in_c[30:23] == 8'hFF && in_c[22:0] != 23'd0;
  assign d_zero = in_d == 22'sd0;
  assign d_negative = in_d[21];
  assign product_sign = in_p[31] ^ d_negative;
  assign p_significand = {~p_zero, in_p[22:0]};
  assign c_significand = {~c_zero, in_c[22:0]};

  piu_fp_booth #(
    .A_WIDTH  (24),
    .B_WIDTH  (22),
    .B_SIGNED (1'b1),
    .WIDTH    (WINDOW - GUARD),
    .OUT_ROWS (TREE_ROWS)
  ) u_booth (
    .a    (p_significand),
    .b    (in_d),
    .rows (tree)
  );

  // ALIGN C
  logic signed [9:0] distance;      // places C's last bit lies above the product's
  logic signed [10:0] shift;
  logic c_above;
  logic c_below;
  logic [95:0] c_shifted;
  logic [71:0] c_aligned;
  logic c_sticky;

  assign distance = $signed({2'b00, in_c[30:23]}) - $signed({2'b00, in_p[30:23]});
  assign shift = 11'sd45 - 11'(distance);
  assign c_above = shift < 11'sd0;
  assign c_below = shift >= 11'sd72;
  assign c_shifted = {c_significand, 72'd0} >> shift[6:0];
  assign c_aligned = c_below ? 72'd0 : c_shifted[95:24];
  assign c_sticky = c_below ? ~c_zero : |c_shifted[23:0];

  // STAGE 1: PARTIAL PRODUCTS AND ALIGNMENT
  logic clk_1;
  logic [TREE_ROWS-1:0][WINDOW-GUARD-1:0] tree_1;
  logic [71:0] c_aligned_1;
  logic c_sticky_1;
  logic subtract_1;
  logic p_sign_1;
  logic [7:0] p_exponent_1;
  logic [31:0] c_1;
  logic bypass_1;
  logic zero_sign_1;
  logic nan_1, inf_1, inf_sign_1;
  logic special_1;
  logic [TAG_WIDTH-1:0] tag_1;

  piu_clock_gate u_gate_1 (.clk(clk), .enable(valid[0]), .test_enable(scan_en), .gated_clk(clk_1));

  // With a zero product or a dominant C the result is C itself.
  always_ff @(posedge clk_1) begin
    tree_1 <= tree;
    c_aligned_1 <= c_aligned;
    c_sticky_1 <= c_sticky;
    subtract_1 <= in_p[31] ^ in_c[31];
    p_sign_1 <= in_p[31];
    p_exponent_1 <= in_p[30:23];
    c_1 <= in_c;
    bypass_1 <= p_zero | d_zero | c_above;
    zero_sign_1 <= product_sign & in_c[31];
    nan_1 <= p_nan | c_nan | (p_inf & d_zero) | (p_inf & c_inf & (product_sign ^ in_c[31]));
    inf_1 <= p_inf | c_inf;
    inf_sign_1 <= p_inf ? product_sign : in_c[31];
    special_1 <= in_special;
    tag_1 <= in_tag;
  end

  // STAGE 2: ADD C AND PROPAGATE CARRIES
  logic clk_2;
  logic [TREE_ROWS:0][WINDOW-1:0] merge_in;
  logic [1:0][WINDOW-1:0] merge_out;
  logic [WINDOW-1:0] sum_2;
  logic c_sticky_2;
  logic p_sign_2;
  logic [7:0] p_exponent_2;
  logic [31:0] c_2;
  logic bypass_2;
  logic zero_sign_2;
  logic nan_2, inf_2, inf_sign_2;
  logic special_2;
  logic [TAG_WIDTH-1:0] tag_2;

  // C is subtracted as its complement plus one. When bits of C fell below
  // the window the plus one is left out, and the sticky bit stands for the
  // positive remainder that this leaves.
  always_comb begin
    for (int row = 0; row < TREE_ROWS; row++)
      merge_in[row] = {tree_1[row], GUARD'(0)};
    merge_in[0][0] = subtract_1 & ~c_sticky_1;
    merge_in[TREE_ROWS] = subtract_1 ? ~{2'b00, c_aligned_1} : {2'b00, c_aligned_1};
  end

  piu_fp_csa #(
    .ROWS     (TREE_ROWS + 1),
    .OUT_ROWS (2),
    .WIDTH    (WINDOW)
  ) u_merge (
    .rows_in  (merge_in),
    .rows_out (merge_out)
  );

  piu_clock_gate u_gate_2 (.clk(clk), .enable(valid[1]), .test_enable(scan_en), .gated_clk(clk_2));

  always_ff @(posedge clk_2) begin
    sum_2 <= merge_out[0] + merge_out[1];
    c_sticky_2 <= c_sticky_1;
    p_sign_2 <= p_sign_1;
    p_exponent_2 <= p_exponent_1;
    c_2 <= c_1;
    bypass_2 <= bypass_1;
    zero_sign_2 <= zero_sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
    special_2 <= special_1;
    tag_2 <= tag_1;
  end

  // STAGE 3: MAGNITUDE AND LEADING ZEROS
  logic clk_3;
  logic negative;
  logic increment;
  logic [WINDOW-2:0] magnitude;
  logic [6:0] leading_zeros;
  logic [WINDOW-2:0] magnitude_3;
  logic [6:0] leading_zeros_3;
  logic sticky_3;
  logic sign_3;
  logic [7:0] p_exponent_3;
  logic [31:0] c_3;
  logic bypass_3;
  logic zero_sign_3;
  logic nan_3, inf_3, inf_sign_3;
  logic special_3;
  logic [TAG_WIDTH-1:0] tag_3;

  // A negative sum with a sticky remainder is one unit short of its
  // magnitude, which the complement alone gives.
  assign negative = sum_2[WINDOW-1];
  assign increment = negative & ~c_sticky_2;
  assign magnitude = (negative ? ~sum_2[WINDOW-2:0] : sum_2[WINDOW-2:0]) + (WINDOW-1)'(increment);

  piu_fp_lzc #(
    .WIDTH       (WINDOW - 1),
    .COUNT_WIDTH (7)
  ) u_lzc (
    .value (magnitude),
    .count (leading_zeros)
  );

  piu_clock_gate u_gate_3 (.clk(clk), .enable(valid[2]), .test_enable(scan_en), .gated_clk(clk_3));

  always_ff @(posedge clk_3) begin
    magnitude_3 <= magnitude;
    leading_zeros_3 <= leading_zeros;
    sticky_3 <= c_sticky_2;
    sign_3 <= p_sign_2 ^ negative;
    p_exponent_3 <= p_exponent_2;
    c_3 <= c_2;
    bypass_3 <= bypass_2;
    zero_sign_3 <= zero_sign_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    inf_sign_3 <= inf_sign_2;
    special_3 <= special_2;
    tag_3 <= tag_2;
  end

  // STAGE 4: NORMALIZE
  logic clk_4;
  logic [WINDOW-2:0] normalized;
  logic [23:0] significand_4;
  logic round_bit_4;
  logic sticky_4;
  logic exact_zero_4;
  logic sign_4;
  logic signed [9:0] exponent_4;
  logic [31:0] c_4;
  logic bypass_4;
  logic zero_sign_4;
  logic nan_4, inf_4, inf_sign_4;
  logic special_4;
  logic [TAG_WIDTH-1:0] tag_4;

  assign normalized = magnitude_3 << leading_zeros_3;

  piu_clock_gate u_gate_4 (.clk(clk), .enable(valid[3]), .test_enable(scan_en), .gated_clk(clk_4));

  // The leading one at window bit 72 - n has the biased exponent of P plus 46 - n.
  always_ff @(posedge clk_4) begin
    significand_4 <= normalized[WINDOW-2 -: 24];
    round_bit_4 <= normalized[WINDOW-26];
    sticky_4 <= sticky_3 | (|normalized[WINDOW-27:0]);
    exact_zero_4 <= magnitude_3 == '0 && !sticky_3;
    sign_4 <= sign_3;
    exponent_4 <= $signed({2'b00, p_exponent_3}) + 10'sd46 - $signed({3'b000, leading_zeros_3});
    c_4 <= c_3;
    bypass_4 <= bypass_3;
    zero_sign_4 <= zero_sign_3;
    nan_4 <= nan_3;
    inf_4 <= inf_3;
    inf_sign_4 <= inf_sign_3;
    special_4 <= special_3;
    tag_4 <= tag_3;
  end

  // STAGE 5: ROUND AND PACK
  logic clk_5;
  logic [31:0] rounded;

  piu_fp_round u_round (
    .sign        (sign_4),
    .exponent    (exponent_4),
    .significand (significand_4),
    .round_bit   (round_bit_4),
    .sticky      (sticky_4),
    .result      (rounded)
  );

  piu_clock_gate u_gate_5 (.clk(clk), .enable(valid[4]), .test_enable(scan_en), .gated_clk(clk_5));

  always_ff @(posedge clk_5) begin
    if (nan_4)
      out_y <= 32'h7FC0_0000;
    else if (inf_4)
      out_y <= {inf_sign_4, 8'hFF, 23'd0};
    else if (bypass_4 && c_4[30:23] == 8'h00)
      out_y <= {zero_sign_4, 31'd0};
    else if (bypass_4)
      out_y <= c_4;
    else if (exact_zero_4)
      out_y <= 32'd0;
    else
      out_y <= rounded;
    out_special <= special_4;
    out_tag <= tag_4;
  end

  assign out_valid = valid[FMA_LATENCY];

endmodule
