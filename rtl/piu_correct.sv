// Correction terms P and C of a pair, from anchor-term sets and a shared pool of floating-point units.
module piu_correct
  import piu_pkg::*;
#(
  parameter int LANES = piu_pkg::LANES,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [1:0][31:0]     scale,          // SCALE of each row buffer

  input  logic                 anchor_valid,
  input  logic [1:0]           anchor_set,     // {row buffer, anchor index bit 0}
  input  logic [15:0]          anchor_sa,
  input  logic [15:0]          anchor_ba,
  input  logic [13:0]          anchor_ra,

  input  logic                 pair_valid,
  input  logic [1:0]           pair_set,
  input  logic [15:0]          pair_sb,
  input  logic [15:0]          pair_bb,
  input  logic [13:0]          pair_rb,
  input  logic [TAG_WIDTH-1:0] pair_tag,

  output logic                 out_valid,
  output logic [31:0]          out_p,
  output logic [31:0]          out_c,
  output logic                 out_special,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // SCHEDULE
  // Each step selects its operands in a fixed cycle after its pair or anchor
  // input, and its result can be selected UNIT_LATENCY cycles later. The
  // steps of one unit fall in different cycles modulo PAIR_INTERVAL, so
  // inputs on one grid never meet on a unit.
  localparam int UNIT_LATENCY = 4;         // operand register and three stages of a unit
  localparam int V_CYCLE = 1;              // X: v = sb*Rb
  localparam int T_CYCLE = 2;              // X: t = sa*Ra
  localparam int W1_CYCLE = 3;             // X: w1 = bb*La
  localparam int KA_CYCLE = 4;             // X: Ka = os*sa
  localparam int MA_CYCLE = 3;             // Y: Ma = os*ba
  localparam int W2_CYCLE = 5;             // Y: w2 = Ma*v
  localparam int P_CYCLE = 8;              // Y: P = Ka*sb
  localparam int LA_CYCLE = 10;            // Y: La = os*u
  localparam int U_CYCLE = 6;              // adder: u = t + 64*ba
  localparam int C_CYCLE = 9;              // adder: C = w1 + w2
  localparam int HOLD = PAIR_INTERVAL;     // cycles an input bank holds its values
  localparam int PAIR_LAST = C_CYCLE + UNIT_LATENCY;
  localparam int ANCHOR_LAST = LA_CYCLE + UNIT_LATENCY;

  if (LANES != 16) begin : lanes_check
    $error("piu_correct: only the 16-lane schedule is built");
  end
  if (PAIR_LAST != CORRECT_LATENCY || W2_CYCLE != V_CYCLE + UNIT_LATENCY || U_CYCLE != T_CYCLE + UNIT_LATENCY
      || C_CYCLE != W2_CYCLE + UNIT_LATENCY || LA_CYCLE != U_CYCLE + UNIT_LATENCY
      || ANCHOR_LEAD < ANCHOR_LAST + 1 - W1_CYCLE) begin : schedule_check
    $error("piu_correct: the schedule does not match its latencies");
  end

  // VALID PIPELINES
  logic [ANCHOR_LAST:0] pair_stage;        // bit k: a pair input k cycles ago
  logic [ANCHOR_LAST:0] anchor_stage;

  assign pair_stage[0] = pair_valid;
  assign anchor_stage[0] = anchor_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_stage[ANCHOR_LAST:1] <= '0;
      anchor_stage[ANCHOR_LAST:1] <= '0;
    end else begin
      pair_stage[ANCHOR_LAST:1] <= pair_stage[ANCHOR_LAST-1:0];
      anchor_stage[ANCHOR_LAST:1] <= anchor_stage[ANCHOR_LAST-1:0];
    end
  end

  // PAIR INPUT BANKS
  // Bank 1 holds the inputs for cycles 1 to 4 after the pair input, bank 2
  // for cycles 5 to 8, and so on, so every value is carried only as long as
  // a step still needs it and only as wide as it came in.
  logic [15:0] sb_1, bb_1, sb_2;
  logic [13:0] rb_1;
  logic [1:0] pair_set_1, pair_set_2;
  logic [TAG_WIDTH-1:0] tag_1, tag_2, tag_3, tag_4;
  logic special_2, special_3, special_4;
  logic sb_special, bb_special;
  logic [TERM_SETS-1:0] set_special;
  logic pair_clk_1, pair_clk_2, pair_clk_3, pair_clk_4;

  assign sb_special = sb_1[14:10] == 5'h1F;
  assign bb_special = bb_1[14:10] == 5'h1F;

  piu_clock_gate u_pair_gate_1 (.clk(clk), .enable(pair_stage[0]), .test_enable(scan_en), .gated_clk(pair_clk_1));
  piu_clock_gate u_pair_gate_2 (.clk(clk), .enable(pair_stage[HOLD]), .test_enable(scan_en), .gated_clk(pair_clk_2));
  piu_clock_gate u_pair_gate_3 (.clk(clk), .enable(pair_stage[2*HOLD]), .test_enable(scan_en), .gated_clk(pair_clk_3));
  piu_clock_gate u_pair_gate_4 (.clk(clk), .enable(pair_stage[3*HOLD]), .test_enable(scan_en), .gated_clk(pair_clk_4));

  always_ff @(posedge pair_clk_1) begin
    sb_1 <= pair_sb;
    bb_1 <= pair_bb;
    rb_1 <= pair_rb;
    pair_set_1 <= pair_set;
    tag_1 <= pair_tag;
  end

  always_ff @(posedge pair_clk_2) begin
    sb_2 <= sb_1;
    pair_set_2 <= pair_set_1;
    special_2 <= sb_special | bb_special | set_special[pair_set_1];
    tag_2 <= tag_1;
  end

  always_ff @(posedge pair_clk_3) begin
    special_3 <= special_2;
    tag_3 <= tag_2;
  end

  always_ff @(posedge pair_clk_4) begin
    special_4 <= special_3;
    tag_4 <= tag_3;
  end

  // ANCHOR INPUT BANKS
  logic [15:0] sa_1, ba_1, ba_2;
  logic [13:0] ra_1;
  logic [1:0] anchor_set_1, anchor_set_2, anchor_set_3, anchor_set_4;
  logic anchor_special_2, anchor_special_3, anchor_special_4;
  logic [31:0] os_1, os_3;
  logic os_special;
  logic anchor_clk_1, anchor_clk_2, anchor_clk_3, anchor_clk_4;

  // A subnormal SCALE reads as zero of its sign.
  function automatic logic [31:0] scale_read(logic [31:0] value);
    return value[30:23] == 8'h00 ? {value[31], 31'd0} : value;
  endfunction

  assign os_1 = scale_read(scale[anchor_set_1[1]]);
  assign os_3 = scale_read(scale[anchor_set_3[1]]);
  assign os_special = os_1[30:23] == 8'hFF;

  piu_clock_gate u_anchor_gate_1 (.clk(clk), .enable(anchor_stage[0]), .test_enable(scan_en), .gated_clk(anchor_clk_1));
  piu_clock_gate u_anchor_gate_2 (.clk(clk), .enable(anchor_stage[HOLD]), .test_enable(scan_en), .gated_clk(anchor_clk_2));
  piu_clock_gate u_anchor_gate_3 (.clk(clk), .enable(anchor_stage[2*HOLD]), .test_enable(scan_en), .gated_clk(anchor_clk_3));
  piu_clock_gate u_anchor_gate_4 (.clk(clk), .enable(anchor_stage[3*HOLD]), .test_enable(scan_en), .gated_clk(anchor_clk_4));

  always_ff @(posedge anchor_clk_1) begin
    sa_1 <= anchor_sa;
    ba_1 <= anchor_ba;
    ra_1 <= anchor_ra;
    anchor_set_1 <= anchor_set;
  end

  always_ff @(posedge anchor_clk_2) begin
    ba_2 <= ba_1;
    anchor_set_2 <= anchor_set_1;
    anchor_special_2 <= os_special | (sa_1[14:10] == 5'h1F) | (ba_1[14:10] == 5'h1F);
  end

  always_ff @(posedge anchor_clk_3) begin
    anchor_set_3 <= anchor_set_2;
    anchor_special_3 <= anchor_special_2;
  end

  always_ff @(posedge anchor_clk_4) begin
    anchor_set_4 <= anchor_set_3;
    anchor_special_4 <= anchor_special_3;
  end

  // ANCHOR-TERM SETS
  logic [TERM_SETS-1:0][31:0] set_ka, set_ma, set_la;
  logic [31:0] x_result, y_result, add_result;

  for (genvar s = 0; s < TERM_SETS; s++) begin : term_set
    logic ma_write, ka_write, la_write;
    logic ma_clk, ka_clk, la_clk;
    logic [31:0] ka, ma, la;
    logic special;

    assign ma_write = anchor_stage[MA_CYCLE + UNIT_LATENCY] && anchor_set_2 == 2'(s);
    assign ka_write = anchor_stage[KA_CYCLE + UNIT_LATENCY] && anchor_set_2 == 2'(s);
    assign la_write = anchor_stage[LA_CYCLE + UNIT_LATENCY] && anchor_set_4 == 2'(s);

    piu_clock_gate u_ma_gate (.clk(clk), .enable(ma_write), .test_enable(scan_en), .gated_clk(ma_clk));
    piu_clock_gate u_ka_gate (.clk(clk), .enable(ka_write), .test_enable(scan_en), .gated_clk(ka_clk));
    piu_clock_gate u_la_gate (.clk(clk), .enable(la_write), .test_enable(scan_en), .gated_clk(la_clk));

    always_ff @(posedge ma_clk) begin
      ma <= y_result;
    end

    always_ff @(posedge ka_clk) begin
      ka <= x_result;
    end

    // The special bit goes in with La, the last term, so that a pair of the
    // old anchor in flight still reads the old bit.
    always_ff @(posedge la_clk) begin
      la <= y_result;
      special <= anchor_special_4;
    end

    assign set_ka[s] = ka;
    assign set_ma[s] = ma;
    assign set_la[s] = la;
    assign set_special[s] = special;
  end

  // OPERAND CONVERSIONS
  logic [15:0] x_half_a, x_half_b, y_half_b;
  logic [13:0] x_integer_b;
  logic [31:0] x_single_a, x_single_b, x_integer_single, y_single_b;
  logic [31:0] ba_single;
  logic [31:0] ba64;
  logic ba_special;

  assign x_half_a = pair_stage[V_CYCLE] ? sb_1 : sa_1;
  assign x_half_b = pair_stage[W1_CYCLE] ? bb_1 : sa_1;
  assign x_integer_b = pair_stage[V_CYCLE] ? rb_1 : ra_1;
  assign y_half_b = pair_stage[P_CYCLE] ? sb_2 : ba_1;

  piu_fp_half u_x_half_a (.half(x_half_a), .single(x_single_a), .special());
  piu_fp_half u_x_half_b (.half(x_half_b), .single(x_single_b), .special());
  piu_fp_int u_x_integer_b (.integer_value(x_integer_b), .single(x_integer_single));
  piu_fp_half u_y_half_b (.half(y_half_b), .single(y_single_b), .special());
  piu_fp_half u_ba_half (.half(ba_2), .single(ba_single), .special(ba_special));

  // Raising the exponent by 6 cannot overflow, because an FP16 value is below 2**16.
  assign ba64 = (ba_single[30:23] == 8'h00 || ba_special) ? ba_single : ba_single + {1'b0, 8'd6, 23'd0};

  // MULTIPLIER X (24 x 14 bits)
  logic [3:0] x_enable;
  logic [31:0] x_a, x_b;

  for (genvar k = 0; k < 4; k++) begin : x_stage
    assign x_enable[k] = pair_stage[V_CYCLE+k] | anchor_stage[T_CYCLE+k] | pair_stage[W1_CYCLE+k] | anchor_stage[KA_CYCLE+k];
  end

  always_comb begin
    if (pair_stage[W1_CYCLE]) begin
      x_a = set_la[pair_set_1];
      x_b = x_single_b;
    end else if (anchor_stage[KA_CYCLE]) begin
      x_a = os_1;
      x_b = x_single_b;
    end else begin
      x_a = x_single_a;
      x_b = x_integer_single;
    end
  end

  piu_fp_mul #(.B_BITS(14)) u_x (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (x_enable),
    .a       (x_a),
    .b       (x_b),
    .result  (x_result)
  );

  // MULTIPLIER Y (24 x 24 bits)
  logic [3:0] y_enable;
  logic [31:0] y_a, y_b;

  for (genvar k = 0; k < 4; k++) begin : y_stage
    assign y_enable[k] = anchor_stage[MA_CYCLE+k] | pair_stage[W2_CYCLE+k] | pair_stage[P_CYCLE+k] | anchor_stage[LA_CYCLE+k];
  end

  always_comb begin
    if (pair_stage[W2_CYCLE]) begin
      y_a = set_ma[pair_set_2];
      y_b = x_result;
    end else if (pair_stage[P_CYCLE]) begin
      y_a = set_ka[pair_set_2];
      y_b = y_single_b;
    end else if (anchor_stage[LA_CYCLE]) begin
      y_a = os_3;
      y_b = add_result;
    end else begin
      y_a = os_1;
      y_b = y_single_b;
    end
  end

  piu_fp_mul u_y (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (y_enable),
    .a       (y_a),
    .b       (y_b),
    .result  (y_result)
  );

  // ADDER
  logic [3:0] add_enable;
  logic [31:0] w1_held;
  logic w1_clk;

  for (genvar k = 0; k < 4; k++) begin : add_stage
    assign add_enable[k] = anchor_stage[U_CYCLE+k] | pair_stage[C_CYCLE+k];
  end

  // w1 leaves X two cycles before C takes it.
  piu_clock_gate u_w1_gate (.clk(clk), .enable(pair_stage[W1_CYCLE + UNIT_LATENCY]), .test_enable(scan_en), .gated_clk(w1_clk));

  always_ff @(posedge w1_clk) begin
    w1_held <= x_result;
  end

  piu_fp_add u_add (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (add_enable),
    .a       (pair_stage[C_CYCLE] ? w1_held : x_result),
    .b       (pair_stage[C_CYCLE] ? y_result : ba64),
    .result  (add_result)
  );

  // OUTPUT
  logic p_clk;

  piu_clock_gate u_p_gate (.clk(clk), .enable(pair_stage[P_CYCLE + UNIT_LATENCY]), .test_enable(scan_en), .gated_clk(p_clk));

  always_ff @(posedge p_clk) begin
    out_p <= y_result;
  end

  assign out_valid = pair_stage[PAIR_LAST];
  assign out_c = add_result;
  assign out_special = special_4;
  assign out_tag = tag_4;

  // POOL AND SET ASSERTIONS
  // The checks start after a reset of 8 cycles, as in the pair sequencer.
  // A pair must find its set written at least ANCHOR_LEAD cycles before it,
  // since a younger anchor has overwritten only some of its terms. The
  // variables below feed only the checks.
  bit reset_seen = 1'b0;
  int reset_low = 0;
  int since_input = -1;
  int set_age [TERM_SETS];
  int scale_busy [2];
  logic [1:0][31:0] scale_last;

  initial
    for (int s = 0; s < TERM_SETS; s++)
      set_age[s] = -1;

  always @(posedge clk) begin
    reset_low <= rst_n ? 0 : reset_low + 1;
    if (!rst_n && reset_low >= 7) begin
      reset_seen <= 1'b1;
    end
    scale_last <= scale;
    if (!rst_n) begin
      since_input <= -1;
      for (int s = 0; s < TERM_SETS; s++)
        set_age[s] <= -1;
      scale_busy[0] <= 0;
      scale_busy[1] <= 0;
    end else begin
      if (reset_seen) begin
        assert (4'(pair_stage[V_CYCLE]) + 4'(anchor_stage[T_CYCLE]) + 4'(pair_stage[W1_CYCLE]) + 4'(anchor_stage[KA_CYCLE]) <= 4'd1)
          else $error("piu_correct: two steps on multiplier X in one cycle");
        assert (4'(anchor_stage[MA_CYCLE]) + 4'(pair_stage[W2_CYCLE]) + 4'(pair_stage[P_CYCLE]) + 4'(anchor_stage[LA_CYCLE]) <= 4'd1)
          else $error("piu_correct: two steps on multiplier Y in one cycle");
        assert (!(anchor_stage[U_CYCLE] && pair_stage[C_CYCLE]))
          else $error("piu_correct: two steps on the adder in one cycle");
        assert (!((pair_valid || anchor_valid) && since_input >= 0 && since_input % PAIR_INTERVAL != 0))
          else $error("piu_correct: an input off the grid of the pool");
        assert (!(pair_valid && (set_age[pair_set] < 0 || set_age[pair_set] < ANCHOR_LEAD)))
          else $error("piu_correct: a pair reads set %0d, written %0d cycles before", pair_set, set_age[pair_set]);
        for (int b = 0; b < 2; b++)
          assert (!(scale_busy[b] > 0 && scale[b] !== scale_last[b]))
            else $error("piu_correct: SCALE of buffer %0d changed while one of its anchors is prepared", b);
      end
      if (pair_valid || anchor_valid)
        since_input <= 1;
      else if (since_input >= 0)
        since_input <= since_input + 1;
      for (int s = 0; s < TERM_SETS; s++)
        if (anchor_valid && anchor_set == 2'(s))
          set_age[s] <= 1;
        else if (set_age[s] >= 0 && set_age[s] < ANCHOR_LEAD)
          set_age[s] <= set_age[s] + 1;
      for (int b = 0; b < 2; b++)
        if (anchor_valid && anchor_set[1] == 1'(b))
          scale_busy[b] <= SCALE_HOLD;
        else if (scale_busy[b] > 0)
          scale_busy[b] <= scale_busy[b] - 1;
    end
  end

endmodule
