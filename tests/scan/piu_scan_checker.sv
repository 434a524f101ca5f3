// Shifts a pseudo-random sequence into every scan chain and checks each output against it.
module piu_scan_checker #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  localparam int MARGIN = 512;            // bits compared beyond the longest chain

  int length [CHAINS];
  logic invert [CHAINS];
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] seen [];
  int cycles;
  int passed;
  int failed;

  initial scan_in = '0;

  // EXPECTED CHAINS
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_invert;
    int count;
    int found [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: can't open %s", path);
      $finish;
    end
    foreach (found[k])
      found[k] = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_invert);
      if (count != 3 || chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $display("FAIL: unreadable line in %s", path);
        $finish;
      end
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
      found[chain]++;
    end
    $fclose(file);
    foreach (found[k]) begin
      if (found[k] != 1) begin
        $display("FAIL: chain %0d is listed %0d times in %s", k, found[k], path);
        $finish;
      end
    end
  endtask

  // SEQUENCE
  // Each chain gets its own xorshift sequence, so that two swapped chains of
  // the same length do not pass.
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT
  // A bit driven after falling edge i is taken at the next rising edge, so a
  // chain of length L shows it on its output at falling edge i + L.
  initial begin
    int longest;

    read_chains();
    longest = 0;
    foreach (length[k])
      longest = (length[k] > longest) ? length[k] : longest;
    cycles = longest + MARGIN;
    driven = new[cycles + 1];
    seen = new[cycles + 1];
    foreach (state[k])
      state[k] = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h0101_0101);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      logic [CHAINS-1:0] bits;

      @(negedge clk);
      seen[cycle] = scan_out;
      foreach (state[k]) begin
        state[k] = next_state(state[k]);
        bits[k] = state[k][0];
      end
      driven[cycle] = bits;
      scan_in = bits;
    end
    check_chains();
  end

  // CHECK
  function automatic logic bit_of(logic [CHAINS-1:0] word, int k);
    return word[k];
  endfunction

  task automatic check_chains();
    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int unknown;
      int first;

      mismatches = 0;
      unknown = 0;
      first = -1;
      for (int cycle = length[k]; cycle <= cycles; cycle++) begin
        logic output_bit;
        logic input_bit;

        output_bit = bit_of(seen[cycle], k);
        input_bit = bit_of(driven[cycle - length[k]], k);
        if ($isunknown(output_bit))
          unknown++;
        if (output_bit !== (input_bit ^ invert[k])) begin
          mismatches++;
          if (first < 0)
            first = cycle;
        end
      end
      if (mismatches == 0) begin
        passed++;
        $display("chain %0d: %0d flops, %0s, %0d bits match", k, length[k],
                 invert[k] ? "inverting" : "non-inverting", cycles - length[k] + 1);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d of %0d bits differ (%0d unknown), the first at falling edge %0d; %s",
                 k, mismatches, cycles - length[k] + 1, unknown, first, measured_delay(k));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // The delay and polarity that the output does show, if any, for the message
  function automatic string measured_delay(int k);
    int found;
    int found_polarity;

    found = 0;
    found_polarity = 0;
    for (int delay = 1; delay <= cycles - 64 && found == 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
        int misses;

        misses = 0;
        for (int cycle = delay; cycle <= cycles && misses == 0; cycle++)
          if (bit_of(seen[cycle], k) !== (bit_of(driven[cycle - delay], k) ^ polarity[0]))
            misses++;
        if (misses == 0) begin
          found = delay;
          found_polarity = polarity;
        end
      end
    end
    if (found == 0)
      return "the output follows no delay of the input";
    return $sformatf("the output follows the input %0d cycles late%0s", found, found_polarity ? ", inverted" : "");
  endfunction

endmodule
