// Pair sequencer: row buffer bookkeeping, pair order, anchor preparation, metadata and row reads.
module piu_pair_seq
  import piu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // ROW WRITE PORT REGISTERS
  input  logic             row_we,
  input  logic [5:0]       row_addr,
  input  logic             row_meta_we,
  input  logic [4:0]       row_meta_addr,
  input  logic             row_meta_int4,
  input  logic             row_done,
  input  logic [5:0]       row_count,
  input  logic [31:0]      row_scale,
  output logic             row_free,

  // ROW SRAMS
  output logic [1:0]       row_ram_enable,
  output logic [1:0]       row_ram_write,
  output logic [1:0][5:0]  row_ram_address,

  // METADATA SRAMS
  output logic [1:0]       meta_ram_enable,
  output logic [1:0]       meta_ram_write,
  output logic [1:0][4:0]  meta_ram_address,
  input  logic [1:0][45:0] meta_ram_data,

  // ROW WORD CAPTURE
  output logic             capture_buffer,
  output logic             capture_half,
  output logic             capture_int4,
  output logic             word_load,
  output logic [1:0]       anchor_load,

  // PAIRS AND ANCHOR TERMS
  output logic             pair_issue,
  output logic [1:0][31:0] buffer_scale,
  output logic             anchor_valid,
  output logic [1:0]       anchor_set,
  output logic [15:0]      anchor_sa,
  output logic [15:0]      anchor_ba,
  output logic [13:0]      anchor_ra,
  output logic             pair_valid,
  output logic [1:0]       pair_set,
  output logic [15:0]      pair_sb,
  output logic [15:0]      pair_bb,
  output logic [13:0]      pair_rb,
  output logic             pair_last
);

  localparam int INTERVAL = 64 / LANES;                // cycles between pairs
  localparam int META_READ = 4;                        // generation to both metadata words in flops

  // A pair is issued a fixed LEAD after it is generated, so that P and C leave
  // piu_correct in the cycle in which D leaves the lanes. Only the generator
  // waits, and every later step of a pair is at a fixed stage of the delay line.
  localparam int LEAD = META_READ + CORRECT_LATENCY - FMA_START;

  // Row reads relative to the issue. At 16 lanes a pair reads its words at +0
  // and +2, and a new anchor is read in the idle slots at -1 and +1. At 32 lanes
  // the pair takes every slot, so a new anchor waits two cycles and is read at
  // -2 and -1.
  localparam int STREAM_HIGH = INTERVAL / 2;
  localparam int REFILL_LOW = (LANES == 16) ? -1 : -2;
  localparam int REFILL_HIGH = (LANES == 16) ? 1 : -1;
  localparam int ANCHOR_GAP = (LANES == 16) ? 0 : 2;
  localparam int FREE_STAGE = LEAD + STREAM_HIGH;     // the last read of a pair is on the pins

  // The anchor terms of a preparation are ready for a pair generated
  // ANCHOR_LEAD cycles after it, so its set is marked ready from that stage.
  localparam int READY_STAGE = ANCHOR_LEAD - 2;

  // A read on the pins in cycle c is decoded from the stage one cycle earlier
  localparam int STREAM_LOW_DECODE = LEAD - 1;
  localparam int STREAM_HIGH_DECODE = LEAD + STREAM_HIGH - 1;
  localparam int REFILL_LOW_DECODE = LEAD + REFILL_LOW - 1;
  localparam int REFILL_HIGH_DECODE = LEAD + REFILL_HIGH - 1;

  if (LANES != 16 && LANES != 32) begin : lanes_check
    $error("piu_pair_seq: LANES must be 16 or 32");
  end
  if (TERM_SETS != 4) begin : sets_check
    $error("piu_pair_seq: only the 16-lane term sets, two a row buffer, are built");
  end
  if (READY_STAGE < META_READ) begin : ready_check
    $error("piu_pair_seq: ANCHOR_LEAD is shorter than the metadata read");
  end
  if (REFILL_LOW_DECODE < 0) begin : lead_check
    $error("piu_pair_seq: CORRECT_LATENCY leaves no lead for the anchor refill");
  end

  // PER-BUFFER SAMPLE VALUES
  logic [1:0][5:0]  count;
  logic [1:0][31:0] scale;
  logic [1:0][31:0] int4_mask;
  logic        fill;                                   // buffer that the port writes

  for (genvar b = 0; b < 2; b++) begin : sample_buffer
    logic        sample_load;
    logic        sample_clk;
    logic        mask_load;
    logic        mask_clk;
    logic [5:0]  sample_count;
    logic [31:0] sample_scale;
    logic [31:0] mask;
    logic [31:0] mask_next;

    // Icarus needs the genvar outside the port connections
    assign sample_load = row_done && fill == b;
    assign mask_load = row_meta_we && fill == b;

    piu_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_load),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_count <= row_count;
      sample_scale <= row_scale;
    end

    always_comb begin
      mask_next = mask;
      mask_next[row_meta_addr] = row_meta_int4;
    end

    piu_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_load),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask <= mask_next;
    end

    assign count[b] = sample_count;
    assign scale[b] = sample_scale;
    assign int4_mask[b] = mask;
  end

  // READY QUEUE
  logic [1:0] queue;                                   // ready buffers, entry 0 runs first
  logic [1:0] queue_count;
  logic       head_buffer;
  logic [5:0] head_count;
  logic       pop;

  assign head_buffer = queue[0];
  assign head_count = count[head_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(row_done) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (row_done && queue_count == 2'(pop)) begin
      queue[0] <= fill;
    end
    if (row_done && queue_count == 2'd1 + 2'(pop)) begin
      queue[1] <= fill;
    end
  end

  // PAIR GENERATOR
  // Items are generated on a grid of INTERVAL cycles, each with a pair, the
  // preparation of one anchor's terms, or both, so that the inputs of
  // piu_correct fall on its grid.
  logic       generating;
  logic       gen_buffer;
  logic [4:0] gen_anchor;
  logic [4:0] gen_stream;
  logic [5:0] gen_count;
  logic [2:0] idle_cycles;                             // since the last pair, saturating
  logic [$clog2(INTERVAL)-1:0] slot;                   // position on the grid

  logic       single;                                  // a sample with F = 1 at the head
  logic       candidate_valid;
  logic       candidate_buffer;
  logic [4:0] candidate_anchor;
  logic [4:0] candidate_stream;
  logic [5:0] candidate_count;
  logic [31:0] candidate_mask;
  logic       new_anchor;
  logic       anchor_end;                              // last pair of its anchor
  logic       last_pair;
  logic       anchor_ready;
  logic       on_grid;
  logic       emit;

  // ANCHOR PREPARATION STATE
  // prepared[b] counts the anchors of buffer b whose terms are prepared, in
  // order from anchor 1. Anchor k goes in set {b, k mod 2}, so its
  // preparation waits for the last pair of anchor k - 2, and anchors 1 and 2
  // of the next sample can be prepared while the current one runs.
  logic [1:0][4:0]       prepared;
  logic [TERM_SETS-1:0]  set_ready;
  logic [5:0] current_next;
  logic       current_allowed;
  logic       next_exists;
  logic       next_buffer;
  logic [5:0] next_anchor;
  logic       next_allowed;
  logic       prepare;
  logic       prepare_buffer;
  logic [4:0] prepare_anchor;

  assign on_grid = slot == '0;

  always_comb begin
    single = !generating && queue_count != 0 && head_count < 6'd2;
    candidate_valid = generating || (queue_count != 0 && head_count >= 6'd2);
    candidate_buffer = generating ? gen_buffer : head_buffer;
    candidate_anchor = generating ? gen_anchor : 5'd1;
    candidate_stream = generating ? gen_stream : 5'd0;
    candidate_count = generating ? gen_count : head_count;
    candidate_mask = int4_mask[candidate_buffer];
    new_anchor = candidate_stream == 5'd0;
    anchor_end = candidate_stream + 5'd1 == candidate_anchor;
    last_pair = {1'b0, candidate_anchor} + 6'd1 == candidate_count && anchor_end;
    anchor_ready = prepared[candidate_buffer] >= candidate_anchor && set_ready[{candidate_buffer, candidate_anchor[0]}];
    if (new_anchor) begin
      emit = on_grid && candidate_valid && anchor_ready && 32'(idle_cycles) >= INTERVAL - 1 + ANCHOR_GAP;
    end else begin
      emit = on_grid && candidate_valid && 32'(idle_cycles) >= INTERVAL - 1;
    end
    pop = (emit && !generating) || single;
  end

  // The sample after the current one is queue entry 0 while a sample is
  // generated, and entry 1 before the head has started.
  always_comb begin
    current_next = {1'b0, prepared[candidate_buffer]} + 6'd1;
    current_allowed = candidate_valid && current_next < candidate_count
                      && (current_next <= 6'd2 || current_next - 6'd2 < {1'b0, candidate_anchor}
                          || (current_next - 6'd2 == {1'b0, candidate_anchor} && emit && anchor_end));
    next_exists = generating ? queue_count != 2'd0 : queue_count == 2'd2;
    next_buffer = generating ? queue[0] : queue[1];
    next_anchor = {1'b0, prepared[next_buffer]} + 6'd1;
    next_allowed = next_exists && next_anchor <= 6'd2 && next_anchor < count[next_buffer];
    prepare = on_grid && (current_allowed || next_allowed);
    prepare_buffer = current_allowed ? candidate_buffer : next_buffer;
    prepare_anchor = current_allowed ? current_next[4:0] : next_anchor[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generating <= 1'b0;
      idle_cycles <= '1;
      slot <= '0;
    end else begin
      slot <= slot == $bits(slot)'(INTERVAL - 1) ? '0 : slot + 1'b1;
      if (emit) begin
        generating <= !last_pair;
        idle_cycles <= '0;
      end else if (idle_cycles != '1) begin
        idle_cycles <= idle_cycles + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      gen_buffer <= candidate_buffer;
      gen_count <= candidate_count;
      if (anchor_end) begin
        gen_anchor <= candidate_anchor + 5'd1;
        gen_stream <= 5'd0;
      end else begin
        gen_anchor <= candidate_anchor;
        gen_stream <= candidate_stream + 5'd1;
      end
    end
  end

  // PAIR DELAY LINE
  // A record is {buffer, anchor, stream, anchor int4, stream int4, last}.
  logic [FREE_STAGE:0] stage_valid;
  logic [FREE_STAGE:0][13:0] record;
  logic [13:0]               first_record;
  logic [FREE_STAGE:0]       stage_buffer;
  logic [FREE_STAGE:0][4:0]  stage_anchor;
  logic [FREE_STAGE:0][4:0]  stage_stream;
  logic [FREE_STAGE:0]       stage_anchor_int4;
  logic [FREE_STAGE:0]       stage_stream_int4;
  logic [FREE_STAGE:0]       stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[FREE_STAGE-1:0], emit};
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      first_record <= {candidate_buffer, candidate_anchor, candidate_stream,
                       candidate_mask[candidate_anchor], candidate_mask[candidate_stream], last_pair};
    end
  end

  assign record[0] = first_record;

  for (genvar s = 1; s <= FREE_STAGE; s++) begin : stage
    logic        stage_load;
    logic        stage_clk;
    logic [13:0] held;

    assign stage_load = stage_valid[s-1];

    piu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= record[s-1];
    end

    assign record[s] = held;
  end

  for (genvar s = 0; s <= FREE_STAGE; s++) begin : field
    assign {stage_buffer[s], stage_anchor[s], stage_stream[s],
            stage_anchor_int4[s], stage_stream_int4[s], stage_last[s]} = record[s];
  end

  assign pair_issue = stage_valid[LEAD];

  // PREPARATION DELAY LINE
  logic [READY_STAGE:0] prepare_valid;
  logic [1:0]           prepare_set_first;
  logic [1:0]           prepare_set_input;
  logic [1:0]           prepare_set_ready;
  logic [4:0]           prepare_anchor_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_valid <= '0;
    end else begin
      prepare_valid <= {prepare_valid[READY_STAGE-1:0], prepare};
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      prepare_set_first <= {prepare_buffer, prepare_anchor[0]};
      prepare_anchor_first <= prepare_anchor;
    end
  end

  // Only the anchor input and the ready mark read the set index on its way.
  piu_fp_delay #(.WIDTH(2), .STAGES(META_READ)) u_prepare_input_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (prepare_valid[META_READ-1:0]),
    .in_data  (prepare_set_first),
    .out_data (prepare_set_input)
  );

  piu_fp_delay #(.WIDTH(2), .STAGES(READY_STAGE - META_READ)) u_prepare_ready_delay (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (prepare_valid[READY_STAGE-1:META_READ]),
    .in_data  (prepare_set_input),
    .out_data (prepare_set_ready)
  );

  // PREPARED ANCHORS AND READY SETS
  // A row_done starts a new sample in its buffer, so it clears what the
  // buffer's previous sample had prepared.
  logic [TERM_SETS-1:0] set_ready_next;

  always_comb begin
    set_ready_next = set_ready;
    if (prepare_valid[READY_STAGE]) begin
      set_ready_next[prepare_set_ready] = 1'b1;
    end
    if (prepare) begin
      set_ready_next[{prepare_buffer, prepare_anchor[0]}] = 1'b0;
    end
    if (row_done) begin
      set_ready_next[{fill, 1'b0}] = 1'b0;
      set_ready_next[{fill, 1'b1}] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared <= '0;
      set_ready <= '0;
    end else begin
      set_ready <= set_ready_next;
      if (prepare) begin
        prepared[prepare_buffer] <= prepare_anchor;
      end
      if (row_done) begin
        prepared[fill] <= '0;
      end
    end
  end

  // BUFFER RELEASE
  // A buffer is free once the last row read of its last pair is on the pins,
  // or at once for a sample with F = 1. Both can happen in one cycle, so the
  // pulses are counted out one a cycle.
  logic [1:0] busy;
  logic       tail_free;
  logic       tail_buffer;
  logic [1:0] pending_free;
  logic [1:0] free_total;
  logic [1:0] busy_next;
  logic       fill_next;

  assign tail_free = stage_valid[FREE_STAGE] && stage_last[FREE_STAGE];
  assign tail_buffer = stage_buffer[FREE_STAGE];
  assign free_total = pending_free + 2'(tail_free) + 2'(single);
  assign row_free = free_total != 2'd0;

  // The port fills the buffer that fill points at. After a row_done it moves
  // to the other buffer, and while it points at a busy buffer it follows the
  // next buffer that becomes free, because a sample with F = 1 can be freed
  // ahead of the one before it.
  always_comb begin
    busy_next = busy;
    if (tail_free) begin
      busy_next[tail_buffer] = 1'b0;
    end
    if (single) begin
      busy_next[head_buffer] = 1'b0;
    end
    fill_next = fill;
    if (row_done) begin
      busy_next[fill] = 1'b1;
      fill_next = !fill;
    end
    if (busy_next[fill_next]) begin
      fill_next = !fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      fill <= 1'b0;
      pending_free <= '0;
    end else begin
      busy <= busy_next;
      fill <= fill_next;
      pending_free <= free_total - 2'(row_free);
    end
  end

  // METADATA READS
  // The anchor's word of a preparation is read in the cycle after generation
  // and row j's of a pair in the cycle after that, so both are in flops at
  // stage META_READ.
  logic        meta_read_valid;
  logic        meta_read_anchor;
  logic        meta_read_buffer;
  logic [4:0]  meta_read_address;
  logic        meta_capture_anchor;
  logic        meta_capture_stream;
  logic        meta_capture_buffer;
  logic [45:0] anchor_meta;
  logic [45:0] stream_meta;
  logic        anchor_meta_clk;
  logic        stream_meta_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_read_valid <= 1'b0;
      meta_capture_anchor <= 1'b0;
      meta_capture_stream <= 1'b0;
    end else begin
      meta_read_valid <= prepare_valid[0] || stage_valid[1];
      meta_capture_anchor <= meta_read_valid && meta_read_anchor;
      meta_capture_stream <= meta_read_valid && !meta_read_anchor;
    end
  end

  always_ff @(posedge clk) begin
    meta_read_anchor <= prepare_valid[0];
    meta_read_buffer <= prepare_valid[0] ? prepare_set_first[1] : stage_buffer[1];
    meta_read_address <= prepare_valid[0] ? prepare_anchor_first : stage_stream[1];
    meta_capture_buffer <= meta_read_buffer;
  end

  piu_clock_gate u_anchor_meta_gate (
    .clk         (clk),
    .enable      (meta_capture_anchor),
    .test_enable (scan_en),
    .gated_clk   (anchor_meta_clk)
  );

  piu_clock_gate u_stream_meta_gate (
    .clk         (clk),
    .enable      (meta_capture_stream),
    .test_enable (scan_en),
    .gated_clk   (stream_meta_clk)
  );

  always_ff @(posedge anchor_meta_clk) begin
    anchor_meta <= meta_ram_data[meta_capture_buffer];
  end

  always_ff @(posedge stream_meta_clk) begin
    stream_meta <= meta_ram_data[meta_capture_buffer];
  end

  // CORRECTION TERM INPUTS
  assign buffer_scale = scale;
  assign anchor_valid = prepare_valid[META_READ];
  assign anchor_set = prepare_set_input;
  assign anchor_sa = anchor_meta[15:0];
  assign anchor_ba = anchor_meta[31:16];
  assign anchor_ra = anchor_meta[45:32];
  assign pair_valid = stage_valid[META_READ];
  assign pair_set = {stage_buffer[META_READ], stage_anchor[META_READ][0]};
  assign pair_sb = stream_meta[15:0];
  assign pair_bb = stream_meta[31:16];
  assign pair_rb = stream_meta[45:32];
  assign pair_last = stage_last[META_READ];

  // ROW READS
  // An int4 row is one word, read twice, and each read keeps one half of its
  // elements, so the row word register always holds 32 int8 elements.
  logic       stream_low;
  logic       stream_high;
  logic       refill_low;
  logic       refill_high;
  logic       read_next;
  logic       read_next_stream;
  logic       read_next_half;
  logic       read_next_buffer;
  logic       read_next_int4;
  logic [4:0] read_next_row;

  logic       read_valid;
  logic       read_stream;
  logic       read_half;
  logic       read_buffer;
  logic       read_int4;
  logic [5:0] read_address;

  assign stream_low = stage_valid[STREAM_LOW_DECODE];
  assign stream_high = stage_valid[STREAM_HIGH_DECODE];
  assign refill_low = stage_valid[REFILL_LOW_DECODE] && stage_stream[REFILL_LOW_DECODE] == 5'd0;
  assign refill_high = stage_valid[REFILL_HIGH_DECODE] && stage_stream[REFILL_HIGH_DECODE] == 5'd0;

  always_comb begin
    read_next = stream_low || stream_high || refill_low || refill_high;
    read_next_stream = stream_low || stream_high;
    read_next_half = stream_high || refill_high;
    if (stream_low) begin
      read_next_buffer = stage_buffer[STREAM_LOW_DECODE];
      read_next_row = stage_stream[STREAM_LOW_DECODE];
      read_next_int4 = stage_stream_int4[STREAM_LOW_DECODE];
    end else if (stream_high) begin
      read_next_buffer = stage_buffer[STREAM_HIGH_DECODE];
      read_next_row = stage_stream[STREAM_HIGH_DECODE];
      read_next_int4 = stage_stream_int4[STREAM_HIGH_DECODE];
    end else if (refill_low) begin
      read_next_buffer = stage_buffer[REFILL_LOW_DECODE];
      read_next_row = stage_anchor[REFILL_LOW_DECODE];
      read_next_int4 = stage_anchor_int4[REFILL_LOW_DECODE];
    end else begin
      read_next_buffer = stage_buffer[REFILL_HIGH_DECODE];
      read_next_row = stage_anchor[REFILL_HIGH_DECODE];
      read_next_int4 = stage_anchor_int4[REFILL_HIGH_DECODE];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_load <= 1'b0;
      anchor_load <= '0;
    end else begin
      read_valid <= read_next;
      word_load <= read_valid && read_stream;
      anchor_load[0] <= read_valid && !read_stream && !read_half;
      anchor_load[1] <= read_valid && !read_stream && read_half;
    end
  end

  always_ff @(posedge clk) begin
    read_stream <= read_next_stream;
    read_half <= read_next_half;
    read_buffer <= read_next_buffer;
    read_int4 <= read_next_int4;
    read_address <= {read_next_row, read_next_half && !read_next_int4};
    capture_buffer <= read_buffer;
    capture_half <= read_half;
    capture_int4 <= read_int4;
  end

  // SRAM PINS
  for (genvar b = 0; b < 2; b++) begin : pins
    logic row_write_here;
    logic meta_write_here;

    assign row_write_here = row_we && fill == b;
    assign row_ram_enable[b] = row_write_here || (read_valid && read_buffer == b);
    assign row_ram_write[b] = row_write_here;
    assign row_ram_address[b] = row_write_here ? row_addr : read_address;

    assign meta_write_here = row_meta_we && fill == b;
    assign meta_ram_enable[b] = meta_write_here || (meta_read_valid && meta_read_buffer == b);
    assign meta_ram_write[b] = meta_write_here;
    assign meta_ram_address[b] = meta_write_here ? row_meta_addr : meta_read_address;
  end

  // PROTOCOL AND SCHEDULE ASSERTIONS
  // The checks start after the first reset, so that the random state
  // of a gate-level start is never judged. The flops of the reset path
  // start random too, and can look like a reset of a cycle or two before
  // the real one arrives (clean-5's top gate-level run, seed 1, failed
  // so), so the checks wait for a reset of 8 cycles in a row; the
  // specification's minimum is 16. reset_low, reset_seen and set_anchor
  // (the anchor whose terms a set holds, 0 for none) feed only them.
  bit reset_seen = 1'b0;
  int reset_low = 0;
  int set_anchor [TERM_SETS];

  always @(posedge clk) begin
    reset_low <= rst_n ? 0 : reset_low + 1;
    if (!rst_n && reset_low >= 7) begin
      reset_seen <= 1'b1;
    end
    if (!rst_n) begin
      for (int t = 0; t < TERM_SETS; t++)
        set_anchor[t] <= 0;
    end else begin
      if (prepare)
        set_anchor[{prepare_buffer, prepare_anchor[0]}] <= int'(prepare_anchor);
      if (row_done) begin
        set_anchor[{fill, 1'b0}] <= 0;
        set_anchor[{fill, 1'b1}] <= 0;
      end
    end
    if (rst_n && reset_seen) begin
      assert (3'(stream_low) + 3'(stream_high) + 3'(refill_low) + 3'(refill_high) <= 3'd1)
        else $error("piu_pair_seq: two row reads in one cycle");
      assert (!(prepare_valid[0] && stage_valid[1]))
        else $error("piu_pair_seq: two metadata reads in one cycle");
      assert (!(emit && set_anchor[{candidate_buffer, candidate_anchor[0]}] != int'(candidate_anchor)))
        else $error("piu_pair_seq: pair of anchor %0d generated with set %0d holding anchor %0d",
                    candidate_anchor, {candidate_buffer, candidate_anchor[0]},
                    set_anchor[{candidate_buffer, candidate_anchor[0]}]);
      assert (!(prepare && candidate_valid && prepare_buffer == candidate_buffer
                && {1'b0, candidate_anchor} + 6'd2 == {1'b0, prepare_anchor} && !(emit && anchor_end)))
        else $error("piu_pair_seq: set of anchor %0d overwritten while its pairs remain", candidate_anchor);
      assert (!(row_we && read_valid && read_buffer == fill))
        else $error("piu_pair_seq: row write and read on one SRAM");
      assert (!(row_meta_we && meta_read_valid && meta_read_buffer == fill))
        else $error("piu_pair_seq: metadata write and read on one SRAM");
      assert (!((row_we || row_meta_we || row_done) && busy[fill]))
        else $error("piu_pair_seq: write to a buffer that holds a sample");
      assert (!(row_done && queue_count == 2'd2))
        else $error("piu_pair_seq: row_done with both buffers ready");
    end
  end

endmodule
