// Round to nearest even and pack to binary32, with overflow to infinity and flush to zero.
module piu_fp_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,      // biased, of the significand as given
  input  logic [23:0]       significand,   // leading one at bit 23
  input  logic              round_bit,
  input  logic              sticky,
  output logic [31:0]       result
);

  logic increment;
  logic carry;
  logic [22:0] incremented;
  logic [22:0] fraction;
  logic overflow;
  logic underflow;

  assign increment = round_bit & (sticky | significand[0]);
  assign carry = increment & (&significand);
  assign incremented = significand[22:0] + 23'd1;
  assign fraction = increment ? incremented : significand[22:0];

  // The range is checked after rounding, as the arithmetic note requires. The
  // checks use the exponent before rounding and the carry, so that they do
  // not wait for the incrementer.
  assign overflow = exponent >= 10'sd255 || (exponent == 10'sd254 && carry);
  assign underflow = exponent < 10'sd0 || (exponent == 10'sd0 && !carry);

  always_comb begin
    if (overflow)
      result = {sign, 8'hFF, 23'd0};
    else if (underflow)
      result = {sign, 31'd0};
    else
      result = {sign, exponent[7:0] + {7'd0, carry}, fraction};
  end

endmodule
