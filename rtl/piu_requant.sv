// Requantization of y to a byte, rounding half up and saturating to [-128, 127].
(* keep_hierarchy *)
module piu_requant
  import piu_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [31:0]          in_y,
  input  logic                 in_special,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [7:0]           out_byte,
  output logic                 out_special,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // CLASSIFY
  logic sign;
  logic [7:0] field;
  logic y_nan;
  logic defined;
  logic saturate;
  logic tiny;

  assign sign = in_y[31];
  assign field = in_y[30:23];
  assign y_nan = field == 8'hFF && in_y[22:0] != 23'd0;
  assign defined = in_special | y_nan;

  // Magnitudes of 256 and more, infinities included, always saturate, and
  // below 1/2 the byte is zero.
  assign saturate = field >= 8'd135;
  assign tiny = field < 8'd126;

  // HALVES AND REMAINDER
  logic [3:0] position;
  logic [8:0] halves;
  logic remainder;
  logic round_up;
  logic [8:0] magnitude;

  // Twice |y| keeps position + 1 bits of the significand above the point.
  assign position = 4'(field - 8'd126);
  assign halves = tiny ? 9'd0 : {1'b1, in_y[22:15]} >> (4'd8 - position);
  assign remainder = |(in_y[22:0] & (23'h7F_FFFF >> position));

  // Half up goes away from zero for a positive y and toward zero for a negative one.
  assign round_up = halves[0] & (~sign | remainder);
  assign magnitude = {1'b0, halves[8:1]} + 9'(round_up);

  // SATURATE
  logic [7:0] value;

  always_comb begin
    if (defined)
      value = 8'd0;
    else if (!sign && (saturate || magnitude > 9'd127))
      value = 8'd127;
    else if (sign && (saturate || magnitude > 9'd128))
      value = 8'h80;
    else if (sign)
      value = 8'(-magnitude);
    else
      value = magnitude[7:0];
  end

  // OUTPUT REGISTER
  logic gated_clk;

  piu_clock_gate u_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(gated_clk));

  always_ff @(posedge gated_clk) begin
    out_byte <= value;
    out_special <= defined;
    out_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

endmodule
