// Property that the started flag's surviving mutant cannot change in_ready.
module piu_started_check (
  input logic       clk,
  input logic       reset_n,
  input logic [3:0] started_q,
  input logic       core_valid,
  input logic       scale_current
);

  // MUTANT
  // The mutant's register runs beside the design's, on the same clock and
  // synchronized reset, with bit 2 of its reset value inverted.
  logic [3:0] mutant_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      mutant_q <= 4'b0100;
    else
      mutant_q <= {mutant_q[2:0], 1'b1};
  end

  // ARMING
  // Both registers start from unknown values, so they are compared only
  // once the core reset has reached them.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      armed <= 1'b1;
  end

  // PROPERTY
  // In the ingress, partitions_up reaches only in_ready and accept, and both
  // AND it with core_valid and scale_current. The two registers therefore
  // need to agree only while those are high.
  always_comb begin
    if (armed) begin
`ifdef WEAKENED
      // This form must fail, which shows that a transfer can complete.
      weakened: assert (!(core_valid && scale_current && started_q[3]));
`else
      same_ready: assert (!(core_valid && scale_current) || started_q[3] == mutant_q[3]);
`endif
    end
  end

endmodule

bind piu piu_started_check u_started_check (
  .clk           (clk),
  .reset_n       (core_reset_n),
  .started_q     (started_q),
  .core_valid    (core_valid),
  .scale_current (scale_current)
);
