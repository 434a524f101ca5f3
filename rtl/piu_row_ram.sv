// Row store of one buffer: a 64x256 single-port SRAM, word = row * 2 + beat.
module piu_row_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data       // valid only in the cycle after a read
);

  // CLOCK GATE
  // The macro's view charges clock energy on every edge, enabled or not, so
  // its clock runs only in the cycles in which it is accessed.
  logic gated_clk;

  piu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_sram (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
