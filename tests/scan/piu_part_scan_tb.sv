`timescale 1ns/1ps

// Scan shift through the partition's netlist.
module piu_part_scan_tb;

  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  piu_part dut (.*);

  piu_scan_checker #(.CHAINS(8)) u_checker (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

  always #(PERIOD / 2.0) clk = !clk;

endmodule
