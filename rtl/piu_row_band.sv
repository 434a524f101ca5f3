// North band register stage on the row bus of one partition.
module piu_row_band (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // FROM THE INGRESS
  input  logic         row_we_in,
  input  logic [5:0]   row_addr_in,
  input  logic [255:0] row_data_in,
  input  logic         row_meta_we_in,
  input  logic [4:0]   row_meta_addr_in,
  input  logic [45:0]  row_meta_data_in,
  input  logic         row_meta_int4_in,
  input  logic         row_done_in,
  input  logic [5:0]   row_count_in,
  input  logic [31:0]  row_scale_in,
  output logic         row_free_out,

  // TO THE PARTITION
  output logic         row_we,
  output logic [5:0]   row_addr,
  output logic [255:0] row_data,
  output logic         row_meta_we,
  output logic [4:0]   row_meta_addr,
  output logic [45:0]  row_meta_data,
  output logic         row_meta_int4,
  output logic         row_done,
  output logic [5:0]   row_count,
  output logic [31:0]  row_scale,
  input  logic         row_free
);

  logic word_clk;
  logic meta_clk;
  logic done_clk;

  // STROBES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_we <= 1'b0;
      row_meta_we <= 1'b0;
      row_done <= 1'b0;
      row_free_out <= 1'b0;
    end
    else begin
      row_we <= row_we_in;
      row_meta_we <= row_meta_we_in;
      row_done <= row_done_in;
      row_free_out <= row_free;
    end
  end

  // ROW WORD
  piu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (row_we_in),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    row_addr <= row_addr_in;
    row_data <= row_data_in;
  end

  // METADATA
  piu_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (row_meta_we_in),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    row_meta_addr <= row_meta_addr_in;
    row_meta_data <= row_meta_data_in;
    row_meta_int4 <= row_meta_int4_in;
  end

  // SAMPLE CLOSE
  piu_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (row_done_in),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    row_count <= row_count_in;
    row_scale <= row_scale_in;
  end

endmodule
