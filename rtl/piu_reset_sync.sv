// Reset synchronizer for one clock domain.
module piu_reset_sync (
  input  logic clk,
  input  logic rst_n,                 // raw reset, asserted asynchronously
  input  logic scan_mode,
  output logic gate_n,                // low from the assertion, for port handshakes
  output logic sync_n                 // assertion and release on clk, for every other flop
);

  logic [1:0] chain;
  logic released;

  // ASYNCHRONOUS ASSERTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chain <= '0;
    else
      chain <= {chain[0], 1'b1};
  end

  // SYNCHRONOUS COPY
  // The synchronous-reset flops get a copy whose assertion is also
  // synchronized, so that a reset arriving just before an edge never resets
  // some bits of a register and not others.
  piu_sync u_release (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // SCAN BYPASS
  assign gate_n = scan_mode ? rst_n : chain[1];
  assign sync_n = scan_mode ? rst_n : released;

endmodule
