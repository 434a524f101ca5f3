// Row sum: the 64 elements of a row, summed over the row's beats.
module piu_rowsum (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               beat_valid,
  input  logic [255:0]       beat_data,
  input  logic               beat_int4,        // 64 int4 elements, else 32 int8
  input  logic               beat_second,      // second beat of an int8 row
  output logic signed [13:0] row_sum           // three cycles after the beat
);

  logic signed [9:0]  byte_sum [8];
  logic signed [9:0]  nibble_sum [8];
  logic signed [9:0]  group_sum [8];
  logic signed [9:0]  group_q [8];
  logic               group_valid_q;
  logic               group_second_q;
  logic signed [11:0] half_q [2];
  logic               half_valid_q;
  logic               half_second_q;
  logic signed [12:0] beat_sum;
  logic signed [13:0] carried;

  // GROUP SUMS
  // Each 32-bit group holds four int8 or eight int4 elements.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      byte_sum[group] = '0;
      nibble_sum[group] = '0;
      for (int lane = 0; lane < 4; lane++)
        byte_sum[group] = byte_sum[group] + 10'(signed'(beat_data[32*group + 8*lane +: 8]));
      for (int lane = 0; lane < 8; lane++)
        nibble_sum[group] = nibble_sum[group] + 10'(signed'(beat_data[32*group + 4*lane +: 4]));
      group_sum[group] = beat_int4 ? nibble_sum[group] : byte_sum[group];
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++)
      group_q[group] <= group_sum[group];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid_q <= 1'b0;
      group_second_q <= 1'b0;
    end
    else begin
      group_valid_q <= beat_valid;
      group_second_q <= beat_second;
    end
  end

  // HALF SUMS
  always_ff @(posedge clk) begin
    half_q[0] <= 12'(group_q[0]) + 12'(group_q[1]) + 12'(group_q[2]) + 12'(group_q[3]);
    half_q[1] <= 12'(group_q[4]) + 12'(group_q[5]) + 12'(group_q[6]) + 12'(group_q[7]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid_q <= 1'b0;
      half_second_q <= 1'b0;
    end
    else begin
      half_valid_q <= group_valid_q;
      half_second_q <= group_second_q;
    end
  end

  // ROW SUM
  // The first beat of an int8 row leaves its sum in row_sum, and the second
  // beat adds to it. No other beat comes between them.
  assign beat_sum = 13'(half_q[0]) + 13'(half_q[1]);
  assign carried = half_second_q ? row_sum : 14'sd0;

  always_ff @(posedge clk) begin
    if (half_valid_q)
      row_sum <= 14'(beat_sum) + carried;
  end

endmodule
