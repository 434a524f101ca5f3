`timescale 1ns/1fs

// Four-state check of the top's netlist: every handshake output is known once the resets have acted.
module piu_xprop_tb;

  localparam real CLK_PERIOD = 0.88888;
  localparam real REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int AFTER_CYCLES = 40;       // register cycles watched after the later release
  localparam logic [31:0] ID_VALUE = 32'h5049_5501;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [39:0]  in_side = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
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

  int passed = 0;
  int failed = 0;

  piu dut (.*);

  // CLOCKS
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #0.3;
    forever #(REG_PERIOD / 2.0) reg_clk = !reg_clk;
  end

  // RESULTS
  task automatic result(bit ok, string name, string detail);
    if (ok) begin
      passed++;
      $display("ok   %0s", name);
    end else begin
      failed++;
      $display("FAIL %0s: %0s", name, detail);
    end
  endtask

  // WATCH
  // From the assertion of each reset to the end, the handshake outputs are
  // sampled at every falling edge of their clock: low in reset, and never
  // unknown after the release. Each signal is tested alone, because Icarus 13
  // gives $isunknown of a concatenation as 1 even when every bit is known.
  bit   watching = 1'b0;
  bit   core_in_reset = 1'b0;
  bit   reg_in_reset = 1'b0;
  int   core_samples = 0;
  int   reg_samples = 0;
  int   core_unknown = 0;
  int   reg_unknown = 0;
  int   core_high_in_reset = 0;
  int   reg_high_in_reset = 0;
  int   partition_unknown = 0;
  int   in_ready_high = 0;
  real  first_unknown = -1.0;
  real  core_release = 0.0;
  real  reg_release = 0.0;
  real  ready_rise = -1.0;

  always @(negedge clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        core_unknown++;
        if (first_unknown < 0.0)
          first_unknown = $realtime;
      end
      if (core_in_reset && (in_ready !== 1'b0 || out_valid !== 1'b0))
        core_high_in_reset++;
      if (!core_in_reset && in_ready === 1'b1) begin
        in_ready_high++;
        if (ready_rise < 0.0)
          ready_rise = $realtime;
      end
    end
    // Partition handshakes, once the partitions' reset has had its cycles
    if (watching && !core_in_reset &&
        ($isunknown(dut.u_part0.row_free) || $isunknown(dut.u_part0.res_valid) ||
         $isunknown(dut.u_part1.row_free) || $isunknown(dut.u_part1.res_valid) ||
         $isunknown(dut.u_part2.row_free) || $isunknown(dut.u_part2.res_valid) ||
         $isunknown(dut.u_part3.row_free) || $isunknown(dut.u_part3.res_valid)))
      partition_unknown++;
  end

  always @(negedge reg_clk) begin
    if (watching) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        reg_unknown++;
        if (first_unknown < 0.0)
          first_unknown = $realtime;
      end
      if (reg_in_reset && reg_ack !== 1'b0)
        reg_high_in_reset++;
    end
  end

  // RESETS
  // Both resets fall together, away from any clock edge, and each rises
  // after its minimum length.
  initial begin
    #(3 * REG_PERIOD + 0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reg_in_reset = 1'b1;
    #0.05;
    watching = 1'b1;
  end

  initial begin
    @(negedge rst_n);
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    core_release = $realtime;
  end

  initial begin
    @(negedge reg_rst_n);
    #(REG_RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
    reg_release = $realtime;
  end

  // The flags cover the synchronizers' cycles after each release
  initial begin
    @(posedge rst_n);
    repeat (4) @(posedge clk);
    core_in_reset = 1'b0;
  end

  initial begin
    @(posedge reg_rst_n);
    repeat (4) @(posedge reg_clk);
    reg_in_reset = 1'b0;
  end

  // REGISTER READS
  task automatic read_register(logic [11:0] address, output logic [31:0] data, output bit acknowledged);
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    for (int cycle = 0; cycle < 16 && !acknowledged; cycle++) begin
      @(posedge reg_clk);
      #0.01;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        data = reg_rdata;
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] id;
    logic [31:0] status;
    bit id_ack;
    bit status_ack;

    wait (rst_n === 1'b1 && reg_rst_n === 1'b1 && !core_in_reset && !reg_in_reset);
    repeat (AFTER_CYCLES / 2) @(posedge reg_clk);
    read_register(12'h000, id, id_ack);
    read_register(12'h008, status, status_ack);
    repeat (AFTER_CYCLES / 2) @(posedge reg_clk);
    watching = 1'b0;

    result(core_samples > 0 && core_unknown == 0, "in_ready and out_valid known",
           $sformatf("unknown at %0d of %0d clk samples, first at %0.3f ns", core_unknown, core_samples, first_unknown));
    result(reg_samples > 0 && reg_unknown == 0, "reg_ack known",
           $sformatf("unknown at %0d of %0d reg_clk samples, first at %0.3f ns", reg_unknown, reg_samples, first_unknown));
    result(core_high_in_reset == 0, "in_ready and out_valid low in the core reset",
           $sformatf("not low at %0d samples", core_high_in_reset));
    result(reg_high_in_reset == 0, "reg_ack low in the register reset",
           $sformatf("not low at %0d samples", reg_high_in_reset));
    result(partition_unknown == 0, "partition row_free and res_valid known",
           $sformatf("unknown at %0d clk samples", partition_unknown));
    result(in_ready_high > 0 && in_ready === 1'b1, "in_ready rises once the scale is loaded",
           $sformatf("high at %0d samples, %b at the end", in_ready_high, in_ready));
    result(id_ack && id === ID_VALUE, "ID read after reset", read_detail(id_ack, id));
    result(status_ack && !$isunknown(status) && status[8] == 1'b0, "STATUS known and not PENDING after reset",
           read_detail(status_ack, status));

    if (ready_rise >= 0.0)
      $display("note: in_ready rose %0.1f ns (%0d clk cycles) after rst_n, %0.1f ns after reg_rst_n",
               ready_rise - core_release, $rtoi((ready_rise - core_release) / CLK_PERIOD), ready_rise - reg_release);

    // Outputs that the specification leaves open here: data without its valid
    $display("note: unknown bits at the end with out_valid %b and reg_ack %b: out_data %0d, out_last %0d, reg_rdata %0d, scan_out %0d",
             out_valid, reg_ack, count_unknown(out_data), count_unknown(out_last), count_unknown(reg_rdata), count_unknown(scan_out));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  function automatic string read_detail(bit acknowledged, logic [31:0] data);
    if (!acknowledged)
      return "no reg_ack in 16 cycles";
    return $sformatf("read %h", data);
  endfunction

  function automatic int count_unknown(logic [127:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  // A run that stops before its tally does not pass
  initial begin
    #20000;
    $display("FAIL: time-out at %0t", $time);
    $finish;
  end

endmodule
