// Miter of piu_fp_round against its mutated copy: high where the packed
// results differ, for any sign, exponent, significand, round and sticky bit.
module miter_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic [23:0]       significand,
  input  logic              round_bit,
  input  logic              sticky,
  output logic              differ
);

  logic [31:0] result, result_mutant;

  piu_fp_round u_design (.sign, .exponent, .significand, .round_bit, .sticky, .result(result));
  piu_fp_round_mutant u_mutant (.sign, .exponent, .significand, .round_bit, .sticky, .result(result_mutant));

  assign differ = result != result_mutant;

endmodule
