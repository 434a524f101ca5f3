// Dot-product lanes: anchor and row word registers, products, lane sum and accumulator.
module piu_dot
  import piu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,              // cycle 0 of a pair
  input  logic [255:0]       row_word,           // 32 int8 elements from a row SRAM read
  input  logic               word_load,
  input  logic [1:0]         anchor_load,        // elements 0..31 and 32..63
  output logic               d_valid,            // cycle FMA_START of the pair
  output logic signed [21:0] d
);

  localparam int SLICES = 64 / LANES;            // one slice of LANES elements a cycle
  localparam int SLICE_BITS = 8 * LANES;
  localparam int WORD_SLICES = 256 / SLICE_BITS;
  localparam int GROUP = 8;                      // products in a group sum
  localparam int GROUPS = LANES / GROUP;
  localparam int DOT_DONE = 5 + SLICES;          // issue to D in the accumulator
  localparam int D_DELAY = FMA_START - DOT_DONE;

  if (D_DELAY < 0) begin : depth_check
    $error("piu_dot: FMA_START is earlier than the lanes can deliver D");
  end

  // ROW WORD AND ANCHOR
  logic [255:0] word;
  logic [255:0] anchor_low;
  logic [255:0] anchor_high;
  logic [511:0] anchor;
  logic         word_clk;
  logic         anchor_low_clk;
  logic         anchor_high_clk;

  piu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  piu_clock_gate u_anchor_low_gate (
    .clk         (clk),
    .enable      (anchor_load[0]),
    .test_enable (scan_en),
    .gated_clk   (anchor_low_clk)
  );

  piu_clock_gate u_anchor_high_gate (
    .clk         (clk),
    .enable      (anchor_load[1]),
    .test_enable (scan_en),
    .gated_clk   (anchor_high_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= row_word;
  end

  always_ff @(posedge anchor_low_clk) begin
    anchor_low <= row_word;
  end

  always_ff @(posedge anchor_high_clk) begin
    anchor_high <= row_word;
  end

  assign anchor = {anchor_high, anchor_low};

  // SLICE SELECT
  // Slice s of a pair is multiplied in cycle 2 + s, so issue_history[s + 1]
  // selects it. Pairs are at least SLICES cycles apart, so at most one bit
  // of the select is set.
  logic [SLICES:0]       issue_history;
  logic [SLICES-1:0]     slice_select;
  logic                  slice_valid;
  logic [SLICE_BITS-1:0] anchor_slice;
  logic [SLICE_BITS-1:0] stream_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[SLICES-1:0], issue};
    end
  end

  assign slice_select = issue_history[SLICES:1];
  assign slice_valid = |slice_select;

  always_comb begin
    anchor_slice = '0;
    stream_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_select[s]) begin
        anchor_slice = anchor_slice | anchor[SLICE_BITS*s +: SLICE_BITS];
        stream_slice = stream_slice | word[SLICE_BITS*(s % WORD_SLICES) +: SLICE_BITS];
      end
    end
  end

  // OPERAND REGISTERS
  // The slice select drives 2 x SLICE_BITS mux inputs, so the selected
  // operands get a stage of their own ahead of the multipliers.
  logic [SLICE_BITS-1:0] anchor_operand;
  logic [SLICE_BITS-1:0] stream_operand;
  logic                  operand_valid;
  logic                  operand_first;
  logic                  operand_last;
  logic                  operand_clk;

  piu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    anchor_operand <= anchor_slice;
    stream_operand <= stream_slice;
  end

  // LANE PRODUCTS
  logic signed [15:0] product [LANES];
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_clk;

  piu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product[lane] <= signed'(anchor_operand[8*lane +: 8]) * signed'(stream_operand[8*lane +: 8]);
    end
  end

  // GROUP SUMS
  // A sum of all LANES products and its carry chain does not fit one cycle
  // at SS, so the lanes are summed in groups of eight and the accumulator
  // adds the groups.
  logic signed [18:0] group_sum [GROUPS];
  logic signed [18:0] group_sum_next [GROUPS];
  logic               lane_valid;
  logic               lane_first;
  logic               lane_last;
  logic               lane_clk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum_next[g] = '0;
      for (int k = 0; k < GROUP; k++) begin
        group_sum_next[g] = group_sum_next[g] + 19'(product[GROUP*g+k]);
      end
    end
  end

  piu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= group_sum_next[g];
    end
  end

  // ACCUMULATOR
  logic signed [21:0] total;
  logic signed [21:0] total_next;
  logic               total_valid;
  logic               total_clk;

  always_comb begin
    total_next = lane_first ? 22'sd0 : total;
    for (int g = 0; g < GROUPS; g++) begin
      total_next = total_next + 22'(group_sum[g]);
    end
  end

  piu_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= total_next;
  end

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      lane_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      operand_valid <= slice_valid;
      product_valid <= operand_valid;
      lane_valid <= product_valid;
      total_valid <= lane_valid && lane_last;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= slice_select[0];
    operand_last <= slice_select[SLICES-1];
    product_first <= operand_first;
    product_last <= operand_last;
    lane_first <= product_first;
    lane_last <= product_last;
  end

  // ALIGNMENT TO FMA_START
  if (D_DELAY == 0) begin : no_delay
    assign d_valid = total_valid;
    assign d = total;
  end else begin : delay
    for (genvar k = 1; k <= D_DELAY; k++) begin : step
      logic               previous_valid;
      logic signed [21:0] previous_d;
      logic               valid;
      logic signed [21:0] value;
      logic               step_clk;

      if (k == 1) begin : first
        assign previous_valid = total_valid;
        assign previous_d = total;
      end else begin : later
        assign previous_valid = step[k-1].valid;
        assign previous_d = step[k-1].value;
      end

      piu_clock_gate u_gate (
        .clk         (clk),
        .enable      (previous_valid),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= previous_valid;
        end
      end

      always_ff @(posedge step_clk) begin
        value <= previous_d;
      end
    end

    assign d_valid = step[D_DELAY].valid;
    assign d = step[D_DELAY].value;
  end

endmodule
