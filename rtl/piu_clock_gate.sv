// Clock gate for a register bank, with the scan enable as test enable.
module piu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,        // scan_en
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
