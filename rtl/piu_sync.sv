// Two-flop synchronizer for one bit from another clock domain.
module piu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // These stages have no reset and stay off the scan chains. They must show
  // the other domain's true state at every moment, including across a reset
  // of this domain.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
