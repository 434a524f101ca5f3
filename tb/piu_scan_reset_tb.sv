`timescale 1ns/1ps

// Handshake outputs under a reset asserted in test mode, where the reset synchronizers are bypassed.
module piu_scan_reset_tb;

  localparam real REG_PERIOD = 10.0;
  localparam logic [31:0] ID_VALUE = 32'h5049_5501;

  real clk_period = 0.88888;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [39:0]  in_side = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b1;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  int errors = 0;
  int checks = 0;

  piu dut (.*);

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.5f ns", clk_period);
    forever #(clk_period / 2.0) clk = !clk;
  end

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2.0) reg_clk = !reg_clk;
  end

  // OUTPUTS IN RESET
  // In test mode each reset reaches its gate directly, so the handshake
  // outputs must fall with the reset itself, not at the next edge.
  always @(negedge reg_rst_n) begin
    #0.05;
    checks++;
    if (reg_ack !== 1'b0) begin
      $error("reg_ack is %b 50 ps after reg_rst_n fell in test mode", reg_ack);
      errors++;
    end
  end

  always @(negedge rst_n) begin
    #0.05;
    checks++;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      $error("in_ready %b, out_valid %b 50 ps after rst_n fell in test mode", in_ready, out_valid);
      errors++;
    end
  end

  // REGISTER READ WITH A RESET IN ITS ACKNOWLEDGE CYCLE
  task automatic read_with_reset(int offset_ps);
    reg_addr = 12'h000;
    reg_we = 1'b0;
    reg_req = 1'b1;
    @(posedge reg_ack);
    checks++;
    if (reg_rdata !== ID_VALUE) begin
      $error("ID read %h in test mode", reg_rdata);
      errors++;
    end
    #(offset_ps / 1000.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4)
      @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    repeat (2)
      @(posedge reg_clk);
  endtask

  initial begin
    #100.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3)
      @(posedge reg_clk);

    for (int offset = 200; offset < 9500; offset += 1300)
      read_with_reset(offset);

    // CORE RESET ONCE INGRESS IS OPEN
    wait (in_ready === 1'b1);
    @(posedge clk);
    #(clk_period / 3.0);
    rst_n = 1'b0;
    repeat (16)
      @(posedge clk);
    rst_n = 1'b1;
    wait (in_ready === 1'b1);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 8)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000.0;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
