`timescale 1ns/1ps

// Scan shift through the top's netlist and the four partition copies.
module piu_scan_tb;

  localparam real PERIOD = 10.0;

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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  piu dut (.*);

  piu_scan_checker #(.CHAINS(36)) u_checker (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

  // Both clocks shift at 10 ns, in phase, as the tester drives them
  always #(PERIOD / 2.0) clk = !clk;
  always #(PERIOD / 2.0) reg_clk = !reg_clk;

endmodule
