`timescale 1ns/1ps

// Added testbench of the PIU top: term sets prepared ahead, special anchors, dense switches, resets and rounding.
module piu_extra_tb;

  // LIMITS
  localparam real REG_PERIOD = 10.0;        // ns
  localparam real REG_PHASE = 2.7;
  localparam real SKEW = 0.1;               // ns from a rising edge to a change of a bench output
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int REG_TIMEOUT = 64;          // reg_clk cycles for one register transfer
  localparam int PENDING_LIMIT = 40;        // reg_clk cycles for PENDING to fall
  localparam int EGRESS_PATIENCE = 6000;    // clk cycles with a vector due and no word
  localparam longint WATCHDOG = 40000;      // clk cycles for a whole run
  localparam int SHOWN = 8;                 // mismatches printed in full

  // REGISTERS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCALE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5049_5501;
  localparam logic [31:0] SCALE_RESET = 32'h3F80_0000;
  localparam int PENDING_BIT = 8;

  // STEPS BETWEEN SAMPLES
  localparam int STEP_CHECK = 1;            // drain, compare STATUS, clear what was set
  localparam int STEP_RESET = 2;            // core reset a given number of cycles after the sample
  localparam int STEP_SPACING = 3;          // most cycles from this vector's last word to that of vector + 4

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
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (36'd0),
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

  // RUN STATE
  string test_name = "";
  bit changed_rounding = 1'b0;
  bit trace = 1'b0;
  real clk_period = 0.88888;
  real clk_half = 0.444;
  longint cycle = 0;
  int errors = 0;
  int mismatches = 0;
  int words_checked = 0;
  int vectors_checked = 0;
  int vectors_dropped = 0;
  int checks_done = 0;
  int resets_done = 0;
  int spacings_done = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG)
      abort($sformatf("watchdog: run still going after %0d clk cycles", WATCHDOG));
  end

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
    $display("RESULT %s: %0d words in %0d vectors checked, %0d vectors dropped by %0d core resets, %0d status checks",
             test_name, words_checked, vectors_checked, vectors_dropped, resets_done, checks_done);
    $display("RESULT %s: %0d spacings checked", test_name, spacings_done);
    $display("RESULT %s: %0d mismatched, %0d errors, %0d port violations, %0d clk cycles", test_name, mismatches,
             errors, violations, cycle);
  endfunction

  // CASE FILES
  // A line that is short, long or not hexadecimal stops the run, since a
  // value read from it would be taken silently.
  logic [295:0] file_values [$];

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
      return int'(character - "0");
    if (character >= "a" && character <= "f")
      return int'(character - "a") + 10;
    if (character >= "A" && character <= "F")
      return int'(character - "A") + 10;
    return -1;
  endfunction

  task automatic read_file(string path, int digits);
    int handle;
    int number;
    int digit;
    string line;
    logic [295:0] value;

    file_values.delete();
    handle = $fopen(path, "r");
    if (handle == 0)
      abort($sformatf("case file %s is missing", path));
    number = 0;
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
        abort($sformatf("%s line %0d: %0d characters where %0d hex digits belong", path, number, line.len(), digits));
      value = '0;
      for (int i = 0; i < digits; i++) begin
        digit = hex_digit(line.getc(i));
        if (digit < 0)
          abort($sformatf("%s line %0d: %c is not a hex digit", path, number, line.getc(i)));
        value = {value[291:0], 4'(digit)};
      end
      file_values.push_back(value);
    end
    $fclose(handle);
    if (file_values.size() == 0)
      abort($sformatf("%s holds no line", path));
  endtask

  logic [295:0] beats [$];
  logic [128:0] words [$];
  logic [31:0]  vector_scale [$];
  int vector_first_beat [$];
  int vector_beats [$];
  int vector_first_word [$];
  int vector_words [$];
  int step_sample [$];
  int step_kind [$];
  int step_value [$];
  int spacing_limit [int];                  // by the earlier vector of the two
  longint vector_out_cycle [int];

  // A set is loaded once the one before it has drained, so its vectors are
  // numbered from 0 again.
  task automatic load_set(string name);
    string stem;
    int next_beat;
    int next_word;
    logic [39:0] side;

    words.delete();
    vector_scale.delete();
    vector_first_beat.delete();
    vector_beats.delete();
    vector_first_word.delete();
    vector_words.delete();
    step_sample.delete();
    step_kind.delete();
    step_value.delete();
    spacing_limit.delete();
    vector_out_cycle.delete();
    stem = {"tests/cases/", name};
    read_file({stem, ".beats.hex"}, 74);
    beats = file_values;
    read_file(changed_rounding ? {stem, ".words_changed.hex"} : {stem, ".words.hex"}, 33);
    foreach (file_values[i]) begin
      if (file_values[i][131:129] != 3'b000)
        abort($sformatf("%s: word %0d has a flag digit above 1", name, i));
      words.push_back(file_values[i][128:0]);
    end

    // VECTORS
    read_file({stem, ".vectors.hex"}, 24);
    next_beat = 0;
    next_word = 0;
    foreach (file_values[v]) begin
      vector_scale.push_back(file_values[v][95:64]);
      vector_first_beat.push_back(int'(file_values[v][63:48]));
      vector_beats.push_back(int'(file_values[v][47:32]));
      vector_first_word.push_back(int'(file_values[v][31:16]));
      vector_words.push_back(int'(file_values[v][15:0]));
      if (vector_first_beat[v] != next_beat || vector_first_word[v] != next_word || vector_beats[v] == 0
          || vector_words[v] < 4)
        abort($sformatf("%s: vector %0d does not follow the one before it", name, v));
      side = beats[next_beat][295:256];
      if (side[36:32] != 5'd0 || side[39])
        abort($sformatf("%s: vector %0d does not open on a first beat of row 0", name, v));
      next_beat += vector_beats[v];
      next_word += vector_words[v];
      if (next_word > words.size())
        abort($sformatf("%s: vector %0d runs past the words", name, v));
      for (int w = vector_first_word[v]; w < next_word; w++)
        if (words[w][128] != (w == next_word - 1))
          abort($sformatf("%s: word %0d of vector %0d has a wrong last flag", name, w, v));
    end
    if (next_beat != beats.size() || next_word != words.size())
      abort($sformatf("%s: the vectors do not cover the %0d beats and %0d words", name, beats.size(), words.size()));

    // STEPS
    read_file({stem, ".steps.hex"}, 12);
    foreach (file_values[s]) begin
      step_sample.push_back(int'(file_values[s][47:32]));
      step_kind.push_back(int'(file_values[s][31:24]));
      step_value.push_back(int'(file_values[s][23:0]));
      if ((s > 0 && step_sample[s] <= step_sample[s - 1]) || step_sample[s] >= vector_scale.size()
          || !(step_kind[s] inside {STEP_CHECK, STEP_RESET, STEP_SPACING}))
        abort($sformatf("%s: step %0d is out of order or of no known kind", name, s));
      if (step_kind[s] == STEP_SPACING) begin
        if (step_sample[s] + 4 >= vector_scale.size())
          abort($sformatf("%s: step %0d asks for a spacing to a vector that the set does not hold", name, s));
        spacing_limit[step_sample[s]] = step_value[s];
      end
    end
    if (step_kind[step_kind.size() - 1] != STEP_CHECK || step_sample[step_sample.size() - 1] != vector_scale.size() - 1)
      abort($sformatf("%s: the last step is not a check after the last vector", name));
    $display("SET %s: %0d vectors, %0d beats, %0d words, %0d steps", name, vector_scale.size(), beats.size(),
             words.size(), step_kind.size());
  endtask

  // SCOREBOARD
  int expected [$];                         // vectors opened and not yet checked or dropped
  int word_in_vector = 0;
  int egress_idle = 0;

  function automatic void check_spacing(int earlier, int later);
    longint spacing;
    if (!vector_out_cycle.exists(earlier)) begin
      error($sformatf("vector %0d left with no time for vector %0d, which a reset dropped", later, earlier));
      return;
    end
    spacings_done++;
    spacing = vector_out_cycle[later] - vector_out_cycle[earlier];
    $display("SPACING vector %0d left %0d cycles after vector %0d, at most %0d", later, spacing, earlier,
             spacing_limit[earlier]);
    if (spacing > longint'(spacing_limit[earlier]))
      error($sformatf("vector %0d left %0d cycles after vector %0d, more than %0d", later, spacing, earlier,
                      spacing_limit[earlier]));
  endfunction

  function automatic void check_word(logic last, logic [127:0] data);
    int vector;
    logic [128:0] wanted;

    if (expected.size() == 0) begin
      error($sformatf("egress word %h (last %b) with no vector due", data, last));
      return;
    end
    vector = expected[0];
    wanted = words[vector_first_word[vector] + word_in_vector];
    words_checked++;
    if (wanted !== {last, data}) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("MISMATCH %0t ps: vector %0d word %0d: expected last %b %h, got last %b %h", $time, vector,
                 word_in_vector, wanted[128], wanted[127:0], last, data);
    end
    word_in_vector++;
    if (word_in_vector == vector_words[vector]) begin
      if (trace)
        $display("TRACE %0t ps: vector %0d out at cycle %0d", $time, vector, cycle);
      vector_out_cycle[vector] = cycle;
      if (spacing_limit.exists(vector - 4))
        check_spacing(vector - 4, vector);
      vectors_checked++;
      word_in_vector = 0;
      void'(expected.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && out_valid === 1'b1 && out_ready === 1'b1) begin
      check_word(out_last, out_data);
      egress_idle = 0;
    end else if (rst_n && expected.size() != 0) begin
      egress_idle++;
      if (egress_idle > EGRESS_PATIENCE)
        abort($sformatf("no egress word for %0d cycles with vector %0d due", egress_idle, expected[0]));
    end
  end

  // A core reset drops every vector in flight, a partly sent one included.
  always @(negedge rst_n) begin
    vectors_dropped += expected.size();
    expected.delete();
    word_in_vector = 0;
    egress_idle = 0;
  end

  // REGISTER PORT
  logic [31:0] register_scale = SCALE_RESET;

  task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #(SKEW);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        abort($sformatf("no reg_ack for an access of address %h", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(SKEW);
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (write && read_data !== 32'h0)
      error($sformatf("reg_rdata %h on the acknowledge of a write", read_data));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_transfer(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_pending();
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      register_read(ADDR_STATUS, status);
      if (!status[PENDING_BIT])
        break;
      waited++;
      if (waited > PENDING_LIMIT)
        abort($sformatf("STATUS.PENDING still 1 after %0d reads", waited));
    end
  endtask

  // The sample's opening beat is offered only once the core holds the new value.
  task automatic write_scale(logic [31:0] value);
    if (trace)
      $display("TRACE %0t ps: SCALE %h written at cycle %0d", $time, value, cycle);
    register_write(ADDR_SCALE, value);
    register_scale = value;
    wait_pending();
  endtask

  // Events reach STATUS within 4 reg_clk cycles, so wait 5 before reading.
  task automatic check_status(logic [1:0] bits);
    logic [31:0] status;
    repeat (5)
      @(posedge reg_clk);
    wait_pending();
    register_read(ADDR_STATUS, status);
    checks_done++;
    if (status[1:0] !== bits)
      error($sformatf("STATUS %h after vector %0d, expected FRAME %b and SPECIAL %b", status, vectors_checked - 1,
                      bits[0], bits[1]));
    if (status[1:0] != 2'b00) begin
      register_write(ADDR_STATUS, 32'(status[1:0]));
      wait_pending();
    end
  endtask

  // INGRESS
  task automatic offer_beat(int beat);
    #(SKEW);
    in_valid = 1'b1;
    in_side = beats[beat][295:256];
    in_data = beats[beat][255:0];
    do
      @(posedge clk);
    while (in_ready !== 1'b1);
    #(SKEW);
    in_valid = 1'b0;
  endtask

  // Beats follow each other with no idle cycle, also from one sample to the
  // next, so that short samples can reach a partition while its last one runs.
  bit ingress_aligned = 1'b0;

  task automatic send_vector(int vector);
    if (register_scale != vector_scale[vector]) begin
      write_scale(vector_scale[vector]);
      ingress_aligned = 1'b0;
    end
    if (!ingress_aligned)
      @(posedge clk);
    ingress_aligned = 1'b1;
    offer_beat(vector_first_beat[vector]);
    expected.push_back(vector);
    if (trace)
      $display("TRACE %0t ps: vector %0d opened at cycle %0d", $time, vector, cycle);
    for (int b = vector_first_beat[vector] + 1; b < vector_first_beat[vector] + vector_beats[vector]; b++)
      offer_beat(b);
  endtask

  task automatic drain();
    while (expected.size() != 0)
      @(posedge clk);
    repeat (64)
      @(posedge clk);
  endtask

  // The reset falls inside a cycle and lasts its minimum length.
  task automatic core_reset(int delay);
    repeat (delay)
      @(posedge clk);
    #(0.4 * clk_period);
    if (trace)
      $display("TRACE %0t ps: rst_n falls at cycle %0d", $time, cycle);
    resets_done++;
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] value;
    #(SKEW);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      #(20.0 * clk_period) rst_n = 1'b1;
      #(REG_PHASE + (REG_RESET_CYCLES + 1) * REG_PERIOD) reg_rst_n = 1'b1;
    join
    repeat (4)
      @(posedge reg_clk);
    register_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      error($sformatf("ID reads %h after reset", value));
    check_status(2'b00);
  endtask

  // A spacing was read with the set, and is checked when its later vector leaves.
  task automatic run_set(string name);
    int step;
    int spacings_before;
    load_set(name);
    spacings_before = spacings_done;
    step = 0;
    for (int v = 0; v < vector_scale.size(); v++) begin
      send_vector(v);
      while (step < step_sample.size() && step_sample[step] == v) begin
        if (step_kind[step] == STEP_CHECK) begin
          drain();
          check_status(2'(step_value[step]));
        end else if (step_kind[step] == STEP_RESET)
          core_reset(step_value[step]);
        step++;
      end
    end
    if (spacings_done - spacings_before != spacing_limit.num())
      error($sformatf("%s: %0d of %0d spacings checked", name, spacings_done - spacings_before, spacing_limit.num()));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      abort("no +test given");
    changed_rounding = $test$plusargs("changed");
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_period = 2.0 * clk_half;
    $display("RUN %s: clk %.3f ns, reg_clk 10 ns with phase %.1f ns", test_name, clk_period, REG_PHASE);

    fork
      forever
        #(clk_half) clk = ~clk;
      begin
        #(REG_PHASE);
        forever
          #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    start_up();
    #(SKEW);
    out_ready = 1'b1;
    case (test_name)
      "scale_switch", "anchor_special", "core_reset":
        run_set(test_name);
      "anchor_density": begin
        run_set("anchor_density");
        run_set("switch_spacing");
      end
      "unit_rounding": begin
        run_set("unit_rounding");
        run_set("unit_edges");
      end
      default:
        abort($sformatf("unknown test %s", test_name));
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
