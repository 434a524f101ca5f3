// Core side of the scale and status crossing, with the core's copy of SCALE and the sticky status.
module piu_core_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // CROSSING
  input  logic        transfer_request,
  input  logic [31:0] transfer_scale,
  input  logic [1:0]  transfer_clear,
  input  logic        transfer_current,
  output logic        core_ack,
  output logic        core_valid,
  output logic        core_frame,
  output logic        core_special,

  // CORE
  output logic [31:0] scale,
  output logic        scale_current,
  input  logic        frame_event,
  input  logic        special_event
);

  logic request_seen;
  logic capture;
  logic scale_clk;

  // SYNCHRONIZERS
  piu_sync u_request_sync (
    .clk (clk),
    .d   (transfer_request),
    .q   (request_seen)
  );

  piu_sync u_current_sync (
    .clk (clk),
    .d   (transfer_current),
    .q   (scale_current)
  );

  // HANDSHAKE
  // transfer_scale and transfer_clear are held by the register side while
  // its request is high, so they are stable by the time the request has
  // passed the synchronizer.
  assign capture = request_seen && !core_ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ack <= 1'b0;
      core_valid <= 1'b0;
    end
    else begin
      core_ack <= request_seen;
      if (capture)
        core_valid <= 1'b1;
    end
  end

  // SCALE COPY
  piu_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (capture || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!reset_n)
      scale <= '0;
    else
      scale <= transfer_scale;
  end

  // STATUS
  // An event in the cycle of a clear leaves its bit set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_frame <= 1'b0;
      core_special <= 1'b0;
    end
    else begin
      core_frame <= (core_frame && !(capture && transfer_clear[0])) || frame_event;
      core_special <= (core_special && !(capture && transfer_clear[1])) || special_event;
    end
  end

endmodule
