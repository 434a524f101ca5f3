// Binary32 adder with flush to zero: an operand register and three stages.
module piu_fp_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  enable,      // valid before each stage
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // OPERAND REGISTERS
  // A shared unit selects its operands from several sources, so they are
  // registered ahead of the comparison.
  logic [31:0] a_0, b_0;

  piu_fp_delay #(.WIDTH(64), .STAGES(1)) u_operands (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (enable[0:0]),
    .in_data  ({a, b}),
    .out_data ({a_0, b_0})
  );

  // OPERANDS
  logic a_inf, a_nan;
  logic b_inf, b_nan;
  logic [7:0] a_over_b, b_over_a;
  logic a_larger;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [23:0] larger_significand, smaller_significand;
  logic [7:0] difference;
  logic [23:0] shifted_out;
  logic [26:0] aligned;
  logic aligned_sticky;

  assign a_inf = a_0[30:23] == 8'hFF && a_0[22:0] == 23'd0;
  assign a_nan = a_0[30:23] == 8'hFF && a_0[22:0] != 23'd0;
  assign b_inf = b_0[30:23] == 8'hFF && b_0[22:0] == 23'd0;
  assign b_nan = b_0[30:23] == 8'hFF && b_0[22:0] != 23'd0;

  // Order by magnitude. Both exponent differences are formed while the
  // comparison settles.
  assign a_larger = a_0[30:0] >= b_0[30:0];
  assign larger = a_larger ? a_0 : b_0;
  assign smaller = a_larger ? b_0[30:0] : a_0[30:0];
  assign a_over_b = a_0[30:23] - b_0[30:23];
  assign b_over_a = b_0[30:23] - a_0[30:23];
  assign difference = a_larger ? a_over_b : b_over_a;

  // A zero exponent reads as zero, whatever the fraction holds.
  assign larger_significand = larger[30:23] == 8'h00 ? 24'd0 : {1'b1, larger[22:0]};
  assign smaller_significand = smaller[30:23] == 8'h00 ? 24'd0 : {1'b1, smaller[22:0]};

  // Align the smaller significand with guard, round and sticky bits. Bit k
  // of it falls below the sticky position when the difference exceeds k + 3.
  for (genvar k = 0; k < 24; k++) begin : sticky_bit
    assign shifted_out[k] = smaller_significand[k] & (difference > 8'(k + 3));
  end

  assign aligned = difference > 8'd26 ? 27'd0 : {smaller_significand, 3'd0} >> difference[4:0];
  assign aligned_sticky = |shifted_out;

  // STAGE 1: COMPARE AND ALIGN
  logic clk_1;
  logic [27:0] larger_1;
  logic [27:0] aligned_1;
  logic subtract_1;
  logic sign_1;
  logic [7:0] exponent_1;
  logic zero_sign_1;
  logic nan_1, inf_1, inf_sign_1;

  piu_clock_gate u_gate_1 (.clk(clk), .enable(enable[1]), .test_enable(scan_en), .gated_clk(clk_1));

  // A subtrahend is held complemented, and the one to add goes in with the sum.
  always_ff @(posedge clk_1) begin
    larger_1 <= {1'b0, larger_significand, 3'd0};
    aligned_1 <= {1'b0, aligned[26:1], aligned[0] | aligned_sticky} ^ {28{a_0[31] ^ b_0[31]}};
    subtract_1 <= a_0[31] ^ b_0[31];
    sign_1 <= larger[31];
    exponent_1 <= larger[30:23];
    zero_sign_1 <= a_0[31] & b_0[31];
    nan_1 <= a_nan | b_nan | (a_inf & b_inf & (a_0[31] ^ b_0[31]));
    inf_1 <= a_inf | b_inf;
    inf_sign_1 <= a_inf ? a_0[31] : b_0[31];
  end

  // STAGE 2: ADD AND COUNT LEADING ZEROS
  logic clk_2;
  logic [28:0] carry_in_sum;
  logic [27:0] sum;
  logic [4:0] leading_zeros;
  logic [27:0] sum_2;
  logic [4:0] leading_zeros_2;
  logic sign_2;
  logic [7:0] exponent_2;
  logic zero_sign_2;
  logic nan_2, inf_2, inf_sign_2;

  // The larger magnitude comes first, so the difference is never negative.
  // The low bit of each operand carries the one of the complement in.
  assign carry_in_sum = {larger_1, 1'b1} + {aligned_1, subtract_1};
  assign sum = carry_in_sum[28:1];

  piu_fp_lzc #(
    .WIDTH       (28),
    .COUNT_WIDTH (5)
  ) u_lzc (
    .value (sum),
    .count (leading_zeros)
  );

  piu_clock_gate u_gate_2 (.clk(clk), .enable(enable[2]), .test_enable(scan_en), .gated_clk(clk_2));

  always_ff @(posedge clk_2) begin
    sum_2 <= sum;
    leading_zeros_2 <= leading_zeros;
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    zero_sign_2 <= zero_sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic clk_3;
  logic [27:0] normalized;
  logic [31:0] rounded;

  assign normalized = sum_2 << leading_zeros_2;

  piu_fp_round u_round (
    .sign        (sign_2),
    .exponent    ($signed({2'b00, exponent_2}) + 10'sd1 - $signed({5'd0, leading_zeros_2})),
    .significand (normalized[27:4]),
    .round_bit   (normalized[3]),
    .sticky      (|normalized[2:0]),
    .result      (rounded)
  );

  piu_clock_gate u_gate_3 (.clk(clk), .enable(enable[3]), .test_enable(scan_en), .gated_clk(clk_3));

  // An exact zero sum is +0 unless both operands are -0.
  always_ff @(posedge clk_3) begin
    if (nan_2)
      result <= 32'h7FC0_0000;
    else if (inf_2)
      result <= {inf_sign_2, 8'hFF, 23'd0};
    else if (sum_2 == 28'd0)
      result <= {zero_sign_2, 31'd0};
    else
      result <= rounded;
  end

endmodule
