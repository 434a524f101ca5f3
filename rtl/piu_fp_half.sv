// Exact conversion of FP16 to binary32, subnormals normalized.
module piu_fp_half (
  input  logic [15:0] half,
  output logic [31:0] single,
  output logic        special      // infinite or NaN
);

  logic [4:0] field;
  logic [9:0] fraction;
  logic [3:0] leading_zeros;
  logic [9:0] normalized;

  assign field = half[14:10];
  assign fraction = half[9:0];
  assign special = field == 5'h1F;

  piu_fp_lzc #(
    .WIDTH       (10),
    .COUNT_WIDTH (4)
  ) u_lzc (
    .value (fraction),
    .count (leading_zeros)
  );

  // Shifting out the leading one leaves the fraction of the normal value.
  assign normalized = fraction << (leading_zeros + 4'd1);

  always_comb begin
    if (special)
      single = {half[15], 8'hFF, fraction, 13'd0};
    else if (field != 5'd0)
      single = {half[15], 8'(field) + 8'd112, fraction, 13'd0};
    else if (fraction != 10'd0)
      single = {half[15], 8'd112 - 8'(leading_zeros), normalized, 13'd0};
    else
      single = {half[15], 31'd0};
  end

endmodule
