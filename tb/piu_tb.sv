`timescale 1ns/1ps

// Self-checking testbench of the PIU, driven and observed at its ports alone.
module piu_tb;

  // LIMITS
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_SAMPLES = 1024;
  localparam real REG_PERIOD = 10.0;        // ns
  localparam int CORE_RESET_CYCLES = 16;    // minimum lengths of the resets
  localparam int REG_RESET_CYCLES = 4;
  localparam int REG_TIMEOUT = 64;          // reg_clk cycles for one register transfer
  localparam int PENDING_LIMIT = 24;        // reg_clk cycles for PENDING to fall
  localparam int EGRESS_PATIENCE = 6000;    // clk cycles with out_ready high and no word
  localparam int SHOWN = 8;                 // mismatches printed in full
  localparam int TRAFFIC_SAMPLES = 24;      // samples of the random set sent around resets
  localparam int SWEEP_CYCLES = 96;         // clk cycles after a SCALE write swept by resets
  localparam int SWEEP_STEP = 3;
  localparam real SKEW = 0.1;               // ns from a rising edge to a change of a bench output

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCALE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5049_5501;
  localparam int PENDING_BIT = 8;

  // VALUES
  localparam logic [31:0] SCALE_RESET = 32'h3F80_0000;     // 1.0
  localparam logic [31:0] SCALE_HALF = 32'h3F00_0000;
  localparam logic [31:0] SCALE_TWO = 32'h4000_0000;
  localparam logic [31:0] SCALE_HUGE = 32'h7F00_0000;      // 2**127
  localparam logic [31:0] SCALE_NAN = 32'h7FC0_0000;
  localparam logic [31:0] SCALE_SUBNORMAL_ROWS = 32'h4A00_0000;   // 2**21
  localparam logic [15:0] FP16_ONE = 16'h3C00;
  localparam logic [15:0] FP16_INFINITY = 16'h7C00;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [39:0]  in_side = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         out_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  piu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_side   (in_side),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int violations;

  piu_port_monitor u_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .violations (violations)
  );

  // RUN SETTINGS
  string test_name;
  int seed = 1;
  bit changed_rounding = 1'b0;             // expect the requantization change
  bit trace = 1'b0;                         // print every accepted beat, word and register transfer
  real clk_period = 0.88888;
  real clk_half;
  real reg_phase;
  longint watchdog_cycles = 100000;

  // COUNTERS
  longint cycle = 0;
  longint reg_cycle = 0;
  int errors = 0;
  int mismatches = 0;
  int words_checked = 0;
  int vectors_checked = 0;
  int samples_opened = 0;
  int core_resets = 0;
  int register_resets = 0;

  always @(posedge clk)
    cycle++;

  always @(posedge reg_clk)
    reg_cycle++;

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      abort($sformatf("watchdog: run still going after %0d clk cycles", watchdog_cycles));

  // The calling process stops here, since $finish ends the run only at the
  // end of the time step.
  task automatic abort(string why);
    $display("ERROR %0t ps: %s", $time, why);
    report();
    $display("BENCH FAIL");
    $finish;
    forever
      @(posedge clk);
  endtask

  function automatic void error(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ps: %s", $time, what);
  endfunction

  function automatic void report();
    $display("RESULT %s: %0d words in %0d vectors checked, %0d mismatched, %0d errors, %0d port violations",
             test_name, words_checked, vectors_checked, mismatches, errors, violations);
    $display("RESULT %s: %0d samples opened, %0d core resets, %0d register resets, %0d clk cycles",
             test_name, samples_opened, core_resets, register_resets, cycle);
  endfunction

  // RANDOM NUMBERS
  // A bench-owned xorshift keeps every run the same on every simulator.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [15:0] random_subnormal();
    return {1'(next_random()), 5'd0, 10'(random_range(1, 1023))};
  endfunction

  // A normal FP16 value from 2**-8 to just under 2**4.
  function automatic logic [15:0] random_normal();
    return {1'(next_random()), 5'(random_range(7, 18)), 10'(next_random())};
  endfunction

  function automatic real random_fraction();
    return 0.2 + 0.6 * real'(next_random() % 1000) / 1000.0;
  endfunction

  // TEST DATA
  // Beats, words and samples of the loaded set, followed by the samples that
  // the bench builds itself. A sample's beats run up to the next opening beat.
  logic [295:0] beat_memory [MAX_BEATS];
  logic [131:0] word_memory [MAX_WORDS];
  logic [95:0]  sample_memory [MAX_SAMPLES];
  logic [31:0]  status_memory [1];
  int beat_total = 0;
  int word_total = 0;
  int sample_total = 0;
  int file_beats = 0;
  int file_samples = 0;
  logic [1:0] file_status = '0;

  logic [31:0] sample_scale [MAX_SAMPLES];
  bit sample_any_scale [MAX_SAMPLES];       // a vector of one row, so SCALE does not matter
  int sample_first_beat [MAX_SAMPLES];
  int sample_beats [MAX_SAMPLES];
  int sample_first_word [MAX_SAMPLES];
  int sample_words [MAX_SAMPLES];
  longint sample_done [MAX_SAMPLES];       // cycle of the last egress word
  int opening_sample [MAX_BEATS];          // sample + 1 at its opening beat, else 0

  // Every line after the comment line holds exactly the given number of hex
  // digits, since $readmemh would take a short line or an x digit silently.
  task automatic check_lines(input string path, input int digits, output int count);
    int handle;
    int number;
    string line;
    byte character;

    handle = $fopen(path, "r");
    if (handle == 0)
      abort($sformatf("test data %s is missing", path));
    number = 0;
    count = 0;
    while ($fgets(line, handle) != 0) begin
      number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == 8'h0A || line.getc(line.len() - 1) == 8'h0D))
        line = line.substr(0, line.len() - 2);
      if (number == 1) begin
        if (line.len() < 2 || line.substr(0, 1) != "//")
          abort($sformatf("%s: the first line is not a comment", path));
        continue;
      end
      if (line.len() != digits)
        abort($sformatf("%s line %0d: %0d characters where %0d hex digits belong", path, number, line.len(),
                        digits));
      for (int i = 0; i < digits; i++) begin
        character = line.getc(i);
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
              || (character >= "A" && character <= "F")))
          abort($sformatf("%s line %0d: %c is not a hex digit", path, number, character));
      end
      count++;
    end
    $fclose(handle);
  endtask

  task automatic load_set(string name);
    string stem;
    string word_file;
    logic [39:0] side;
    int last;
    int beat_lines;
    int word_lines;
    int sample_lines;
    int status_lines;

    stem = {"tests/cases/", name};
    word_file = changed_rounding ? {stem, ".words_changed.hex"} : {stem, ".words.hex"};
    check_lines({stem, ".beats.hex"}, 74, beat_lines);
    check_lines(word_file, 33, word_lines);
    check_lines({stem, ".samples.hex"}, 24, sample_lines);
    check_lines({stem, ".status.hex"}, 8, status_lines);
    if (beat_lines > MAX_BEATS || word_lines > MAX_WORDS || sample_lines >= MAX_SAMPLES || status_lines != 1)
      abort($sformatf("%s: %0d beats, %0d words, %0d samples and %0d status lines", name, beat_lines, word_lines,
                      sample_lines, status_lines));

    for (int i = 0; i < MAX_BEATS; i++)
      beat_memory[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++)
      word_memory[i] = '1;
    for (int i = 0; i < MAX_SAMPLES; i++)
      sample_memory[i] = '1;
    status_memory[0] = '1;
    $readmemh({stem, ".beats.hex"}, beat_memory);
    $readmemh(word_file, word_memory);
    $readmemh({stem, ".samples.hex"}, sample_memory);
    $readmemh({stem, ".status.hex"}, status_memory);

    // SAMPLE TABLE
    file_samples = 0;
    while (file_samples < MAX_SAMPLES && sample_memory[file_samples] !== '1)
      file_samples++;
    if (file_samples == 0 || file_samples == MAX_SAMPLES)
      abort($sformatf("%s: %0d sample lines", name, file_samples));
    for (int s = 0; s < file_samples; s++) begin
      sample_scale[s] = sample_memory[s][95:64];
      sample_any_scale[s] = 1'b0;
      sample_first_beat[s] = int'(sample_memory[s][63:48]);
      sample_beats[s] = int'(sample_memory[s][47:32]);
      sample_first_word[s] = int'(sample_memory[s][31:16]);
      sample_words[s] = int'(sample_memory[s][15:0]);
      if (s > 0 && (sample_first_beat[s] != sample_first_beat[s - 1] + sample_beats[s - 1]
                    || sample_first_word[s] != sample_first_word[s - 1] + sample_words[s - 1]))
        abort($sformatf("%s: sample %0d does not follow sample %0d", name, s, s - 1));
      if (sample_beats[s] == 0 || sample_words[s] < 4)
        abort($sformatf("%s: sample %0d has %0d beats and %0d words", name, s, sample_beats[s], sample_words[s]));
    end
    last = file_samples - 1;
    beat_total = sample_first_beat[last] + sample_beats[last];
    word_total = sample_first_word[last] + sample_words[last];
    if (sample_first_word[0] != 0 || beat_total != beat_lines || word_total != word_lines
        || file_samples != sample_lines)
      abort($sformatf("%s: the sample table does not cover the %0d beats and %0d words", name, beat_lines,
                      word_lines));

    // FILE LENGTHS
    if (beat_memory[beat_total - 1] === '1 || (beat_total < MAX_BEATS && beat_memory[beat_total] !== '1))
      abort($sformatf("%s: the beat file does not hold exactly %0d beats", name, beat_total));
    if (word_memory[word_total - 1] === '1 || (word_total < MAX_WORDS && word_memory[word_total] !== '1))
      abort($sformatf("%s: the word file does not hold exactly %0d words", name, word_total));
    if (status_memory[0] === '1)
      abort($sformatf("%s: no status line", name));
    file_status = status_memory[0][1:0];

    // OPENING BEATS AND LAST WORDS
    for (int b = 0; b < beat_total; b++)
      opening_sample[b] = 0;
    for (int s = 0; s < file_samples; s++) begin
      side = beat_memory[sample_first_beat[s]][295:256];
      if (side[36:32] != 5'd0 || side[39])
        abort($sformatf("%s: sample %0d does not open on a first beat of row 0", name, s));
      opening_sample[sample_first_beat[s]] = s + 1;
      for (int w = 0; w < sample_words[s]; w++)
        if (word_memory[sample_first_word[s] + w][131:129] != 3'b000
            || word_memory[sample_first_word[s] + w][128] != (w == sample_words[s] - 1))
          abort($sformatf("%s: word %0d of sample %0d has a wrong last flag", name, w, s));
    end

    file_beats = beat_total;
    sample_total = file_samples;
    $display("SET %s: %0d samples, %0d beats, %0d words, status %b", name, file_samples, beat_total, word_total,
             file_status);
  endtask

  // BENCH-BUILT SAMPLES
  function automatic logic [39:0] side_of(int row, bit int4, bit last, bit second, logic [15:0] scale,
                                          logic [15:0] bias);
    return {second, last, int4, row[4:0], bias, scale};
  endfunction

  function automatic void append_beat(logic [39:0] side, logic [255:0] data);
    if (beat_total >= MAX_BEATS) begin
      error("no room for another beat");
      return;
    end
    beat_memory[beat_total] = {side, data};
    opening_sample[beat_total] = 0;
    beat_total++;
  endfunction

  function automatic void append_word(bit last, logic [127:0] data);
    if (word_total >= MAX_WORDS) begin
      error("no room for another word");
      return;
    end
    word_memory[word_total] = {3'b000, last, data};
    word_total++;
  endfunction

  function automatic int open_sample_entry(logic [31:0] scale);
    int sample;
    if (sample_total >= MAX_SAMPLES - 1) begin
      error("no room for another sample");
      sample_total--;
    end
    sample = sample_total;
    sample_total++;
    sample_scale[sample] = scale;
    sample_any_scale[sample] = 1'b0;
    sample_first_beat[sample] = beat_total;
    sample_first_word[sample] = word_total;
    return sample;
  endfunction

  function automatic void close_sample_entry(int sample);
    sample_beats[sample] = beat_total - sample_first_beat[sample];
    sample_words[sample] = word_total - sample_first_word[sample];
    opening_sample[sample_first_beat[sample]] = sample + 1;
  endfunction

  // Significand and exponent of a finite FP16 value, value = significand * 2**exponent.
  function automatic void split_half(input logic [15:0] half, output longint significand, output int exponent);
    if (half[14:10] == 5'd0) begin
      significand = longint'(half[9:0]);
      exponent = -24;
    end else begin
      significand = longint'({1'b1, half[9:0]});
      exponent = int'(half[14:10]) - 25;
    end
    if (half[15])
      significand = -significand;
  endfunction

  // An integer rounded to a 24-bit significand, to nearest with ties to even.
  function automatic longint round_significand(longint value);
    longint magnitude;
    longint kept;
    longint dropped;
    longint halfway;
    int width;
    int shift;

    magnitude = value < 0 ? -value : value;
    width = 0;
    while (width < 63 && (magnitude >>> width) != 0)
      width++;
    if (width <= 24)
      return value;
    shift = width - 24;
    kept = magnitude >>> shift;
    dropped = magnitude & ((longint'(1) <<< shift) - 1);
    halfway = longint'(1) <<< (shift - 1);
    if (dropped > halfway || (dropped == halfway && kept % 2 != 0))
      kept++;
    magnitude = kept <<< shift;
    return value < 0 ? -magnitude : magnitude;
  endfunction

  // Byte of a pair with SCALE = 2**k and the anchor's bias zero. With a zero
  // dense-row bias and one row scale a power of two every step is exact, so
  // y = SCALE*sa*sb*D. With a dense-row bias b, both row scales are 1.0 and
  // the anchor's row sum is 1, so C = SCALE*b exactly and y = SCALE*(D + b)
  // rounded once.
  function automatic logic [7:0] probe_byte(logic [31:0] scale, logic [15:0] anchor_scale, logic [15:0] dense_scale,
                                            logic [15:0] dense_bias, int product);
    longint anchor_significand;
    longint dense_significand;
    longint bias_significand;
    longint value;
    longint half;
    longint rest;
    int anchor_exponent;
    int dense_exponent;
    int bias_exponent;
    int exponent;
    int lowest;

    lowest = changed_rounding ? -127 : -128;
    if (scale[30:23] == 8'hFF || anchor_scale[14:10] == 5'h1F || dense_scale[14:10] == 5'h1F
        || dense_bias[14:10] == 5'h1F)
      return 8'h00;
    if (dense_bias[14:0] == 15'd0) begin
      split_half(anchor_scale, anchor_significand, anchor_exponent);
      split_half(dense_scale, dense_significand, dense_exponent);
      value = anchor_significand * dense_significand * longint'(product);
      exponent = anchor_exponent + dense_exponent;
    end else begin
      split_half(dense_bias, bias_significand, bias_exponent);
      if (bias_exponent >= 0) begin
        value = longint'(product) + (bias_significand <<< bias_exponent);
        exponent = 0;
      end else begin
        value = (longint'(product) <<< -bias_exponent) + bias_significand;
        exponent = bias_exponent;
      end
      value = round_significand(value);
    end
    exponent += int'(scale[30:23]) - 127;
    if (value == 0)
      return 8'h00;

    // ROUNDING
    if (exponent >= 0) begin
      if (exponent > 16)
        value = value > 0 ? 1000 : -1000;
      else
        value = value <<< exponent;
    end else if (exponent < -60)
      value = 0;
    else begin
      half = longint'(1) <<< (-exponent - 1);
      rest = value & ((longint'(1) <<< -exponent) - 1);
      value = value >>> -exponent;
      if (rest > half || (rest == half && (!changed_rounding || value % 2 != 0)))
        value++;
    end
    if (value > 127)
      value = 127;
    if (value < lowest)
      value = lowest;
    return 8'(value);
  endfunction

  function automatic void append_dense_words(logic [7:0] dense [64]);
    logic [127:0] word;
    for (int w = 0; w < 4; w++) begin
      for (int m = 0; m < 16; m++)
        word[8 * m +: 8] = dense[16 * w + m];
      append_word(1'b0, word);
    end
  endfunction

  function automatic void append_dense_beats(logic [7:0] dense [64], bit last, logic [15:0] scale = FP16_ONE,
                                             logic [15:0] bias = 16'h0000);
    logic [255:0] first_half;
    logic [255:0] second_half;
    for (int e = 0; e < 32; e++) begin
      first_half[8 * e +: 8] = dense[e];
      second_half[8 * e +: 8] = dense[32 + e];
    end
    append_beat(side_of(0, 1'b0, last, 1'b0, scale, bias), first_half);
    append_beat({1'b1, 2'(next_random()), 5'd0, 32'(next_random())}, second_half);
  endfunction

  // Two rows: a random int8 dense row, and an anchor row of int8 or int4
  // format with a single element of 1, so D is one element of the dense row.
  function automatic int build_probe(logic [31:0] scale, logic [15:0] anchor_scale, logic [15:0] dense_scale = FP16_ONE,
                                     int largest = 60, logic [15:0] dense_bias = 16'h0000);
    int sample;
    int position;
    int product;
    bit anchor_int4;
    logic [7:0] dense [64];
    logic [255:0] data;
    logic [127:0] word;

    sample = open_sample_entry(scale);
    for (int e = 0; e < 64; e++)
      dense[e] = 8'(next_random());
    position = random_range(0, 63);
    product = random_range(largest < 5 ? 1 : 5, largest);
    if (dense_bias[14:0] != 15'd0)
      product |= 1;
    if (next_random() % 2 == 1)
      product = -product;
    dense[position] = 8'(product);
    anchor_int4 = next_random() % 2 == 1;

    // ROWS
    append_dense_beats(dense, 1'b0, dense_scale, dense_bias);
    if (anchor_int4) begin
      data = '0;
      data[4 * position +: 4] = 4'd1;
      append_beat(side_of(1, 1'b1, 1'b1, 1'b0, anchor_scale, 16'h0000), data);
    end else begin
      data = '0;
      if (position < 32)
        data[8 * position +: 8] = 8'd1;
      append_beat(side_of(1, 1'b0, 1'b1, 1'b0, anchor_scale, 16'h0000), data);
      data = '0;
      if (position >= 32)
        data[8 * (position - 32) +: 8] = 8'd1;
      append_beat({1'b1, 2'(next_random()), 5'd1, 32'(next_random())}, data);
    end

    // VECTOR
    append_dense_words(dense);
    word = '0;
    word[7:0] = probe_byte(scale, anchor_scale, dense_scale, dense_bias, product);
    append_word(1'b1, word);
    close_sample_entry(sample);
    return sample;
  endfunction

  // A complete dense row and then a bad beat, so the sample closes with F = 1.
  function automatic int build_cut_sample();
    int sample;
    logic [7:0] dense [64];

    sample = open_sample_entry(SCALE_RESET);
    sample_any_scale[sample] = 1'b1;
    for (int e = 0; e < 64; e++)
      dense[e] = 8'(next_random());
    append_dense_beats(dense, 1'b0);
    append_beat(side_of(5, 1'b0, 1'b0, 1'b0, FP16_ONE, 16'h0000), {8{32'(next_random())}});
    append_dense_words(dense);
    word_memory[word_total - 1][128] = 1'b1;
    close_sample_entry(sample);
    return sample;
  endfunction

  // A dense row alone, closed by its last flag.
  function automatic int build_single_row();
    int sample;
    logic [7:0] dense [64];

    sample = open_sample_entry(SCALE_RESET);
    sample_any_scale[sample] = 1'b1;
    for (int e = 0; e < 64; e++)
      dense[e] = 8'(next_random());
    append_dense_beats(dense, 1'b1);
    append_dense_words(dense);
    word_memory[word_total - 1][128] = 1'b1;
    close_sample_entry(sample);
    return sample;
  endfunction

  // A first beat of row 3 with no sample open.
  function automatic int build_stray_beat();
    append_beat(side_of(3, 1'b0, 1'b0, 1'b0, FP16_ONE, 16'h0000), {8{32'(next_random())}});
    return beat_total - 1;
  endfunction

  // SCOREBOARD
  int expected [$];                         // samples opened since the last core reset
  int word_in_vector = 0;
  int egress_idle = 0;

  function automatic void open_sample(int sample);
    expected.push_back(sample);
    samples_opened++;
  endfunction

  function automatic void check_word(logic last, logic [127:0] data);
    int sample;
    logic [131:0] wanted;

    if (expected.size() == 0) begin
      error($sformatf("egress word %h (last %b) with no vector expected", data, last));
      return;
    end
    sample = expected[0];
    wanted = word_memory[sample_first_word[sample] + word_in_vector];
    words_checked++;
    if (trace)
      $display("TRACE %0t ps: word %0d of sample %0d, last %b %h", $time, word_in_vector, sample, last, data);
    if (wanted[128] !== last || wanted[127:0] !== data) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("MISMATCH %0t ps: sample %0d word %0d: expected last %b %h, got last %b %h",
                 $time, sample, word_in_vector, wanted[128], wanted[127:0], last, data);
    end
    word_in_vector++;
    if (word_in_vector == sample_words[sample]) begin
      sample_done[sample] = cycle;
      vectors_checked++;
      word_in_vector = 0;
      void'(expected.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && out_valid === 1'b1 && out_ready === 1'b1) begin
      check_word(out_last, out_data);
      egress_idle = 0;
    end else if (rst_n && out_ready === 1'b1 && expected.size() != 0) begin
      egress_idle++;
      if (egress_idle > EGRESS_PATIENCE)
        abort($sformatf("no egress word for %0d cycles with sample %0d expected", egress_idle, expected[0]));
    end
  end

  // A core reset drops every vector in flight.
  always @(negedge rst_n) begin
    expected.delete();
    word_in_vector = 0;
    egress_idle = 0;
  end

  // EGRESS BACKPRESSURE
  int ready_mode = 0;                       // 0 held high, 1 short stalls, 2 short and long stalls
  int ready_hold = 0;
  int ready_draw;
  bit ready_next = 1'b1;

  always @(posedge clk) begin
    if (ready_mode == 0)
      out_ready <= 1'b1;
    else begin
      if (ready_hold == 0) begin
        ready_draw = random_range(0, 999);
        if (ready_mode == 2 && ready_draw < 3) begin
          ready_next = 1'b0;
          ready_hold = random_range(200, 1200);
        end else if (ready_draw < 300) begin
          ready_next = 1'b0;
          ready_hold = random_range(1, 12);
        end else begin
          ready_next = 1'b1;
          ready_hold = random_range(1, 24);
        end
      end
      ready_hold--;
      out_ready <= ready_next;
    end
  end

  // REGISTER PORT
  logic [31:0] register_scale = SCALE_RESET;   // SCALE as the register holds it
  bit register_busy = 1'b0;

  always @(negedge reg_rst_n)
    register_scale = SCALE_RESET;

  // Bench outputs change SKEW after a rising edge, never at it. With at_once
  // the request is raised at once, not after the next edge, and the caller
  // already holds the port.
  task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, input bit at_once = 1'b0);
    int waited;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    if (!at_once) begin
      while (register_busy)
        @(posedge reg_clk);
      register_busy = 1'b1;
      @(posedge reg_clk);
      #(SKEW);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (reg_rst_n)
        waited++;
      if (waited > REG_TIMEOUT)
        abort($sformatf("no reg_ack for a %s of address %h", kind, address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if (trace)
      $display("TRACE %0t ps: register %s of %h, data %h, read %h", $time, kind, address, data, read_data);
    #(SKEW);
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (write && address[11:2] == ADDR_SCALE[11:2])
      register_scale = data;
    if (write && read_data !== 32'h0)
      error($sformatf("reg_rdata %h on the acknowledge of a write", read_data));
    register_busy = 1'b0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, bit at_once = 1'b0);
    logic [31:0] ignored;
    register_transfer(1'b1, address, data, ignored, at_once);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    register_transfer(1'b0, address, 32'h0, data, at_once);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what,
                                 bit at_once = 1'b0);
    logic [31:0] data;
    register_read(address, data, at_once);
    if ((data & mask) !== (value & mask))
      error($sformatf("%s: address %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic wait_pending();
    logic [31:0] status;
    longint start;
    start = reg_cycle;
    forever begin
      register_read(ADDR_STATUS, status);
      if (!status[PENDING_BIT])
        break;
      if (reg_cycle - start > PENDING_LIMIT) begin
        error($sformatf("STATUS.PENDING still 1 after %0d reg_clk cycles", reg_cycle - start));
        break;
      end
    end
  endtask

  // Events reach STATUS within 4 reg_clk cycles, so wait 5 before reading.
  task automatic check_status(logic [1:0] bits, string what);
    logic [31:0] status;
    repeat (5)
      @(posedge reg_clk);
    wait_pending();
    register_read(ADDR_STATUS, status);
    if (status[1:0] !== bits)
      error($sformatf("%s: STATUS %h, expected FRAME %b and SPECIAL %b", what, status, bits[0], bits[1]));
  endtask

  task automatic clear_status(logic [1:0] bits);
    register_write(ADDR_STATUS, 32'(bits));
    wait_pending();
  endtask

  // INGRESS
  bit hold_openings = 1'b0;                 // no opening beat while a register reset is planned
  bit opening_busy = 1'b0;
  bit skip_to_opening = 1'b0;               // after a core reset, jump to the next sample
  bit immediate_scale = 1'b0;               // after a SCALE write, wait 4 clk cycles instead of PENDING
  bit alternate_scale = 1'b0;
  int gap_percent = 0;
  int gap_longest = 1;

  task automatic write_scale(logic [31:0] value);
    register_write(ADDR_SCALE, value);
    if (immediate_scale) begin
      // More than 3 clk cycles after the write's edge the core must use it.
      repeat (4)
        @(posedge clk);
    end else
      wait_pending();
    if (alternate_scale)
      immediate_scale = !immediate_scale;
  endtask

  // Ingress tasks start and end at a rising edge of clk.
  task automatic idle_ingress();
    #(SKEW);
    in_valid = 1'b0;
    @(posedge clk);
  endtask

  task automatic prepare_opening(int sample);
    if (hold_openings) begin
      idle_ingress();
      while (hold_openings)
        @(posedge clk);
    end
    opening_busy = 1'b1;
    if (!sample_any_scale[sample] && register_scale != sample_scale[sample]) begin
      #(SKEW);
      in_valid = 1'b0;
      write_scale(sample_scale[sample]);
      @(posedge clk);
    end
  endtask

  task automatic offer_beat(int beat);
    #(SKEW);
    in_valid = 1'b1;
    in_side = beat_memory[beat][295:256];
    in_data = beat_memory[beat][255:0];
    do
      @(posedge clk);
    while (in_ready !== 1'b1);
    if (trace)
      $display("TRACE %0t ps: beat %0d accepted, side %h", $time, beat, beat_memory[beat][295:256]);
    if (opening_sample[beat] != 0)
      open_sample(opening_sample[beat] - 1);
  endtask

  task automatic send_beats(int first, int stop);
    int beat;
    beat = first;
    skip_to_opening = 1'b0;
    @(posedge clk);
    while (beat < stop) begin
      if (gap_percent > 0 && random_range(0, 99) < gap_percent)
        repeat (random_range(1, gap_longest))
          idle_ingress();
      if (opening_sample[beat] != 0)
        prepare_opening(opening_sample[beat] - 1);
      offer_beat(beat);
      opening_busy = 1'b0;
      beat++;

      // The beat held across a core reset was taken. If it opened a sample,
      // that sample is sent whole.
      if (skip_to_opening) begin
        skip_to_opening = 1'b0;
        if (opening_sample[beat - 1] == 0)
          while (beat < stop && opening_sample[beat] == 0)
            beat++;
      end
    end
    #(SKEW);
    in_valid = 1'b0;
  endtask

  task automatic send_sample(int sample);
    send_beats(sample_first_beat[sample], sample_first_beat[sample] + sample_beats[sample]);
  endtask

  task automatic send_beat(int beat);
    send_beats(beat, beat + 1);
  endtask

  // The quiet tail gives a stray word time to show up as unexpected.
  task automatic drain(int tail = 64);
    while (expected.size() != 0)
      @(posedge clk);
    repeat (tail)
      @(posedge clk);
  endtask

  task automatic hold_ingress_openings();
    hold_openings = 1'b1;
    while (opening_busy)
      @(posedge clk);
  endtask

  // RESETS
  // Each pulse is asserted inside a cycle and held for exactly the minimum length.
  task automatic pulse_core_reset();
    core_resets++;
    if (trace)
      $display("TRACE %0t ps: rst_n falls", $time);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset();
    register_resets++;
    if (trace)
      $display("TRACE %0t ps: reg_rst_n falls", $time);
    reg_rst_n = 1'b0;
    #(REG_RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  // The reset falls in a cycle in which the port's output is high, once with
  // the synchronizer in use and once bypassed by scan_mode. scan_mode returns
  // to 0 while the reset is still low.
  task automatic core_reset_while_ready(bit test_mode);
    @(posedge clk);
    #(SKEW);
    scan_mode = test_mode;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      #(SKEW);
    end
    core_resets++;
    rst_n = 1'b0;
    #(0.5 * clk_period);
    scan_mode = 1'b0;
    #((CORE_RESET_CYCLES - 0.5) * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic register_reset_while_acknowledging(bit test_mode);
    take_register_port();
    @(posedge reg_clk);
    #(SKEW);
    scan_mode = test_mode;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    do begin
      @(posedge reg_clk);
      #(SKEW);
    end while (reg_ack !== 1'b1);
    register_resets++;
    reg_rst_n = 1'b0;
    #(0.5 * REG_PERIOD);
    scan_mode = 1'b0;
    reg_req = 1'b0;
    #((REG_RESET_CYCLES - 0.5) * REG_PERIOD);
    reg_rst_n = 1'b1;
    register_busy = 1'b0;
  endtask

  task automatic inside_clk_cycle();
    @(posedge clk);
    #(clk_period * random_fraction());
  endtask

  task automatic take_register_port();
    while (register_busy)
      @(posedge reg_clk);
    register_busy = 1'b1;
  endtask

  // A request in the first reg_clk cycle after the release: a read of ID or
  // SCALE, or a SCALE write of the given value.
  task automatic access_after_register_reset(int kind, logic [31:0] value);
    case (kind)
      0: expect_register(ADDR_SCALE, '1, SCALE_RESET, "SCALE right after a register reset", 1'b1);
      1: expect_register(ADDR_ID, '1, ID_VALUE, "ID right after a register reset", 1'b1);
      default: register_write(ADDR_SCALE, value, 1'b1);
    endcase
  endtask

  task automatic core_resets_in_traffic(int count);
    repeat (count) begin
      repeat (random_range(100, 500))
        @(posedge clk);
      #(clk_period * random_fraction());
      pulse_core_reset();
      if (next_random() % 2 == 1)
        skip_to_opening = 1'b1;
    end
  endtask

  task automatic register_resets_in_traffic(int count, logic [31:0] traffic_scale);
    int kind;
    repeat (count) begin
      repeat (random_range(100, 500))
        @(posedge clk);
      hold_ingress_openings();
      take_register_port();
      @(posedge reg_clk);
      #(REG_PERIOD * random_fraction());
      pulse_register_reset();
      kind = random_range(0, 2);
      access_after_register_reset(kind, traffic_scale);
      if (kind == 2)
        wait_pending();
      hold_openings = 1'b0;
    end
  endtask

  // Both resets overlap, in either order or together, each at its minimum length.
  task automatic both_resets(int kind, logic [31:0] value);
    real offset;
    offset = REG_PERIOD * real'(random_range(-10, 10)) / 10.0;
    fork
      begin
        if (offset > 0)
          #(offset);
        pulse_core_reset();
      end
      begin
        if (offset < 0)
          #(-offset);
        pulse_register_reset();
        access_after_register_reset(kind, value);
      end
    join
  endtask

  task automatic both_resets_in_traffic(int count, logic [31:0] traffic_scale);
    int kind;
    repeat (count) begin
      repeat (random_range(100, 500))
        @(posedge clk);
      hold_ingress_openings();
      take_register_port();
      inside_clk_cycle();
      kind = random_range(0, 2);
      both_resets(kind, traffic_scale);
      if (kind == 2)
        wait_pending();
      hold_openings = 1'b0;
      if (next_random() % 2 == 1)
        skip_to_opening = 1'b1;
    end
  endtask

  // START
  // Both resets fall shortly after time 0, before the first clock edge, so
  // that the asynchronous assertion acts on whatever state the design starts in.
  task automatic start_up();
    real core_release;
    real register_release;
    #(SKEW);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_release = 20.0 * clk_period + real'(random_range(0, 40));
    register_release = reg_phase + 5.0 * REG_PERIOD + real'(random_range(0, 20));
    fork
      begin
        #(core_release);
        rst_n = 1'b1;
      end
      begin
        #(register_release);
        reg_rst_n = 1'b1;
      end
    join
    repeat (4)
      @(posedge reg_clk);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after reset");
    expect_register(ADDR_CONFIG, 32'h0000_0FFF, 32'h0000_0410, "CONFIG after reset");
    expect_register(ADDR_SCALE, '1, SCALE_RESET, "SCALE after reset");
    check_status(2'b00, "STATUS after reset");
  endtask

  // TESTS
  task automatic run_set(string name);
    load_set(name);
    send_beats(0, file_beats);
    drain();
    check_status(file_status, {name, " set"});
  endtask

  task automatic run_workload(string name);
    longint interval;
    longint longest;
    string intervals;

    ready_mode = 0;
    gap_percent = 0;
    run_set(name);

    // The first four vectors include the fill of the partitions and their row
    // buffers, so the steady state is counted from s = 4, the first sample
    // that follows a complete sample in its own partition.
    if (file_samples < 9)
      abort($sformatf("%s: %0d samples are too few for a steady state", name, file_samples));
    longest = 0;
    intervals = "";
    for (int s = 4; s + 4 < file_samples; s++) begin
      interval = sample_done[s + 4] - sample_done[s];
      intervals = {intervals, $sformatf(" %0d", interval)};
      if (interval > longest)
        longest = interval;
    end
    $display("INTERVALS %s, last egress word of s to that of s+4, s = 4 to %0d:%s", name, file_samples - 5,
             intervals);
    $display("FIGURE cycles_per_4_samples %0d", longest);
  endtask

  task automatic run_malformed();
    int sample;
    int stray;

    run_set("malformed");

    // WRITE ONE TO CLEAR
    // SCALE is set first, so that no transfer follows the clear and the
    // clear request must not outlive its own transfer.
    write_scale(SCALE_RESET);
    clear_status(2'b00);
    check_status(2'b01, "FRAME after writing 0");
    clear_status(2'b01);
    check_status(2'b00, "FRAME after writing 1");

    // STRAY BEAT AFTER A NORMAL CLOSE
    sample = build_probe(SCALE_RESET, FP16_ONE);
    stray = build_stray_beat();
    send_sample(sample);
    send_beat(stray);
    drain();
    check_status(2'b01, "FRAME after a stray beat that follows a normal close");
    clear_status(2'b01);

    // STRAY BEATS AFTER A BAD BEAT ARE SILENT
    sample = build_cut_sample();
    stray = build_stray_beat();
    send_sample(sample);
    drain();
    check_status(2'b01, "FRAME after a bad beat");
    clear_status(2'b01);
    send_beat(stray);
    check_status(2'b00, "FRAME after a stray beat that follows a bad beat");

    // STRAY BEAT AFTER A CORE RESET
    sample = build_single_row();
    send_sample(sample);
    drain();
    inside_clk_cycle();
    pulse_core_reset();
    check_status(2'b00, "FRAME after a core reset");
    send_beat(build_stray_beat());
    check_status(2'b00, "FRAME after a stray beat that follows a core reset");
    sample = build_probe(SCALE_RESET, FP16_ONE);
    send_sample(sample);
    drain();
  endtask

  task automatic run_stalls();
    ready_mode = 2;
    gap_percent = 25;
    gap_longest = 8;
    run_set("random");
  endtask

  task automatic run_scales();
    logic [31:0] first;
    logic [31:0] second;

    // REGISTER MAP
    expect_register(12'h003, '1, ID_VALUE, "ID with address bits [1:0] set");
    expect_register(12'h010, '1, 32'h0, "unmapped address 0x010");
    expect_register(12'hFFC, '1, 32'h0, "unmapped address 0xFFC");
    register_write(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'hFFC, '1, 32'h0, "unmapped address 0xFFC after a write");
    register_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
    register_write(ADDR_CONFIG, 32'h0);
    expect_register(ADDR_CONFIG, 32'h0000_0FFF, 32'h0000_0410, "CONFIG after a write");
    register_write(12'h006, SCALE_TWO);
    expect_register(ADDR_SCALE, '1, SCALE_TWO, "SCALE written with address bits [1:0] set");
    expect_register(12'h005, '1, SCALE_TWO, "SCALE read with address bits [1:0] set");
    register_write(ADDR_STATUS, 32'h0000_0100);
    wait_pending();

    // REQUESTS BACK TO BACK
    // reg_req stays high from one request to the next.
    take_register_port();
    @(posedge reg_clk);
    #(SKEW);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    do
      @(posedge reg_clk);
    while (reg_ack !== 1'b1);
    first = reg_rdata;
    #(SKEW);
    reg_addr = ADDR_SCALE;
    do
      @(posedge reg_clk);
    while (reg_ack !== 1'b1);
    second = reg_rdata;
    #(SKEW);
    reg_req = 1'b0;
    register_busy = 1'b0;
    if (first !== ID_VALUE || second !== SCALE_TWO)
      error($sformatf("requests back to back read %h and %h", first, second));

    // SET
    // Half the SCALE changes wait for PENDING, the other half offer the opening
    // beat 4 clk cycles after the write.
    alternate_scale = 1'b1;
    run_set("scales");
    alternate_scale = 1'b0;
    immediate_scale = 1'b0;
    expect_register(ADDR_SCALE, '1, sample_scale[file_samples - 1], "SCALE after the set");
  endtask

  // The set is sent four times with a single-row sample between passes, so
  // that every sample runs once in each partition.
  task automatic run_special();
    int sample;

    load_set("special");
    for (int pass = 0; pass < 4; pass++) begin
      send_beats(0, file_beats);
      send_sample(build_single_row());
    end
    drain();
    check_status(file_status, "special set");

    // WRITE ONE TO CLEAR
    // SCALE stays as it is from the clear to the next event, so no transfer
    // follows the clear.
    write_scale(SCALE_HALF);
    clear_status(2'b00);
    check_status(2'b10, "SPECIAL after writing 0");
    clear_status(2'b10);
    check_status(2'b00, "SPECIAL after writing 1");
    sample = build_probe(SCALE_HALF, FP16_INFINITY);
    send_sample(sample);
    drain();
    check_status(2'b10, "SPECIAL after an infinite row scale");
    clear_status(2'b10);
    check_status(2'b00, "SPECIAL cleared after an infinite row scale");

    // ROW SCALES IN EVERY PARTITION
    // SCALE = 2**21 and D = 1 or -1 put a subnormal row scale of m * 2**-24
    // at m/8, mostly short of saturation, so that a wrong low-order bit of
    // its conversion shows in the byte. Probes of one kind go in runs of four
    // consecutive samples, so that each kind reaches every partition.
    write_scale(SCALE_SUBNORMAL_ROWS);
    for (int i = 0; i < 8; i++) begin
      repeat (4)
        send_sample(build_probe(SCALE_SUBNORMAL_ROWS, random_subnormal(), FP16_ONE, 1));
      repeat (4)
        send_sample(build_probe(SCALE_SUBNORMAL_ROWS, FP16_ONE, random_subnormal(), 1));
    end
    write_scale(SCALE_RESET);
    for (int i = 0; i < 8; i++) begin
      repeat (4)
        send_sample(build_probe(SCALE_RESET, random_normal(), FP16_ONE));
      repeat (4)
        send_sample(build_probe(SCALE_RESET, FP16_ONE, random_normal()));
    end

    // ROUNDING OF THE FUSED MULTIPLY-ADD
    // SCALE = 0.5 and an odd D put 0.5*D on a requantization tie, and a
    // small dense-row bias b then decides on which side of it y is rounded.
    write_scale(SCALE_HALF);
    for (int i = 0; i < 16; i++)
      repeat (4)
        send_sample(build_probe(SCALE_HALF, FP16_ONE, FP16_ONE, 60, {1'(next_random()), 5'd0, 10'(random_range(1, 127))}));
    drain();
    check_status(2'b00, "SPECIAL after finite row scales");

    // OVERFLOW ALONE LEAVES SPECIAL CLEAR
    sample = build_probe(SCALE_HUGE, FP16_ONE);
    send_sample(sample);
    drain();
    check_status(2'b00, "SPECIAL after an infinite result of finite inputs");

    // NAN SCALE
    sample = build_probe(SCALE_NAN, FP16_ONE);
    send_sample(sample);
    drain();
    check_status(2'b10, "SPECIAL after a NaN SCALE");
    clear_status(2'b10);
    check_status(2'b00, "SPECIAL cleared after a NaN SCALE");
  endtask

  // A SCALE write, then a reset that starts m clk cycles after the write's
  // edge, and a probe whose byte shows the scale in use afterwards. A
  // transfer takes at most 8 reg_clk cycles, so m runs over 96 clk cycles in
  // steps of SWEEP_STEP, from an offset that the seed picks.
  task automatic sweep_core_reset();
    logic [31:0] value;
    int sample;
    for (int m = seed % SWEEP_STEP; m < SWEEP_CYCLES; m += SWEEP_STEP) begin
      value = register_scale == SCALE_TWO ? SCALE_HALF : SCALE_TWO;
      sample = build_probe(value, FP16_ONE);
      register_write(ADDR_SCALE, value);
      repeat (m)
        @(posedge clk);
      #(clk_period * random_fraction());
      fork
        pulse_core_reset();
        begin
          @(posedge clk);
          send_sample(sample);
        end
      join
      drain(8);
      expect_register(ADDR_SCALE, '1, value, "SCALE after a core reset in its transfer");
    end
  endtask

  task automatic sweep_register_reset();
    int sample;
    bit read_first;
    read_first = 1'b1;
    for (int m = seed % SWEEP_STEP; m < SWEEP_CYCLES; m += SWEEP_STEP) begin
      register_write(ADDR_SCALE, SCALE_TWO);
      repeat (m)
        @(posedge clk);
      #(clk_period * random_fraction());
      take_register_port();
      if (read_first) begin
        // The probe is offered during the reset, so it must take the reset SCALE.
        sample = build_probe(SCALE_RESET, FP16_ONE);
        fork
          begin
            pulse_register_reset();
            access_after_register_reset(0, SCALE_RESET);
          end
          begin
            repeat (4)
              @(posedge clk);
            send_sample(sample);
          end
        join
      end else begin
        sample = build_probe(SCALE_HALF, FP16_ONE);
        pulse_register_reset();
        access_after_register_reset(2, SCALE_HALF);
        wait_pending();
        send_sample(sample);
      end
      read_first = !read_first;
      drain(8);
    end
  endtask

  task automatic sweep_both_resets();
    int sample;
    int kind;
    kind = 0;
    for (int m = seed % SWEEP_STEP; m < SWEEP_CYCLES; m += SWEEP_STEP) begin
      sample = build_probe(SCALE_RESET, FP16_ONE);
      register_write(ADDR_SCALE, SCALE_TWO);
      repeat (m)
        @(posedge clk);
      #(clk_period * random_fraction());
      take_register_port();
      fork
        begin
          fork
            pulse_core_reset();
            pulse_register_reset();
          join
          access_after_register_reset(kind, SCALE_RESET);
        end
        begin
          repeat (4)
            @(posedge clk);
          send_sample(sample);
        end
      join
      kind = 1 - kind;
      drain(8);
    end
  endtask

  task automatic run_resets_core();
    int sample;
    logic [31:0] traffic_scale;

    // RANDOM TRAFFIC, THEN RESETS AT RANDOM CYCLES
    load_set("random");
    traffic_scale = sample_scale[0];
    ready_mode = 1;
    gap_percent = 10;
    gap_longest = 4;
    fork
      send_beats(0, sample_first_beat[TRAFFIC_SAMPLES]);
      core_resets_in_traffic(2);
    join
    drain();
    check_status(2'b00, "STATUS after traffic with core resets");
    expect_register(ADDR_SCALE, '1, traffic_scale, "SCALE after core resets");

    // FRAME AND SPECIAL CLEARED, SCALE KEPT
    ready_mode = 0;
    gap_percent = 0;
    sample = build_probe(SCALE_TWO, FP16_INFINITY);
    send_sample(sample);
    send_beat(build_stray_beat());
    drain();
    check_status(2'b11, "STATUS before a core reset");
    inside_clk_cycle();
    pulse_core_reset();
    check_status(2'b00, "STATUS after a core reset");
    expect_register(ADDR_SCALE, '1, SCALE_TWO, "SCALE after a core reset");

    // INGRESS RESUMES WITH SCALE UNCHANGED
    sample = build_probe(SCALE_TWO, FP16_ONE);
    send_sample(sample);
    drain();

    // RESET WITH in_ready HIGH
    core_reset_while_ready(1'b0);
    core_reset_while_ready(1'b1);
    sample = build_probe(SCALE_TWO, FP16_ONE);
    send_sample(sample);
    drain();

    // CORE RESET IN EACH CYCLE OF A SCALE TRANSFER
    sweep_core_reset();
    check_status(2'b00, "STATUS after the core reset sweep");
  endtask

  task automatic run_resets_register();
    int sample;
    logic [31:0] traffic_scale;

    // FRAME SET BEFORE THE TRAFFIC
    load_set("random");
    traffic_scale = sample_scale[0];
    sample = build_probe(SCALE_RESET, FP16_ONE);
    send_sample(sample);
    send_beat(build_stray_beat());
    drain();
    check_status(2'b01, "FRAME before register resets");

    // RANDOM TRAFFIC, THEN RESETS AT RANDOM CYCLES
    ready_mode = 1;
    gap_percent = 10;
    gap_longest = 4;
    fork
      send_beats(0, sample_first_beat[TRAFFIC_SAMPLES]);
      register_resets_in_traffic(2, traffic_scale);
    join
    drain();
    check_status(2'b01, "FRAME kept over register resets");

    // RESET WITH reg_ack HIGH
    register_reset_while_acknowledging(1'b0);
    register_reset_while_acknowledging(1'b1);
    expect_register(ADDR_SCALE, '1, SCALE_RESET, "SCALE after a reset in an acknowledge cycle");

    // REGISTER RESET IN EACH CYCLE OF A SCALE TRANSFER
    ready_mode = 0;
    gap_percent = 0;
    sweep_register_reset();
    check_status(2'b01, "FRAME after the register reset sweep");
  endtask

  task automatic run_resets_both();
    int sample;
    logic [31:0] traffic_scale;
    logic [31:0] status;

    // RANDOM TRAFFIC, THEN RESETS AT RANDOM CYCLES
    load_set("random");
    traffic_scale = sample_scale[0];
    ready_mode = 1;
    gap_percent = 10;
    gap_longest = 4;
    fork
      send_beats(0, sample_first_beat[TRAFFIC_SAMPLES]);
      both_resets_in_traffic(2, traffic_scale);
    join
    drain();
    check_status(2'b00, "STATUS after traffic with both resets");
    ready_mode = 0;
    gap_percent = 0;

    // REGISTER SIDE RELEASED FIRST, SCALE WRITTEN IN THE CORE RESET
    // The sample waits at the port across the release of rst_n and must
    // take the SCALE written while the core was in reset.
    sample = build_probe(SCALE_TWO, FP16_ONE);
    take_register_port();
    inside_clk_cycle();
    core_resets++;
    rst_n = 1'b0;
    pulse_register_reset();
    register_write(ADDR_SCALE, SCALE_TWO, 1'b1);
    register_read(ADDR_STATUS, status);
    if (!status[PENDING_BIT])
      error("STATUS.PENDING is 0 while the core is in reset");
    fork
      send_sample(sample);
      begin
        repeat (8)
          @(posedge clk);
        #(clk_period * random_fraction());
        rst_n = 1'b1;
      end
    join
    drain();
    expect_register(ADDR_SCALE, '1, SCALE_TWO, "SCALE written in a core reset");

    // CORE SIDE RELEASED FIRST
    sample = build_probe(SCALE_RESET, FP16_ONE);
    take_register_port();
    inside_clk_cycle();
    core_resets++;
    register_resets++;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
        send_sample(sample);
      end
      begin
        #(3.0 * REG_RESET_CYCLES * REG_PERIOD);
        reg_rst_n = 1'b1;
        access_after_register_reset(0, SCALE_RESET);
      end
    join
    drain();

    // BOTH RESETS IN EACH CYCLE OF A SCALE TRANSFER
    sweep_both_resets();
    check_status(2'b00, "STATUS after the reset sweep");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_int8";
    void'($value$plusargs("seed=%d", seed));
    changed_rounding = $test$plusargs("changed");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", clk_period))
      $display("NOTE no +period_ns, clk runs at %.5f ns", clk_period);
    clk_half = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_period = 2.0 * clk_half;

    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + 32'(test_name.getc(i));
    if (random_state == 0)
      random_state = 1;
    reg_phase = real'(random_range(0, 99)) / 10.0;
    $display("RUN %s: seed %0d, clk %.3f ns, reg_clk 10 ns with phase %.1f ns", test_name, seed, clk_period,
             reg_phase);

    fork
      forever
        #(clk_half) clk = ~clk;
      begin
        #(reg_phase);
        forever
          #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    case (test_name)
      "workload_int8", "workload_int4", "workload_mixed": watchdog_cycles = 40000;
      "stalls": watchdog_cycles = 120000;
      default: watchdog_cycles = 80000;
    endcase

    start_up();
    case (test_name)
      "workload_int8", "workload_int4", "workload_mixed": run_workload(test_name);
      "sizes": run_set("sizes");
      "malformed": run_malformed();
      "stalls": run_stalls();
      "scales": run_scales();
      "special": run_special();
      "resets_core": run_resets_core();
      "resets_register": run_resets_register();
      "resets_both": run_resets_both();
      default: abort($sformatf("unknown test %s", test_name));
    endcase

    report();
    if (words_checked == 0)
      error("no egress word was checked");
    if (errors == 0 && mismatches == 0 && violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
