// Unit testbench of the pair arithmetic: piu_correct, piu_fma and piu_requant in a chain.
`timescale 1ns / 1ps

module piu_arith_tb;
  import piu_pkg::*;

  localparam int TAG_WIDTH = 32;
  localparam int MODES = 2;               // a pair every cycle, then every fourth cycle
  localparam int CHAIN_LATENCY = CORRECT_LATENCY + FMA_LATENCY + REQUANT_LATENCY;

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
  logic [319:0] vectors [$];
  int vector_count;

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

  // NaNs compare as a class, and so do zeros, whose sign is not specified.
  function automatic bit same_value(logic [31:0] actual, logic [31:0] expected);
    if (expected[30:23] == 8'hFF && expected[22:0] != 23'd0)
      return actual[30:23] == 8'hFF && actual[22:0] != 23'd0;
    if (expected[30:0] == 31'd0)
      return actual[30:0] == 31'd0;
    return actual === expected;
  endfunction

  // DESIGN CHAIN
  logic correct_in_valid;
  logic [31:0] correct_os;
  logic [15:0] correct_sa, correct_ba, correct_sb, correct_bb;
  logic [13:0] correct_ra, correct_rb;
  logic [TAG_WIDTH-1:0] correct_tag;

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
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (correct_in_valid),
    .in_os       (correct_os),
    .in_sa       (correct_sa),
    .in_ba       (correct_ba),
    .in_sb       (correct_sb),
    .in_bb       (correct_bb),
    .in_ra       (correct_ra),
    .in_rb       (correct_rb),
    .in_tag      (correct_tag),
    .out_valid   (correct_valid),
    .out_p       (correct_p),
    .out_c       (correct_c),
    .out_special (correct_special),
    .out_tag     (correct_out_tag)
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

  // SCOREBOARD
  int cycle;
  int issue_cycle [];
  int seen_correct [];
  int seen_fma [];
  int seen_requant [];
  bit vector_failed [];
  int errors_printed;
  int stray;                              // outputs with no vector behind them
  int issue_index;
  int index;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report(int index, string what, logic [31:0] actual, logic [31:0] expected);
    vector_failed[index] = 1'b1;
    if (errors_printed < 20)
      $display("MISMATCH vector %0d %s: got %08h, expected %08h", index, what, actual, expected);
    errors_printed++;
  endtask

  function automatic bit known_tag(logic [TAG_WIDTH-1:0] tag);
    return !$isunknown(tag) && tag < TAG_WIDTH'(vector_count);
  endfunction

  always @(posedge clk) begin
    if (rst_n && correct_in_valid) begin
      issue_index = int'(correct_tag);
      issue_cycle[issue_index] = cycle;
    end

    if (rst_n && correct_valid) begin
      if (!known_tag(correct_out_tag)) begin
        $display("MISMATCH piu_correct gave an unknown tag %h", correct_out_tag);
        errors_printed++;
        stray++;
      end else begin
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
    end

    if (rst_n && fma_valid) begin
      if (!known_tag(fma_tag)) begin
        $display("MISMATCH piu_fma gave an unknown tag %h", fma_tag);
        errors_printed++;
        stray++;
      end else begin
        index = int'(fma_tag);
        seen_fma[index]++;
        if (cycle - issue_cycle[index] != CORRECT_LATENCY + FMA_LATENCY)
          report(index, "piu_fma latency", cycle - issue_cycle[index], CORRECT_LATENCY + FMA_LATENCY);
        if (!same_value(fma_y, field_y(index)))
          report(index, "y", fma_y, field_y(index));
        if (fma_special !== field_input_special(index))
          report(index, "piu_fma special", fma_special, field_input_special(index));
      end
    end

    if (rst_n && requant_valid) begin
      if (!known_tag(requant_tag)) begin
        $display("MISMATCH piu_requant gave an unknown tag %h", requant_tag);
        errors_printed++;
        stray++;
      end else begin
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
  end

  // STIMULUS
  task automatic drive_idle();
    correct_in_valid <= 1'b0;
    correct_os <= 'x;
    correct_sa <= 'x;
    correct_ba <= 'x;
    correct_sb <= 'x;
    correct_bb <= 'x;
    correct_ra <= 'x;
    correct_rb <= 'x;
    correct_tag <= 'x;
  endtask

  task automatic drive_vector(int index);
    logic [319:0] line;
    line = vectors[index];
    correct_in_valid <= 1'b1;
    correct_os <= field_os(index);
    correct_sa <= line[287:272];
    correct_ba <= line[271:256];
    correct_ra <= line[253:240];
    correct_sb <= line[239:224];
    correct_bb <= line[223:208];
    correct_rb <= line[205:192];
    correct_tag <= TAG_WIDTH'(index);
  endtask

  string cases_file;
  int file;
  int status;
  string line;
  logic [319:0] value;
  int passed;
  int failed;
  int gap;

  initial begin
    if (!$value$plusargs("cases=%s", cases_file))
      cases_file = "tests/cases/arith.hex";
    file = $fopen(cases_file, "r");
    if (file == 0) begin
      $display("cannot open %s", cases_file);
      $display("0 passed, 1 failed");
      running = 1'b0;
      @(stopped);
    end
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status > 0 && line.len() >= 80 && line.substr(0, 1) != "//") begin
        status = $sscanf(line, "%h", value);
        if (status == 1)
          vectors.push_back(value);
      end
    end
    $fclose(file);
    vector_count = vectors.size();
    $display("%0d vectors from %s", vector_count, cases_file);
    if (vector_count == 0) begin
      $display("0 passed, 1 failed");
      running = 1'b0;
      @(stopped);
    end

    passed = 0;
    failed = 0;
    drive_idle();

    for (int mode = 0; mode < MODES; mode++) begin
      gap = mode == 0 ? 1 : 4;
      issue_cycle = new[vector_count];
      seen_correct = new[vector_count];
      seen_fma = new[vector_count];
      seen_requant = new[vector_count];
      vector_failed = new[vector_count];

      // Reset between modes. Inputs change on the falling edge, away from
      // the edge that samples them, and hold X while idle.
      @(negedge clk);
      rst_n <= 1'b0;
      repeat (4) @(negedge clk);
      rst_n <= 1'b1;
      repeat (2) @(negedge clk);

      for (int vector = 0; vector < vector_count; vector++) begin
        drive_vector(vector);
        @(negedge clk);
        for (int idle = 1; idle < gap; idle++) begin
          drive_idle();
          @(negedge clk);
        end
      end
      drive_idle();

      // Drain, then every vector must have come out exactly once.
      repeat (CHAIN_LATENCY + 8) @(posedge clk);

      for (int vector = 0; vector < vector_count; vector++) begin
        if (seen_correct[vector] != 1 || seen_fma[vector] != 1 || seen_requant[vector] != 1) begin
          if (errors_printed < 20)
            $display("MISMATCH vector %0d came out %0d, %0d and %0d times", vector,
                     seen_correct[vector], seen_fma[vector], seen_requant[vector]);
          errors_printed++;
          vector_failed[vector] = 1'b1;
        end
        if (vector_failed[vector])
          failed++;
        else
          passed++;
      end
      failed += stray;
      stray = 0;
      $display("mode %0d (a pair every %0d cycles): %0d vectors, %0d failed so far", mode, gap, vector_count, failed);
    end

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

  // WATCHDOG
  initial begin
    #1_000_000;
    if (running) begin
      $display("watchdog expired");
      $display("0 passed, 1 failed");
      $finish(0);
    end
  end

endmodule
