// Partition: two row buffers, pair sequencer, dot-product lanes and the pair arithmetic.
module piu_part
  import piu_pkg::*;
#(
  parameter int LANES = piu_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  // ROW WRITE
  input  logic         row_we,
  input  logic [5:0]   row_addr,
  input  logic [255:0] row_data,
  input  logic         row_meta_we,
  input  logic [4:0]   row_meta_addr,
  input  logic [45:0]  row_meta_data,
  input  logic         row_meta_int4,
  input  logic         row_done,
  input  logic [5:0]   row_count,
  input  logic [31:0]  row_scale,
  output logic         row_free,

  // RESULT
  output logic         res_valid,
  output logic [7:0]   res_data,
  output logic         res_last,
  output logic         res_special,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,          // unused, the reset is bypassed at the top
  input  logic [7:0]   scan_in,            // chains are stitched by the flow
  output logic [7:0]   scan_out
);

  localparam int OUTPUT_DELAY = RESULT_OUT - 1 - FMA_START - FMA_LATENCY - REQUANT_LATENCY;

  if (OUTPUT_DELAY < 0) begin : depth_check
    $error("piu_part: the pair arithmetic is longer than RESULT_OUT allows");
  end

  assign scan_out = '0;

  // PORT INPUT REGISTERS
  logic         reset_n;
  logic         row_we_q;
  logic [5:0]   row_addr_q;
  logic [255:0] row_data_q;
  logic         row_meta_we_q;
  logic [4:0]   row_meta_addr_q;
  logic [45:0]  row_meta_data_q;
  logic         row_meta_int4_q;
  logic         row_done_q;
  logic [5:0]   row_count_q;
  logic [31:0]  row_scale_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The write strobes are cleared by the pin itself, so that a write in the
  // first cycle after rst_n rises is kept although reset_n rises a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_we_q <= 1'b0;
      row_meta_we_q <= 1'b0;
      row_done_q <= 1'b0;
    end else begin
      row_we_q <= row_we;
      row_meta_we_q <= row_meta_we;
      row_done_q <= row_done;
    end
  end

  always_ff @(posedge clk) begin
    row_addr_q <= row_addr;
    row_data_q <= row_data;
    row_meta_addr_q <= row_meta_addr;
    row_meta_data_q <= row_meta_data;
    row_meta_int4_q <= row_meta_int4;
    row_count_q <= row_count;
    row_scale_q <= row_scale;
  end

  // PAIR SEQUENCER
  logic              row_free_next;
  logic [1:0]        row_ram_enable;
  logic [1:0]        row_ram_write;
  logic [1:0][5:0]   row_ram_address;
  logic [1:0][255:0] row_ram_data;
  logic [1:0]        meta_ram_enable;
  logic [1:0]        meta_ram_write;
  logic [1:0][4:0]   meta_ram_address;
  logic [1:0][45:0]  meta_ram_data;
  logic              capture_buffer;
  logic              capture_half;
  logic              capture_int4;
  logic              word_load;
  logic [1:0]        anchor_load;
  logic              pair_issue;           // probed by the depth test
  logic [1:0][31:0]  buffer_scale;
  logic              anchor_valid;
  logic [1:0]        anchor_set;
  logic [15:0]       anchor_sa;
  logic [15:0]       anchor_ba;
  logic [13:0]       anchor_ra;
  logic              pair_valid;
  logic [1:0]        pair_set;
  logic [15:0]       pair_sb;
  logic [15:0]       pair_bb;
  logic [13:0]       pair_rb;
  logic              pair_last;

  piu_pair_seq #(
    .LANES (LANES)
  ) u_pair_seq (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .row_we           (row_we_q),
    .row_addr         (row_addr_q),
    .row_meta_we      (row_meta_we_q),
    .row_meta_addr    (row_meta_addr_q),
    .row_meta_int4    (row_meta_int4_q),
    .row_done         (row_done_q),
    .row_count        (row_count_q),
    .row_scale        (row_scale_q),
    .row_free         (row_free_next),
    .row_ram_enable   (row_ram_enable),
    .row_ram_write    (row_ram_write),
    .row_ram_address  (row_ram_address),
    .meta_ram_enable  (meta_ram_enable),
    .meta_ram_write   (meta_ram_write),
    .meta_ram_address (meta_ram_address),
    .meta_ram_data    (meta_ram_data),
    .capture_buffer   (capture_buffer),
    .capture_half     (capture_half),
    .capture_int4     (capture_int4),
    .word_load        (word_load),
    .anchor_load      (anchor_load),
    .pair_issue       (pair_issue),
    .buffer_scale     (buffer_scale),
    .anchor_valid     (anchor_valid),
    .anchor_set       (anchor_set),
    .anchor_sa        (anchor_sa),
    .anchor_ba        (anchor_ba),
    .anchor_ra        (anchor_ra),
    .pair_valid       (pair_valid),
    .pair_set         (pair_set),
    .pair_sb          (pair_sb),
    .pair_bb          (pair_bb),
    .pair_rb          (pair_rb),
    .pair_last        (pair_last)
  );

  // ROW BUFFERS
  for (genvar b = 0; b < 2; b++) begin : row_buffer
    piu_row_ram u_row_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (row_ram_enable[b]),
      .write      (row_ram_write[b]),
      .address    (row_ram_address[b]),
      .write_data (row_data_q),
      .read_data  (row_ram_data[b])
    );

    piu_meta_ram u_meta_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (meta_ram_enable[b]),
      .write      (meta_ram_write[b]),
      .address    (meta_ram_address[b]),
      .write_data (row_meta_data_q),
      .read_data  (meta_ram_data[b])
    );
  end

  // ROW WORD TO INT8
  // An int4 read keeps elements 0..31 (capture_half 0) or 32..63 of its word.
  logic [255:0] read_word;
  logic [255:0] row_word;

  assign read_word = row_ram_data[capture_buffer];

  for (genvar e = 0; e < 32; e++) begin : element
    logic [3:0] nibble;

    assign nibble = read_word[128*capture_half + 4*e +: 4];
    assign row_word[8*e +: 8] = capture_int4 ? {{4{nibble[3]}}, nibble} : read_word[8*e +: 8];
  end

  // DOT-PRODUCT LANES
  logic               d_valid;
  logic signed [21:0] d;

  piu_dot #(
    .LANES (LANES)
  ) u_dot (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .issue       (pair_issue),
    .row_word    (row_word),
    .word_load   (word_load),
    .anchor_load (anchor_load),
    .d_valid     (d_valid),
    .d           (d)
  );

  // CORRECTION TERMS
  logic        correct_valid;
  logic [31:0] correct_p;
  logic [31:0] correct_c;
  logic        correct_special;
  logic        correct_last;

  piu_correct #(
    .LANES     (LANES),
    .TAG_WIDTH (1)
  ) u_correct (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scale        (buffer_scale),
    .anchor_valid (anchor_valid),
    .anchor_set   (anchor_set),
    .anchor_sa    (anchor_sa),
    .anchor_ba    (anchor_ba),
    .anchor_ra    (anchor_ra),
    .pair_valid   (pair_valid),
    .pair_set     (pair_set),
    .pair_sb      (pair_sb),
    .pair_bb      (pair_bb),
    .pair_rb      (pair_rb),
    .pair_tag     (pair_last),
    .out_valid    (correct_valid),
    .out_p        (correct_p),
    .out_c        (correct_c),
    .out_special  (correct_special),
    .out_tag      (correct_last)
  );

  // FUSED MULTIPLY-ADD
  logic        fma_valid;
  logic [31:0] fma_y;
  logic        fma_special;
  logic        fma_last;

  piu_fma #(
    .TAG_WIDTH (1)
  ) u_fma (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (correct_valid),
    .in_p        (correct_p),
    .in_c        (correct_c),
    .in_d        (d),
    .in_special  (correct_special),
    .in_tag      (correct_last),
    .out_valid   (fma_valid),
    .out_y       (fma_y),
    .out_special (fma_special),
    .out_tag     (fma_last)
  );

  // REQUANTIZATION
  logic       requant_valid;
  logic [7:0] requant_byte;
  logic       requant_special;
  logic       requant_last;

  piu_requant #(
    .TAG_WIDTH (1)
  ) u_requant (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (fma_valid),
    .in_y        (fma_y),
    .in_special  (fma_special),
    .in_tag      (fma_last),
    .out_valid   (requant_valid),
    .out_byte    (requant_byte),
    .out_special (requant_special),
    .out_tag     (requant_last)
  );

  // ALIGNMENT TO RESULT_OUT
  logic       result_valid;
  logic [7:0] result_byte;
  logic       result_special;
  logic       result_last;

  if (OUTPUT_DELAY == 0) begin : no_delay
    assign result_valid = requant_valid;
    assign result_byte = requant_byte;
    assign result_special = requant_special;
    assign result_last = requant_last;
  end else begin : delay
    logic [OUTPUT_DELAY-1:0]      valid;
    logic [OUTPUT_DELAY-1:0][9:0] value;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= '0;
      end else begin
        valid[0] <= requant_valid;
        for (int k = 1; k < OUTPUT_DELAY; k++) begin
          valid[k] <= valid[k-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      value[0] <= {requant_byte, requant_special, requant_last};
      for (int k = 1; k < OUTPUT_DELAY; k++) begin
        value[k] <= value[k-1];
      end
    end

    assign result_valid = valid[OUTPUT_DELAY-1];
    assign {result_byte, result_special, result_last} = value[OUTPUT_DELAY-1];
  end

  // PORT OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_free <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_special <= 1'b0;
    end else begin
      row_free <= row_free_next;
      res_valid <= result_valid;
      res_last <= result_valid && result_last;
      res_special <= result_valid && result_special;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= result_byte;
  end

  // DEPTH ASSERTIONS
  // issue_history feeds only the assertion below, so it goes away when
  // synthesis reads the RTL with assertions ignored.
  logic [RESULT_OUT-1:0] issue_history;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[RESULT_OUT-2:0], pair_issue};
    end
  end

  // The checks start after the first reset, so that the random state
  // of a gate-level start is never judged. The flops of the reset path
  // start random too, and can look like a reset of a cycle or two before
  // the real one arrives (clean-5's top gate-level run, seed 1, failed
  // so), so the checks wait for a reset of 8 cycles in a row; the
  // specification's minimum is 16. reset_low and reset_seen feed only them.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  always @(posedge clk) begin
    reset_low <= reset_n ? 0 : reset_low + 1;
    if (!reset_n && reset_low >= 7) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (correct_valid == d_valid)
        else $error("piu_part: P and C not aligned with D");
      assert (res_valid == issue_history[RESULT_OUT-1])
        else $error("piu_part: result byte not RESULT_OUT cycles after its issue");
    end
  end

endmodule
