// Correction terms P and C of a pair from both rows' scales, biases and row sums.
module piu_correct
  import piu_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [31:0]          in_os,
  input  logic [15:0]          in_sa,
  input  logic [15:0]          in_ba,
  input  logic [15:0]          in_sb,
  input  logic [15:0]          in_bb,
  input  logic [13:0]          in_ra,
  input  logic [13:0]          in_rb,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_p,
  output logic [31:0]          out_c,
  output logic                 out_special,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Signal suffixes give the register stage that holds a value, counted from
  // the input. The steps occupy these stages:
  //   conversions    1          t, v     1..2
  //   Ka, Ma         2..4       u        3..5
  //   P, w2          5..7       La       6..8
  //   w1             9..11      C       12..14

  // VALID
  logic [CORRECT_LATENCY:0] valid;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid[CORRECT_LATENCY:1] <= '0;
    else
      valid[CORRECT_LATENCY:1] <= valid[CORRECT_LATENCY-1:0];
  end

  // CONVERSIONS
  logic [31:0] sa_single, ba_single, sb_single, bb_single;
  logic sa_special, ba_special, sb_special, bb_special;
  logic os_special;
  logic [31:0] os_read;

  piu_fp_half u_sa (.half(in_sa), .single(sa_single), .special(sa_special));
  piu_fp_half u_ba (.half(in_ba), .single(ba_single), .special(ba_special));
  piu_fp_half u_sb (.half(in_sb), .single(sb_single), .special(sb_special));
  piu_fp_half u_bb (.half(in_bb), .single(bb_single), .special(bb_special));

  // A subnormal SCALE reads as zero of its sign.
  assign os_special = in_os[30:23] == 8'hFF;
  assign os_read = in_os[30:23] == 8'h00 ? {in_os[31], 31'd0} : in_os;

  // STAGE 1: CONVERTED INPUTS
  logic clk_1;
  logic [31:0] os_1;
  logic [31:0] sa_1, ba_1, ba64_1, sb_1, bb_1;
  logic special_1;
  logic [TAG_WIDTH-1:0] tag_1;

  piu_clock_gate u_gate_1 (.clk(clk), .enable(valid[0]), .test_enable(scan_en), .gated_clk(clk_1));

  // Raising the exponent by 6 cannot overflow, because an FP16 value is below 2**16.
  always_ff @(posedge clk_1) begin
    os_1 <= os_read;
    sa_1 <= sa_single;
    ba_1 <= ba_single;
    ba64_1 <= (ba_single[30:23] == 8'h00 || ba_special) ? ba_single : ba_single + {1'b0, 8'd6, 23'd0};
    sb_1 <= sb_single;
    bb_1 <= bb_single;
    special_1 <= os_special | sa_special | ba_special | sb_special | bb_special;
    tag_1 <= in_tag;
  end

  // ANCHOR TERMS
  logic [31:0] t_2;
  logic [31:0] ka_4, ma_4;
  logic [31:0] ba64_2;
  logic [31:0] u_5;
  logic [31:0] os_5;
  logic [31:0] la_8;

  piu_fp_int_mul u_t (
    .clk           (clk),
    .scan_en       (scan_en),
    .enable        (valid[1:0]),
    .half          (in_sa),
    .integer_value (in_ra),
    .result        (t_2)
  );

  piu_fp_mul #(.B_BITS(11)) u_ka (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[3:1]),
    .a       (os_1),
    .b       (sa_1),
    .result  (ka_4)
  );

  piu_fp_mul #(.B_BITS(11)) u_ma (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[3:1]),
    .a       (os_1),
    .b       (ba_1),
    .result  (ma_4)
  );

  piu_fp_delay #(.WIDTH(32), .STAGES(1)) u_ba64_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[1:1]),
    .in_data  (ba64_1),
    .out_data (ba64_2)
  );

  piu_fp_add u_u (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[4:2]),
    .a       (t_2),
    .b       (ba64_2),
    .result  (u_5)
  );

  piu_fp_delay #(.WIDTH(32), .STAGES(4)) u_os_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[4:1]),
    .in_data  (os_1),
    .out_data (os_5)
  );

  piu_fp_mul u_la (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[7:5]),
    .a       (os_5),
    .b       (u_5),
    .result  (la_8)
  );

  // PAIR TERMS
  logic [31:0] v_2, v_4;
  logic [31:0] sb_4;
  logic [31:0] p_7, w2_7;
  logic [31:0] bb_8;
  logic [31:0] w1_11, w2_11;

  piu_fp_int_mul u_v (
    .clk           (clk),
    .scan_en       (scan_en),
    .enable        (valid[1:0]),
    .half          (in_sb),
    .integer_value (in_rb),
    .result        (v_2)
  );

  piu_fp_delay #(.WIDTH(32), .STAGES(2)) u_v_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[3:2]),
    .in_data  (v_2),
    .out_data (v_4)
  );

  piu_fp_delay #(.WIDTH(32), .STAGES(3)) u_sb_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[3:1]),
    .in_data  (sb_1),
    .out_data (sb_4)
  );

  piu_fp_mul #(.B_BITS(11)) u_p (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[6:4]),
    .a       (ka_4),
    .b       (sb_4),
    .result  (p_7)
  );

  piu_fp_mul u_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[6:4]),
    .a       (ma_4),
    .b       (v_4),
    .result  (w2_7)
  );

  piu_fp_delay #(.WIDTH(32), .STAGES(7)) u_bb_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[7:1]),
    .in_data  (bb_1),
    .out_data (bb_8)
  );

  piu_fp_mul #(.B_BITS(11)) u_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[10:8]),
    .a       (la_8),
    .b       (bb_8),
    .result  (w1_11)
  );

  piu_fp_delay #(.WIDTH(32), .STAGES(4)) u_w2_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[10:7]),
    .in_data  (w2_7),
    .out_data (w2_11)
  );

  piu_fp_add u_c (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[13:11]),
    .a       (w1_11),
    .b       (w2_11),
    .result  (out_c)
  );

  // P, SPECIAL FLAG AND TAG TO THE OUTPUT
  logic [TAG_WIDTH:0] side_7;

  piu_fp_delay #(.WIDTH(TAG_WIDTH + 1), .STAGES(6)) u_side_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[6:1]),
    .in_data  ({special_1, tag_1}),
    .out_data (side_7)
  );

  piu_fp_delay #(.WIDTH(TAG_WIDTH + 33), .STAGES(7)) u_out_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (valid[13:7]),
    .in_data  ({p_7, side_7}),
    .out_data ({out_p, out_special, out_tag})
  );

  assign out_valid = valid[CORRECT_LATENCY];

endmodule
