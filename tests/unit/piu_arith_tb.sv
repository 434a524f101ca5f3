// Unit testbench of the pair arithmetic: piu_correct, piu_fma and piu_requant in a chain.
`timescale 1ns / 1ps

module piu_arith_tb;
  import piu_pkg::*;

  localparam int TAG_WIDTH = 32;
  localparam int CHAIN_LATENCY = CORRECT_LATENCY + FMA_LATENCY + REQUANT_LATENCY;
  localparam int START = 8;               // first cycle of a schedule after the reset
  localparam int RESET_AT_PAIR = 400;     // the reset run stops after this many pairs
  localparam int NONE = -1;

  // A schedule takes each anchor input either as late as its first pair
  // allows or as early as its set and its buffer's SCALE allow. With a new
  // SCALE for every vector the two fall together, so arith.hex runs once.
  localparam int ARITH = 0;
  localparam int REUSE_LATE = 1;
  localparam int REUSE_EARLY = 2;
  localparam int REUSE_RESET = 3;
  localparam int MODES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit running = 1'b1;
  event stopped;                          // never triggered

  // The run ends when the clock stops, so the count is the last line printed.
  initial begin
    while (running)
      #0.5 clk = ~clk;
  end

  // VECTORS
  // Lines of arith.hex, then those of arith_reuse.hex. A vector's index is its tag.
  logic [319:0] vectors [$];
  int vector_count;
  int arith_count;

  function automatic logic [31:0] field_os(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[319:288];
  endfunction

  function automatic logic signed [21:0] field_d(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[181:160];
  endfunction

  function automatic logic [31:0] field_p(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[159:128];
  endfunction

  function automatic logic [31:0] field_c(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[127:96];
  endfunction

  function automatic logic [31:0] field_y(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[95:64];
  endfunction

  function automatic logic [7:0] field_byte(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[63:56];
  endfunction

  function automatic logic field_input_special(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[40];
  endfunction

  function automatic logic field_nan_result(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[41];
  endfunction

  // Bit 0: first pair of an anchor, bit 1: first pair of a sample (arith_reuse.hex only)
  function automatic logic [1:0] field_marks(int index);
    logic [319:0] line;
    line = vectors[index];
    return line[33:32];
  endfunction

  // NaNs compare as a class, and so do zeros, whose sign is not specified.
  function automatic bit same_value(logic [31:0] actual, logic [31:0] expected);
    if (expected[30:23] == 8'hFF && expected[22:0] != 23'd0)
      return actual[30:23] == 8'hFF && actual[22:0] != 23'd0;
    if (expected[30:0] == 31'd0)
      return actual[30:0] == 31'd0;
    return actual === expected;
  endfunction

  // DESIGN CHAIN
  logic [1:0][31:0] scale;
  logic anchor_valid;
  logic [1:0] anchor_set;
  logic [15:0] anchor_sa, anchor_ba;
  logic [13:0] anchor_ra;
  logic pair_valid;
  logic [1:0] pair_set;
  logic [15:0] pair_sb, pair_bb;
  logic [13:0] pair_rb;
  logic [TAG_WIDTH-1:0] pair_tag;

  logic correct_valid;
  logic [31:0] correct_p, correct_c;
  logic correct_special;
  logic [TAG_WIDTH-1:0] correct_out_tag;

  logic fma_valid;
  logic [31:0] fma_y;
  logic fma_special;
  logic [TAG_WIDTH-1:0] fma_tag;

  logic requant_valid;
  logic [7:0] requant_byte;
  logic requant_special;
  logic [TAG_WIDTH-1:0] requant_tag;

  logic signed [21:0] pair_d;

  piu_correct #(.TAG_WIDTH(TAG_WIDTH)) u_correct (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scale        (scale),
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
    .pair_tag     (pair_tag),
    .out_valid    (correct_valid),
    .out_p        (correct_p),
    .out_c        (correct_c),
    .out_special  (correct_special),
    .out_tag      (correct_out_tag)
  );

  // D arrives with P and C, as the dot product does in the partition.
  assign pair_d = correct_valid ? field_d(int'(correct_out_tag)) : 22'sd0;

  piu_fma #(.TAG_WIDTH(TAG_WIDTH)) u_fma (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (correct_valid),
    .in_p        (correct_p),
    .in_c        (correct_c),
    .in_d        (pair_d),
    .in_special  (correct_special),
    .in_tag      (correct_out_tag),
    .out_valid   (fma_valid),
    .out_y       (fma_y),
    .out_special (fma_special),
    .out_tag     (fma_tag)
  );

  piu_requant #(.TAG_WIDTH(TAG_WIDTH)) u_requant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (fma_valid),
    .in_y        (fma_y),
    .in_special  (fma_special),
    .in_tag      (fma_tag),
    .out_valid   (requant_valid),
    .out_byte    (requant_byte),
    .out_special (requant_special),
    .out_tag     (requant_tag)
  );

  // SCHEDULE
  // A group is one anchor input and the pairs that read its set. In the
  // arith passes every vector is a group and a sample of its own; in the
  // reuse passes the marks of arith_reuse.hex give the groups and samples.
  // Anchor k of a sample goes to set {buffer, k mod 2} and the samples take
  // the row buffers in turn, as in the partition.
  int group_first [$];
  int group_pairs [$];
  int group_buffer [$];
  int group_parity [$];

  int anchor_at [];                       // vector whose anchor fields are input, per cycle
  int anchor_set_at [];
  int pair_at [];
  int pair_set_at [];
  logic [31:0] scale_at [][2];
  bit scale_held [][2];
  int schedule_end;
  int schedule_pairs;

  // Figures of the last schedule: pairs at the limits of the protocol
  int tight_lead;                         // first pair exactly ANCHOR_LEAD after its anchor
  int tight_after;                        // anchor input in the cycle of the old terms' last pair
  int tight_scale;                        // anchor with a new SCALE in the first grid cycle after the hold
  int shared_cycles;                      // an anchor and a pair input in one cycle

  function automatic void group_vectors(bit reuse);
    int buffer;
    int parity;
    group_first.delete();
    group_pairs.delete();
    group_buffer.delete();
    group_parity.delete();
    buffer = 1;
    parity = 0;
    if (!reuse) begin
      for (int v = 0; v < arith_count; v++) begin
        group_first.push_back(v);
        group_pairs.push_back(1);
        group_buffer.push_back(v % 2);
        group_parity.push_back((v / 2) % 2);
      end
      return;
    end
    for (int v = arith_count; v < vector_count; v++) begin
      if (field_marks(v)[1]) begin
        buffer = 1 - buffer;
        parity = 0;
      end
      if (field_marks(v)[0] || v == arith_count) begin
        parity = 1 - parity;
        group_first.push_back(v);
        group_pairs.push_back(0);
        group_buffer.push_back(buffer);
        group_parity.push_back(parity);
      end
      group_pairs[group_pairs.size() - 1]++;
    end
  endfunction

  function automatic int on_grid(int cycle);
    return START + (cycle - START + PAIR_INTERVAL - 1) / PAIR_INTERVAL * PAIR_INTERVAL;
  endfunction

  function automatic int maximum(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic bit build_schedule(bit early, int pair_limit);
    int last_read [TERM_SETS];
    int hold_end [2];
    logic [31:0] held [2];
    bit held_valid [2];
    int next_pair;
    int last_anchor;
    int length;
    int earliest;
    int first_pair;
    int anchor_cycle;
    int set;
    int buffer;
    logic [31:0] os;

    length = START + group_first.size() * 3 * ANCHOR_LEAD + (vector_count + 8) * PAIR_INTERVAL;
    anchor_at = new[length];
    anchor_set_at = new[length];
    pair_at = new[length];
    pair_set_at = new[length];
    scale_at = new[length];
    scale_held = new[length];
    for (int c = 0; c < length; c++) begin
      anchor_at[c] = NONE;
      pair_at[c] = NONE;
      scale_held[c][0] = 1'b0;
      scale_held[c][1] = 1'b0;
    end
    for (int s = 0; s < TERM_SETS; s++)
      last_read[s] = 0;
    hold_end[0] = 0;
    hold_end[1] = 0;
    held_valid[0] = 1'b0;
    held_valid[1] = 1'b0;
    next_pair = START;
    last_anchor = START - PAIR_INTERVAL;
    schedule_pairs = 0;
    tight_lead = 0;
    tight_after = 0;
    tight_scale = 0;
    shared_cycles = 0;

    foreach (group_first[g]) begin
      if (schedule_pairs >= pair_limit)
        break;
      buffer = group_buffer[g];
      set = 2 * buffer + group_parity[g];
      os = field_os(group_first[g]);

      // The new terms may be input in the cycle of the old terms' last pair,
      // and a new SCALE only once the buffer's last anchor is past its hold.
      earliest = maximum(last_read[set], last_anchor + PAIR_INTERVAL);
      if (!held_valid[buffer] || held[buffer] != os)
        earliest = maximum(earliest, hold_end[buffer] + 1);
      earliest = on_grid(earliest);
      first_pair = maximum(next_pair, earliest + ANCHOR_LEAD);
      anchor_cycle = early ? earliest : first_pair - ANCHOR_LEAD;

      if (anchor_cycle == last_read[set])
        tight_after++;
      if (first_pair == anchor_cycle + ANCHOR_LEAD)
        tight_lead++;
      if (held_valid[buffer] && held[buffer] != os && anchor_cycle == on_grid(hold_end[buffer] + 1))
        tight_scale++;

      anchor_at[anchor_cycle] = group_first[g];
      anchor_set_at[anchor_cycle] = set;
      for (int c = anchor_cycle; c <= anchor_cycle + SCALE_HOLD; c++) begin
        if (scale_held[c][buffer] && scale_at[c][buffer] != os)
          return 1'b0;
        scale_held[c][buffer] = 1'b1;
        scale_at[c][buffer] = os;
      end
      held[buffer] = os;
      held_valid[buffer] = 1'b1;
      hold_end[buffer] = anchor_cycle + SCALE_HOLD;
      last_anchor = anchor_cycle;

      for (int k = 0; k < group_pairs[g]; k++) begin
        pair_at[first_pair + k * PAIR_INTERVAL] = group_first[g] + k;
        pair_set_at[first_pair + k * PAIR_INTERVAL] = set;
      end
      last_read[set] = first_pair + (group_pairs[g] - 1) * PAIR_INTERVAL;
      next_pair = last_read[set] + PAIR_INTERVAL;
      schedule_pairs += group_pairs[g];
    end
    schedule_end = next_pair + CHAIN_LATENCY + 8;
    for (int c = START; c < next_pair; c++)
      if (anchor_at[c] != NONE && pair_at[c] != NONE)
        shared_cycles++;
    return 1'b1;
  endfunction

  // SCOREBOARD
  int cycle;
  int issue_cycle [];
  int seen_correct [];
  int seen_fma [];
  int seen_requant [];
  bit vector_failed [];
  bit vector_issued [];
  int errors_printed;
  int stray;                              // outputs with no pair behind them
  int issue_index;
  int index;
  int reset_cycle = 1 << 30;              // cycle of the reset in mid-flight, if the mode has one

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void report(int index, string what, logic [31:0] actual, logic [31:0] expected);
    vector_failed[index] = 1'b1;
    if (errors_printed < 20)
      $display("MISMATCH vector %0d %s: got %08h, expected %08h", index, what, actual, expected);
    errors_printed++;
  endfunction

  function automatic bit known_tag(logic [TAG_WIDTH-1:0] tag);
    int number;
    if ($isunknown(tag) || tag >= TAG_WIDTH'(vector_count))
      return 1'b0;
    number = int'(tag);
    return vector_issued[number];
  endfunction

  function automatic void unknown_tag(string unit, logic [TAG_WIDTH-1:0] tag);
    if (errors_printed < 20)
      $display("MISMATCH %s gave tag %h, which no pair carries", unit, tag);
    errors_printed++;
    stray++;
  endfunction

  // A known tag is judged, unless the reset between its input and this
  // output should have dropped it.
  function automatic bit judged(string unit, logic [TAG_WIDTH-1:0] tag);
    int number;
    if (!known_tag(tag)) begin
      unknown_tag(unit, tag);
      return 1'b0;
    end
    number = int'(tag);
    if (cycle >= reset_cycle && issue_cycle[number] < reset_cycle) begin
      report(number, {unit, " output after the reset"}, cycle, reset_cycle);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && pair_valid) begin
      issue_index = int'(pair_tag);
      issue_cycle[issue_index] = cycle;
      vector_issued[issue_index] = 1'b1;
    end

    if (rst_n && correct_valid && judged("piu_correct", correct_out_tag)) begin
      index = int'(correct_out_tag);
      seen_correct[index]++;
      if (cycle - issue_cycle[index] != CORRECT_LATENCY)
        report(index, "piu_correct latency", cycle - issue_cycle[index], CORRECT_LATENCY);
      if (!same_value(correct_p, field_p(index)))
        report(index, "P", correct_p, field_p(index));
      if (!same_value(correct_c, field_c(index)))
        report(index, "C", correct_c, field_c(index));
      if (correct_special !== field_input_special(index))
        report(index, "piu_correct special", correct_special, field_input_special(index));
    end

    if (rst_n && fma_valid && judged("piu_fma", fma_tag)) begin
      index = int'(fma_tag);
      seen_fma[index]++;
      if (cycle - issue_cycle[index] != CORRECT_LATENCY + FMA_LATENCY)
        report(index, "piu_fma latency", cycle - issue_cycle[index], CORRECT_LATENCY + FMA_LATENCY);
      if (!same_value(fma_y, field_y(index)))
        report(index, "y", fma_y, field_y(index));
      if (fma_special !== field_input_special(index))
        report(index, "piu_fma special", fma_special, field_input_special(index));
    end

    if (rst_n && requant_valid && judged("piu_requant", requant_tag)) begin
      index = int'(requant_tag);
      seen_requant[index]++;
      if (cycle - issue_cycle[index] != CHAIN_LATENCY)
        report(index, "piu_requant latency", cycle - issue_cycle[index], CHAIN_LATENCY);
      if (requant_byte !== field_byte(index))
        report(index, "byte", requant_byte, field_byte(index));
      if (requant_special !== (field_input_special(index) | field_nan_result(index)))
        report(index, "piu_requant special", requant_special, field_input_special(index) | field_nan_result(index));
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, away from the edge that samples
  // them. Outside its valid cycle a field, and a SCALE outside its hold,
  // carries fresh noise, so a value read at the wrong time shows.
  int unsigned noise_state = 32'h2545_F491;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  task automatic drive_cycle(int c);
    logic [319:0] line;
    for (int b = 0; b < 2; b++)
      scale[b] <= c < schedule_end && scale_held[c][b] ? scale_at[c][b] : noise();

    anchor_valid <= 1'b0;
    anchor_set <= 2'(noise());
    anchor_sa <= 16'(noise());
    anchor_ba <= 16'(noise());
    anchor_ra <= 14'(noise());
    if (c < schedule_end && anchor_at[c] != NONE) begin
      line = vectors[anchor_at[c]];
      anchor_valid <= 1'b1;
      anchor_set <= 2'(anchor_set_at[c]);
      anchor_sa <= line[287:272];
      anchor_ba <= line[271:256];
      anchor_ra <= line[253:240];
    end

    pair_valid <= 1'b0;
    pair_set <= 2'(noise());
    pair_sb <= 16'(noise());
    pair_bb <= 16'(noise());
    pair_rb <= 14'(noise());
    pair_tag <= noise();
    if (c < schedule_end && pair_at[c] != NONE) begin
      line = vectors[pair_at[c]];
      pair_valid <= 1'b1;
      pair_set <= 2'(pair_set_at[c]);
      pair_sb <= line[239:224];
      pair_bb <= line[223:208];
      pair_rb <= line[205:192];
      pair_tag <= TAG_WIDTH'(pair_at[c]);
    end
  endtask

  string cases_file;
  string reuse_file;
  int passed;
  int failed;
  int mode_failed;
  int dropped;
  int origin;                             // value of cycle at the schedule's cycle 0
  int stop;

  task automatic read_vectors(string path, int digits);
    int file;
    int status;
    string line;
    logic [319:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      running = 1'b0;
      @(stopped);
    end
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status > 0 && line.substr(0, 1) != "//") begin
        while (line.len() > 0 && (line.getc(line.len() - 1) == 8'h0A || line.getc(line.len() - 1) == 8'h0D))
          line = line.substr(0, line.len() - 2);
        status = $sscanf(line, "%h", value);
        if (line.len() != digits || status != 1) begin
          $display("%s: line '%s' is not %0d hex digits", path, line, digits);
          $display("0 passed, 1 failed");
          running = 1'b0;
          @(stopped);
        end
        vectors.push_back(value);
      end
    end
    $fclose(file);
  endtask

  task automatic run_mode(int mode);
    bit reuse;
    bit early;
    string name;
    string timing;

    reuse = mode != ARITH;
    early = mode == REUSE_EARLY;
    name = reuse ? "reused anchors" : "a set a vector";
    timing = early ? "early" : "late";
    group_vectors(reuse);
    if (!build_schedule(early, mode == REUSE_RESET ? RESET_AT_PAIR : vector_count)) begin
      $display("mode %0d: the schedule puts two SCALE values on one buffer", mode);
      failed++;
      return;
    end
    issue_cycle = new[vector_count];
    seen_correct = new[vector_count];
    seen_fma = new[vector_count];
    seen_requant = new[vector_count];
    vector_failed = new[vector_count];
    vector_issued = new[vector_count];

    // Every mode starts from a reset of 8 cycles, after which the unit's
    // own checks are armed. The schedule's cycle 0 is the first edge after it.
    @(negedge clk);
    drive_cycle(schedule_end);
    rst_n <= 1'b0;
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    origin = cycle;

    // The reset run stops its traffic with a reset in mid-flight, after
    // which nothing that went in before it may come out.
    stop = mode == REUSE_RESET ? schedule_end - CHAIN_LATENCY - 8 - 2 * PAIR_INTERVAL : schedule_end;
    reset_cycle = mode == REUSE_RESET ? origin + stop : 1 << 30;
    for (int c = 0; c < schedule_end; c++) begin
      drive_cycle(c < stop ? c : schedule_end);
      if (c == stop && mode == REUSE_RESET)
        rst_n <= 1'b0;
      if (c == stop + 8)
        rst_n <= 1'b1;
      @(negedge clk);
    end
    drive_cycle(schedule_end);
    repeat (CHAIN_LATENCY + 8) @(negedge clk);

    // Every pair must have come out once, save those that the reset dropped.
    mode_failed = 0;
    dropped = 0;
    for (int v = 0; v < vector_count; v++) begin
      if (!vector_issued[v])
        continue;
      if (issue_cycle[v] + CHAIN_LATENCY >= reset_cycle)
        dropped++;
      else if (seen_correct[v] != 1 || seen_fma[v] != 1 || seen_requant[v] != 1) begin
        if (errors_printed < 20)
          $display("MISMATCH vector %0d came out %0d, %0d and %0d times", v, seen_correct[v], seen_fma[v],
                   seen_requant[v]);
        errors_printed++;
        vector_failed[v] = 1'b1;
      end
      if (vector_failed[v])
        mode_failed++;
      else
        passed++;
    end
    mode_failed += stray;
    stray = 0;
    failed += mode_failed;
    $display("mode %0d (%s, anchors %s): %0d pairs in %0d cycles, %0d failed%s", mode, name, timing, schedule_pairs,
             schedule_end, mode_failed, mode == REUSE_RESET ? $sformatf(", %0d dropped by the reset", dropped) : "");
    $display("mode %0d limits: %0d at the lead, %0d in the old terms' last cycle, %0d SCALE after hold, %0d shared",
             mode, tight_lead, tight_after, tight_scale, shared_cycles);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_file))
      cases_file = "tests/cases/arith.hex";
    if (!$value$plusargs("reuse=%s", reuse_file))
      reuse_file = "tests/cases/arith_reuse.hex";
    read_vectors(cases_file, 80);
    arith_count = vectors.size();
    read_vectors(reuse_file, 80);
    vector_count = vectors.size();
    $display("%0d vectors from %s, %0d from %s", arith_count, cases_file, vector_count - arith_count, reuse_file);
    if (arith_count == 0 || vector_count == arith_count) begin
      $display("0 passed, 1 failed");
      running = 1'b0;
      @(stopped);
    end

    passed = 0;
    failed = 0;
    for (int mode = 0; mode < MODES; mode++)
      run_mode(mode);

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    if (running) begin
      $display("watchdog expired");
      $display("0 passed, 1 failed");
      $finish(0);
    end
  end

endmodule
