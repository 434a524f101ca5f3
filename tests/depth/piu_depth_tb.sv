`timescale 1ns/1ps

// Depth of every pair from its issue in a partition to its byte in the packer's staging word.
module piu_depth_tb;

  localparam int PARTITIONS = 4;
  localparam int DEPTH_LIMIT = 21;

  piu_tb u_bench ();

  // PROBES
  // The partitions are separate instances, so each is named once.
  logic [PARTITIONS-1:0] issue;
  logic [PARTITIONS-1:0] staged;

  assign issue[0] = u_bench.dut.u_part0.pair_issue;
  assign issue[1] = u_bench.dut.u_part1.pair_issue;
  assign issue[2] = u_bench.dut.u_part2.pair_issue;
  assign issue[3] = u_bench.dut.u_part3.pair_issue;
  assign staged = u_bench.dut.u_packer.byte_staged;

  // MATCHING
  longint cycle = 0;
  longint issued [PARTITIONS][$];
  int pairs [PARTITIONS];
  int shortest [PARTITIONS];
  int longest [PARTITIONS];
  int first_depth = -1;
  int passed = 0;
  int failed = 0;

  initial
    for (int p = 0; p < PARTITIONS; p++) begin
      pairs[p] = 0;
      shortest[p] = 1 << 30;
      longest[p] = -1;
    end

  always @(negedge u_bench.rst_n)
    for (int p = 0; p < PARTITIONS; p++)
      issued[p].delete();

  always @(posedge u_bench.clk) begin
    cycle++;
    if (u_bench.rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (issue[p] === 1'b1)
          issued[p].push_back(cycle);
        if (staged[p] === 1'b1) begin
          if (issued[p].size() == 0) begin
            failed++;
            if (failed <= 10)
              $display("DEPTH partition %0d: a byte staged at cycle %0d with no pair issued", p, cycle);
          end else
            measure(p, int'(cycle - issued[p].pop_front()));
        end
      end
    end
  end

  function automatic void measure(int partition, int depth);
    pairs[partition]++;
    if (depth < shortest[partition])
      shortest[partition] = depth;
    if (depth > longest[partition])
      longest[partition] = depth;
    if (first_depth < 0)
      first_depth = depth;
    if (depth <= DEPTH_LIMIT && depth == first_depth)
      passed++;
    else begin
      failed++;
      if (failed <= 10)
        $display("DEPTH partition %0d: pair %0d took %0d cycles, the first took %0d, the limit is %0d",
                 partition, pairs[partition], depth, first_depth, DEPTH_LIMIT);
    end
  endfunction

  // SUMMARY
  // The bench ends the run, so the totals are printed from a final block.
  final begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (pairs[p] == 0) begin
        failed++;
        $display("DEPTH partition %0d: no pair measured", p);
      end else
        $display("DEPTH partition %0d: %0d pairs, depth %0d to %0d cycles", p, pairs[p], shortest[p], longest[p]);
      if (issued[p].size() != 0) begin
        failed += issued[p].size();
        $display("DEPTH partition %0d: %0d pairs issued and never staged", p, issued[p].size());
      end
    end
    if (u_bench.errors != 0 || u_bench.mismatches != 0 || u_bench.violations != 0) begin
      failed++;
      $display("DEPTH the bench itself failed");
    end
    $display("DEPTH %0d cycles from issue to staging word", first_depth);
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
