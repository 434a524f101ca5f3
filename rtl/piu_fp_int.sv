// Exact conversion of a 14-bit two's complement row sum to binary32.
module piu_fp_int (
  input  logic [13:0] integer_value,
  output logic [31:0] single
);

  // The magnitude of -8192 is 2**13, which still fits in 14 unsigned bits.
  logic [13:0] magnitude;
  logic [3:0] leading_zeros;
  logic [13:0] normalized;

  assign magnitude = integer_value[13] ? 14'(-integer_value) : integer_value;

  piu_fp_lzc #(
    .WIDTH       (14),
    .COUNT_WIDTH (4)
  ) u_lzc (
    .value (magnitude),
    .count (leading_zeros)
  );

  assign normalized = magnitude << leading_zeros;

  always_comb begin
    if (magnitude == 14'd0)
      single = 32'd0;
    else
      single = {integer_value[13], 8'd140 - 8'(leading_zeros), normalized[12:0], 10'd0};
  end

endmodule
