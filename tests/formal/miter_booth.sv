// Miter of piu_fp_booth against its mutated copy, with the parameters of
// multiplier Y in the correction unit (piu_fp_mul's defaults): high where
// the sums of the two carry-save rows differ modulo 2**48. piu_fp_mul
// registers the rows and uses only their sum, so this compares the product
// in functional operation; the registered rows themselves may differ, and
// scan shifts them out (the miter does not compare them).
module miter_booth (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic        differ
);

  logic [1:0][47:0] rows, rows_mutant;

  piu_fp_booth #(.A_WIDTH(24), .B_WIDTH(24)) u_design (.a(a), .b(b), .rows(rows));
  piu_fp_booth_mutant #(.A_WIDTH(24), .B_WIDTH(24)) u_mutant (.a(a), .b(b), .rows(rows_mutant));

  assign differ = (rows[0] + rows[1]) != (rows_mutant[0] + rows_mutant[1]);

endmodule
