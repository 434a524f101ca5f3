// Unit testbench of the partition, driven from the project's case sets.
module piu_part_tb;
  import piu_pkg::*;

  parameter int LANES = 16;

  localparam int INTERVAL = 64 / LANES;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_SAMPLES = 64;
  localparam int MAX_PAIRS = 8192;
  localparam int SETS = 9;
  localparam int CHECKS = 10;
  localparam int F_STEADY = 27;
  localparam int CYCLES_LIMIT = 1404 + 16;           // 351 pairs x 4 cycles and the switch allowance

  // CLOCK AND DEVICE
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         row_we = 1'b0;
  logic [5:0]   row_addr = '0;
  logic [255:0] row_data = '0;
  logic         row_meta_we = 1'b0;
  logic [4:0]   row_meta_addr = '0;
  logic [45:0]  row_meta_data = '0;
  logic         row_meta_int4 = 1'b0;
  logic         row_done = 1'b0;
  logic [5:0]   row_count = '0;
  logic [31:0]  row_scale = '0;
  logic         row_free;
  logic         res_valid;
  logic [7:0]   res_data;
  logic         res_last;
  logic         res_special;
  logic [7:0]   scan_out;

  always #5 clk = ~clk;

  piu_part #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_we        (row_we),
    .row_addr      (row_addr),
    .row_data      (row_data),
    .row_meta_we   (row_meta_we),
    .row_meta_addr (row_meta_addr),
    .row_meta_data (row_meta_data),
    .row_meta_int4 (row_meta_int4),
    .row_done      (row_done),
    .row_count     (row_count),
    .row_scale     (row_scale),
    .row_free      (row_free),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_special   (res_special),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CASE SET
  logic [295:0] beats [MAX_BEATS];
  logic [131:0] words [MAX_WORDS];
  logic [95:0]  samples [MAX_SAMPLES];
  int           sample_total;

  // Rows of each sample as the partition must see them
  int           rows [MAX_SAMPLES];
  logic [31:0]  os [MAX_SAMPLES];
  logic [255:0] row_word [MAX_SAMPLES][32][2];
  logic         row_int4 [MAX_SAMPLES][32];
  logic [15:0]  row_scale_of [MAX_SAMPLES][32];
  logic [15:0]  row_bias_of [MAX_SAMPLES][32];
  int           row_sum [MAX_SAMPLES][32];
  int           element [MAX_SAMPLES][32][64];

  // CHECK TALLY
  string check_name [CHECKS];
  int    errors [CHECKS];
  int    passed = 0;
  int    failed = 0;

  localparam int BYTES = 0;
  localparam int LAST = 1;
  localparam int SPECIAL = 2;
  localparam int DOT = 3;
  localparam int TERMS = 4;
  localparam int DEPTH = 5;
  localparam int SPACING = 6;
  localparam int FREE = 7;
  localparam int COMPLETE = 8;
  localparam int THROUGHPUT = 9;

  initial begin
    check_name[BYTES] = "result bytes";
    check_name[LAST] = "res_last";
    check_name[SPECIAL] = "res_special";
    check_name[DOT] = "dot products at piu_fma";
    check_name[TERMS] = "anchor and pair inputs of piu_correct";
    check_name[DEPTH] = "issue to res_valid";
    check_name[SPACING] = "interval between bytes";
    check_name[FREE] = "row_free credits";
    check_name[COMPLETE] = "every byte once";
    check_name[THROUGHPUT] = "cycles a sample";
  end

  function automatic void fail(int check, string message);
    errors[check]++;
    if (errors[check] <= 5) begin
      $display("  error (%s): %s", check_name[check], message);
    end
  endfunction

  // PSEUDO-RANDOM GAPS
  int unsigned random_state = 32'h1234_5678;

  function automatic int next_random(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  // FP16 AND FP32 SPECIAL VALUES
  function automatic bit special16(logic [15:0] value);
    return value[14:10] == 5'h1F;
  endfunction

  function automatic bit special32(logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  // SAMPLE PARSING
  // A well-formed sample is its rows in order, an int8 row in two beats. Fields
  // of a second beat other than the row index and beat flag are ignored.
  function automatic void parse_sample(int s);
    int first;
    int count;
    int r;
    logic [39:0] side;
    logic [255:0] data;
    logic open;
    logic last;
    int sum;

    first = int'(samples[s][63:48]);
    count = int'(samples[s][47:32]);
    os[s] = samples[s][95:64];
    rows[s] = 0;
    open = 1'b1;
    last = 1'b0;
    for (int n = first; n < first + count && open; n++) begin
      side = beats[n][295:256];
      data = beats[n][255:0];
      r = int'(side[36:32]);
      if (!side[39]) begin
        row_word[s][r][0] = data;
        row_int4[s][r] = side[37];
        row_scale_of[s][r] = side[15:0];
        row_bias_of[s][r] = side[31:16];
        last = side[38];
        if (side[37]) begin
          for (int e = 0; e < 64; e++) begin
            element[s][r][e] = int'(signed'(data[4*e +: 4]));
          end
        end else begin
          for (int e = 0; e < 32; e++) begin
            element[s][r][e] = int'(signed'(data[8*e +: 8]));
          end
        end
      end else begin
        row_word[s][r][1] = data;
        for (int e = 0; e < 32; e++) begin
          element[s][r][32+e] = int'(signed'(data[8*e +: 8]));
        end
      end
      if (side[37] || side[39]) begin
        sum = 0;
        for (int e = 0; e < 64; e++) begin
          sum += element[s][r][e];
        end
        row_sum[s][r] = sum;
        rows[s] = r + 1;
        if (last || r == 31) begin
          open = 1'b0;
        end
      end
    end
  endfunction

  function automatic int pair_count(int s);
    return rows[s] * (rows[s] - 1) / 2;
  endfunction

  function automatic int expected_byte(int s, int k);
    int position;
    logic [131:0] line;

    position = 64 + k;
    line = words[int'(samples[s][31:16]) + position / 16];
    return int'(line[8*(position % 16) +: 8]);
  endfunction

  function automatic int dot(int s, int i, int j);
    int sum;

    sum = 0;
    for (int e = 0; e < 64; e++) begin
      sum += element[s][i][e] * element[s][j][e];
    end
    return sum;
  endfunction

  // PAIR POINTERS
  // The result, piu_correct and piu_fma monitors each walk the pairs of the
  // set in order with a pointer of their own.
  localparam int RESULT_POINTER = 0;
  localparam int CORRECT_POINTER = 1;
  localparam int FMA_POINTER = 2;

  int pointer_sample [3];
  int pointer_pair [3];
  int pointer_anchor [3];
  int pointer_stream [3];

  function automatic void pointer_skip(int n);
    pointer_pair[n] = 0;
    pointer_anchor[n] = 1;
    pointer_stream[n] = 0;
    while (pointer_sample[n] < sample_total && pair_count(pointer_sample[n]) == 0) begin
      pointer_sample[n]++;
    end
  endfunction

  function automatic void pointer_start(int n);
    pointer_sample[n] = 0;
    pointer_skip(n);
  endfunction

  function automatic void pointer_step(int n);
    pointer_pair[n]++;
    pointer_stream[n]++;
    if (pointer_stream[n] == pointer_anchor[n]) begin
      pointer_anchor[n]++;
      pointer_stream[n] = 0;
    end
    if (pointer_pair[n] == pair_count(pointer_sample[n])) begin
      pointer_sample[n]++;
      pointer_skip(n);
    end
  endfunction

  // MONITORS
  int       cycle = 0;
  int       opened = 0;
  int       freed = 0;
  int       issue_time [MAX_PAIRS];
  int       issue_count = 0;
  int       result_count = 0;
  int       last_result_cycle = -1000;
  int       last_sample_pairs = 0;
  int       tight_switches = 0;           // a sample's first byte at the pair interval after the last one's
  int       short_switches = 0;           // the same between samples of three pairs or fewer
  int       sample_end [MAX_SAMPLES];
  logic     monitoring = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    // ROW_FREE CREDITS
    if (rst_n && row_free) begin
      freed++;
      if (monitoring && freed > opened) begin
        fail(FREE, $sformatf("row_free pulse %0d with only %0d samples opened", freed, opened));
      end
    end

    if (monitoring) begin

      // ISSUE TIMES
      if (dut.pair_issue) begin
        if (issue_count < MAX_PAIRS) begin
          issue_time[issue_count] = cycle;
        end
        issue_count++;
      end

      // CORRECTION TERM INPUTS
      // A pair reads the terms of its set before an anchor input of the same
      // cycle replaces them.
      if (dut.u_correct.pair_valid) begin
        if (pointer_sample[CORRECT_POINTER] >= sample_total) begin
          fail(TERMS, "piu_correct pair input beyond the last pair");
        end else begin
          check_terms(CORRECT_POINTER);
          pointer_step(CORRECT_POINTER);
        end
      end
      if (dut.u_correct.anchor_valid) begin
        record_anchor();
      end

      // DOT PRODUCTS
      if (dut.u_fma.in_valid) begin
        if (pointer_sample[FMA_POINTER] >= sample_total) begin
          fail(DOT, "piu_fma input beyond the last pair");
        end else begin
          check_dot(FMA_POINTER);
          pointer_step(FMA_POINTER);
        end
      end

      // RESULT BYTES
      if (res_valid) begin
        if (pointer_sample[RESULT_POINTER] >= sample_total) begin
          fail(COMPLETE, $sformatf("extra result byte %02x", res_data));
        end else begin
          check_result(RESULT_POINTER);
          pointer_step(RESULT_POINTER);
        end
      end
    end
  end

  // TERM SETS
  // The latest anchor input of each set, with the SCALE of the set's buffer
  // in the input cycle. It is recorded after the pairs of its cycle are
  // checked, since such a pair still reads the old terms.
  int          set_cycle [TERM_SETS];
  logic [15:0] set_sa [TERM_SETS];
  logic [15:0] set_ba [TERM_SETS];
  logic [13:0] set_ra [TERM_SETS];
  logic [31:0] set_os [TERM_SETS];

  function automatic void clear_sets();
    for (int t = 0; t < TERM_SETS; t++) begin
      set_cycle[t] = -1;
    end
  endfunction

  function automatic void record_anchor();
    int t;

    t = int'(dut.u_correct.anchor_set);
    set_cycle[t] = cycle;
    set_sa[t] = dut.u_correct.anchor_sa;
    set_ba[t] = dut.u_correct.anchor_ba;
    set_ra[t] = dut.u_correct.anchor_ra;
    set_os[t] = dut.u_correct.scale[t / 2];
  endfunction

  function automatic void check_terms(int n);
    int s;
    int i;
    int j;
    int t;

    s = pointer_sample[n];
    i = pointer_anchor[n];
    j = pointer_stream[n];
    t = int'(dut.u_correct.pair_set);
    if (set_cycle[t] < 0) begin
      fail(TERMS, $sformatf("sample %0d pair (%0d, %0d): set %0d not written since the set began", s, i, j, t));
    end else if (set_cycle[t] > cycle - ANCHOR_LEAD) begin
      fail(TERMS, $sformatf("sample %0d pair (%0d, %0d): set %0d written %0d cycles before", s, i, j, t,
                            cycle - set_cycle[t]));
    end else if (set_os[t] !== os[s] || set_sa[t] !== row_scale_of[s][i] || set_ba[t] !== row_bias_of[s][i]
                 || set_ra[t] !== 14'(row_sum[s][i])) begin
      fail(TERMS, $sformatf("sample %0d pair (%0d, %0d): set %0d holds os %h sa %h ba %h ra %h", s, i, j, t,
                            set_os[t], set_sa[t], set_ba[t], set_ra[t]));
    end
    if (dut.u_correct.pair_sb !== row_scale_of[s][j] || dut.u_correct.pair_bb !== row_bias_of[s][j]
        || dut.u_correct.pair_rb !== 14'(row_sum[s][j])) begin
      fail(TERMS, $sformatf("sample %0d pair (%0d, %0d): sb %h bb %h rb %h", s, i, j, dut.u_correct.pair_sb,
                            dut.u_correct.pair_bb, dut.u_correct.pair_rb));
    end
  endfunction

  function automatic void check_dot(int n);
    int s;
    int expected;

    s = pointer_sample[n];
    expected = dot(s, pointer_anchor[n], pointer_stream[n]);
    if (dut.u_fma.in_d !== 22'(expected)) begin
      fail(DOT, $sformatf("sample %0d pair (%0d, %0d): D %0d, expected %0d", s, pointer_anchor[n],
                          pointer_stream[n], signed'(dut.u_fma.in_d), expected));
    end
    if (dut.u_fma.in_tag !== 1'(pointer_pair[n] == pair_count(s) - 1)) begin
      fail(DOT, $sformatf("sample %0d pair %0d: tag %b at piu_fma", s, pointer_pair[n], dut.u_fma.in_tag));
    end
  endfunction

  function automatic void check_result(int n);
    int s;
    int i;
    int j;
    int expected;
    bit special_input;
    bit is_last;

    s = pointer_sample[n];
    i = pointer_anchor[n];
    j = pointer_stream[n];
    expected = expected_byte(s, pointer_pair[n]);
    if (res_data !== 8'(expected)) begin
      fail(BYTES, $sformatf("sample %0d pair (%0d, %0d): byte %02x, expected %02x", s, i, j, res_data, 8'(expected)));
    end

    is_last = pointer_pair[n] == pair_count(s) - 1;
    if (res_last !== is_last) begin
      fail(LAST, $sformatf("sample %0d pair (%0d, %0d): res_last %b", s, i, j, res_last));
    end

    // A defined byte must be flagged, and a nonzero byte never is. A zero byte
    // from finite inputs may be a NaN result, so its flag is not checked.
    special_input = special32(os[s]) || special16(row_scale_of[s][i]) || special16(row_bias_of[s][i])
                    || special16(row_scale_of[s][j]) || special16(row_bias_of[s][j]);
    if (special_input && res_special !== 1'b1) begin
      fail(SPECIAL, $sformatf("sample %0d pair (%0d, %0d): infinite or NaN input without res_special", s, i, j));
    end
    if (!special_input && expected != 0 && res_special !== 1'b0) begin
      fail(SPECIAL, $sformatf("sample %0d pair (%0d, %0d): res_special on byte %02x", s, i, j, expected));
    end

    if (result_count >= issue_count) begin
      fail(DEPTH, $sformatf("sample %0d pair (%0d, %0d): byte without an issue", s, i, j));
    end else if (result_count < MAX_PAIRS && cycle - issue_time[result_count] != RESULT_OUT) begin
      fail(DEPTH, $sformatf("sample %0d pair (%0d, %0d): %0d cycles from issue", s, i, j,
                            cycle - issue_time[result_count]));
    end
    result_count++;

    if (cycle - last_result_cycle < INTERVAL) begin
      fail(SPACING, $sformatf("bytes %0d cycles apart", cycle - last_result_cycle));
    end
    if (pointer_pair[n] == 0 && cycle - last_result_cycle == INTERVAL) begin
      tight_switches++;
      if (last_sample_pairs <= 3 && pair_count(s) <= 3) begin
        short_switches++;
      end
    end
    last_result_cycle = cycle;

    if (is_last) begin
      sample_end[s] = cycle;
      last_sample_pairs = pair_count(s);
    end
  endfunction

  // DRIVER
  // With done set, row_done goes with the last beat of the row. The driver
  // stops where it is when abort is set.
  logic abort = 1'b0;

  task automatic write_row(int s, int r, bit gaps, bit done);
    int beat_count;

    beat_count = row_int4[s][r] ? 1 : 2;
    for (int b = 0; b < beat_count && !abort; b++) begin
      row_we <= 1'b1;
      row_addr <= 6'(2 * r + b);
      row_data <= row_word[s][r][b];
      if (b == beat_count - 1) begin
        row_meta_we <= 1'b1;
        row_meta_addr <= 5'(r);
        row_meta_data <= {14'(row_sum[s][r]), row_bias_of[s][r], row_scale_of[s][r]};
        row_meta_int4 <= row_int4[s][r];
        if (done) begin
          row_done <= 1'b1;
          row_count <= 6'(rows[s]);
          row_scale <= os[s];
        end
      end
      @(posedge clk);
      row_we <= 1'b0;
      row_meta_we <= 1'b0;
      row_done <= 1'b0;
      row_data <= 'x;
      row_meta_data <= 'x;
      if (gaps) begin
        repeat (next_random(3) == 0 ? next_random(3) : 0) @(posedge clk);
      end
    end
  endtask

  task automatic drive_set(bit gaps);
    int delay;

    for (int s = 0; s < sample_total && !abort; s++) begin
      while (opened - freed >= 2 && !abort) begin
        @(posedge clk);
      end
      if (abort) begin
        break;
      end
      opened++;

      // With gaps, row_done comes up to three cycles after the last write,
      // and otherwise with it.
      delay = gaps ? next_random(5) - 1 : -1;
      for (int r = 0; r < rows[s] && !abort; r++) begin
        write_row(s, r, gaps && r != rows[s] - 1, r == rows[s] - 1 && delay < 0);
      end
      if (delay >= 0 && !abort) begin
        repeat (delay) @(posedge clk);
        row_done <= 1'b1;
        row_count <= 6'(rows[s]);
        row_scale <= os[s];
        @(posedge clk);
        row_done <= 1'b0;
      end
      row_count <= 'x;
      row_scale <= 'x;
    end
  endtask

  // Data lines of a case file. Verilator has no X, so the end of the data
  // cannot be found in the array that $readmemh filled.
  function automatic int line_count(string path);
    int file;
    int count;
    string line;

    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  // ONE SET
  // The sets of the added top bench keep their sample table in .vectors.hex.
  task automatic load_set(string directory, string name);
    int expected_pairs;
    string sample_file;

    sample_file = name inside {"scale_switch", "anchor_special", "anchor_density"} ? ".vectors.hex" : ".samples.hex";

    for (int n = 0; n < MAX_BEATS; n++) begin
      beats[n] = 'x;
    end
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      samples[n] = 'x;
    end
    $readmemh({directory, "/", name, ".beats.hex"}, beats);
    $readmemh({directory, "/", name, ".words.hex"}, words);
    $readmemh({directory, "/", name, sample_file}, samples);

    sample_total = line_count({directory, "/", name, sample_file});
    if (sample_total > MAX_SAMPLES) begin
      $display("%s: %0d samples, only %0d are run", name, sample_total, MAX_SAMPLES);
      sample_total = MAX_SAMPLES;
    end
    expected_pairs = 0;
    for (int s = 0; s < sample_total; s++) begin
      parse_sample(s);
      expected_pairs += pair_count(s);
      sample_end[s] = -1;
    end
    $display("%s: %0d samples, %0d pairs", name, sample_total, expected_pairs);

    for (int c = 0; c < CHECKS; c++) begin
      errors[c] = 0;
    end
    if (sample_total == 0) begin
      fail(COMPLETE, "no sample read from the case files");
    end
  endtask

  // The traffic starts in the first cycle after rst_n rises. With reset_first
  // clear the set follows the mid-traffic reset of the one before it.
  task automatic run_set(string directory, string name, bit gaps, bit measure, bit reset_first);
    int expected_pairs;
    int limit;
    int waited;
    int shortest;
    int longest;
    int measured;

    load_set(directory, name);
    expected_pairs = 0;
    for (int s = 0; s < sample_total; s++) begin
      expected_pairs += pair_count(s);
    end

    // RESET
    if (reset_first) begin
      rst_n <= 1'b0;
      monitoring <= 1'b0;
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
    end
    opened = 0;
    freed = 0;
    issue_count = 0;
    result_count = 0;
    last_result_cycle = -1000;
    tight_switches = 0;
    short_switches = 0;
    pointer_start(RESULT_POINTER);
    pointer_start(CORRECT_POINTER);
    pointer_start(FMA_POINTER);
    clear_sets();
    monitoring = 1'b1;

    // TRAFFIC
    drive_set(gaps);
    limit = expected_pairs * INTERVAL * 2 + 2000;
    waited = 0;
    while ((pointer_sample[RESULT_POINTER] < sample_total || freed < opened) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (RESULT_OUT + 8) @(posedge clk);
    $display("%s: %0d sample switches at the pair interval, %0d of them between samples of at most 3 pairs", name,
             tight_switches, short_switches);

    if (pointer_sample[RESULT_POINTER] < sample_total) begin
      fail(COMPLETE, $sformatf("timed out at sample %0d pair %0d", pointer_sample[RESULT_POINTER],
                                 pointer_pair[RESULT_POINTER]));
    end
    if (freed != opened) begin
      fail(FREE, $sformatf("%0d buffers freed for %0d samples", freed, opened));
    end
    if (issue_count != expected_pairs) begin
      fail(COMPLETE, $sformatf("%0d pairs issued, expected %0d", issue_count, expected_pairs));
    end

    // STEADY STATE
    // Cycles between the last bytes of consecutive samples at F = 27, from the
    // third sample on, when ingress keeps the next buffer full.
    if (measure) begin
      shortest = 1 << 30;
      longest = 0;
      measured = 0;
      for (int s = 2; s < sample_total; s++) begin
        if (rows[s] == F_STEADY && rows[s-1] == F_STEADY && sample_end[s] >= 0 && sample_end[s-1] >= 0) begin
          shortest = sample_end[s] - sample_end[s-1] < shortest ? sample_end[s] - sample_end[s-1] : shortest;
          longest = sample_end[s] - sample_end[s-1] > longest ? sample_end[s] - sample_end[s-1] : longest;
          measured++;
        end
      end
      if (measured == 0) begin
        fail(THROUGHPUT, "no pair of consecutive F = 27 samples to measure");
      end else begin
        $display("%s: cycles a sample at F = %0d over %0d samples: min %0d, max %0d, limit %0d", name, F_STEADY,
                 measured, shortest, longest, CYCLES_LIMIT);
        if (longest > CYCLES_LIMIT) begin
          fail(THROUGHPUT, $sformatf("%0d cycles a sample", longest));
        end
      end
    end

    for (int c = 0; c < CHECKS; c++) begin
      if (c == THROUGHPUT && !measure) begin
        continue;
      end
      if (errors[c] == 0) begin
        passed++;
        $display("  pass  %s: %s", name, check_name[c]);
      end else begin
        failed++;
        $display("  FAIL  %s: %s (%0d errors)", name, check_name[c], errors[c]);
      end
    end
  endtask

  // RESET IN MID-TRAFFIC
  // A set is cut by a reset of RESET_CYCLES after a given number of cycles.
  // From the second edge of the reset on, and until the next set starts, the
  // partition must give no result byte and no row_free pulse.
  localparam int RESET_CYCLES = 2;
  int quiet_errors;

  task automatic interrupt_set(string directory, string name, int cycles);
    load_set(directory, name);
    rst_n <= 1'b0;
    monitoring <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    opened = 0;
    freed = 0;

    abort = 1'b0;
    fork
      drive_set(1'b1);
      begin
        repeat (cycles) @(posedge clk);
        abort = 1'b1;
      end
    join
    row_we <= 1'b0;
    row_meta_we <= 1'b0;
    row_done <= 1'b0;
    $display("%s: reset after %0d cycles, with %0d samples opened and %0d buffers freed", name, cycles, opened,
             freed);

    quiet_errors = 0;
    rst_n <= 1'b0;
    @(posedge clk);
    for (int c = 0; c < RESET_CYCLES - 1 + 40; c++) begin
      if (c == RESET_CYCLES - 1) begin
        rst_n <= 1'b1;
      end
      @(posedge clk);
      if (res_valid || row_free) begin
        quiet_errors++;
      end
    end
    abort = 1'b0;
    if (quiet_errors == 0) begin
      passed++;
      $display("  pass  %s: quiet after a reset in mid-traffic", name);
    end else begin
      failed++;
      $display("  FAIL  %s: quiet after a reset in mid-traffic (%0d cycles with an output)", name, quiet_errors);
    end
  endtask

  // SETS
  initial begin
    string directory;
    string names [SETS];
    bit    gaps [SETS];
    bit    measure [SETS];

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    names[0] = "workload_int8";
    names[1] = "workload_int4";
    names[2] = "workload_mixed";
    names[3] = "sizes";
    names[4] = "scales";
    names[5] = "special";
    names[6] = "scale_switch";
    names[7] = "anchor_special";
    names[8] = "anchor_density";

    // The added sets run without gaps, so that short samples follow each
    // other with no idle pair slot where the row buffers allow.
    for (int n = 0; n < SETS; n++) begin
      gaps[n] = n >= 3 && n < 6;
      measure[n] = n < 3;
    end

    $display("piu_part unit test, LANES = %0d", LANES);
    for (int n = 0; n < SETS; n++) begin
      if (n == 3) begin
        interrupt_set(directory, "workload_mixed", 1000);
      end
      run_set(directory, names[n], gaps[n], measure[n], n != 3);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
