// Metadata of one buffer: a 32x46 single-port SRAM, word = row.
module piu_meta_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,      // {row sum, bias, scale}
  output logic [45:0] read_data        // valid only in the cycle after a read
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

  fakeram_32x46 u_sram (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
