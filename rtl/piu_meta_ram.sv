// Metadata of one buffer: a 32x46 single-port SRAM, word = row.
module piu_meta_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,      // {row sum, bias, scale}
  output logic [45:0] read_data        // valid only in the cycle after a read
);

  fakeram_32x46 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
