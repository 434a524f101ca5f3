// Register file on reg_clk and the register side of the scale and status crossing.
module piu_regs #(
  parameter int LANES = 16
) (
  input  logic        reg_clk,
  input  logic        reset_n,
  input  logic        reset_gate_n,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        transfer_request,
  output logic [31:0] transfer_scale,       // held while transfer_request is high
  output logic [1:0]  transfer_clear,
  output logic        transfer_current,     // core copy matches the register
  input  logic        core_ack,
  input  logic        core_valid,
  input  logic        core_frame,
  input  logic        core_special
);

  localparam logic [31:0] Identification = 32'h5049_5501;
  localparam logic [31:0] ScaleReset = 32'h3F80_0000;
  localparam logic [31:0] Configuration = {20'd0, 4'd4, 8'(LANES)};

  // SYNCHRONIZERS
  logic ack_seen;
  logic valid_seen;
  logic frame_seen;
  logic special_seen;

  piu_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  piu_sync u_valid_sync (
    .clk (reg_clk),
    .d   (core_valid),
    .q   (valid_seen)
  );

  piu_sync u_frame_sync (
    .clk (reg_clk),
    .d   (core_frame),
    .q   (frame_seen)
  );

  piu_sync u_special_sync (
    .clk (reg_clk),
    .d   (core_special),
    .q   (special_seen)
  );

  // PORT HANDSHAKE
  logic        ack_q;
  logic        complete;
  logic [9:0]  word_address;
  logic        scale_write;
  logic        status_write;
  logic [1:0]  clear_request;
  logic [31:0] read_value;
  logic        register_current;

  assign reg_ack = ack_q & reset_gate_n;
  assign complete = reg_req & ack_q;
  assign word_address = reg_addr[11:2];
  assign scale_write = complete && reg_we && word_address == 10'd1;
  assign status_write = complete && reg_we && word_address == 10'd2;
  assign clear_request = status_write ? reg_wdata[1:0] : 2'b00;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      ack_q <= 1'b0;
      reg_rdata <= '0;
    end
    else begin
      ack_q <= reg_req && !ack_q;
      reg_rdata <= (reg_req && !ack_q && !reg_we) ? read_value : 32'd0;
    end
  end

  // SCALE
  logic [31:0] scale_q;
  logic        scale_clk;

  piu_clock_gate u_scale_gate (
    .clk         (reg_clk),
    .enable      (scale_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!reset_n)
      scale_q <= ScaleReset;
    else
      scale_q <= reg_wdata;
  end

  // READ DATA
  always_comb begin
    case (word_address)
      10'd0:   read_value = Identification;
      10'd1:   read_value = scale_q;
      10'd2:   read_value = {23'd0, !register_current, 6'd0, special_seen, frame_seen};
      10'd3:   read_value = Configuration;
      default: read_value = 32'd0;
    endcase
  end

  // TRANSFER TO THE CORE
  // The register side starts a transfer only when idle, that is with its own
  // request low and the core's acknowledge seen low. The acknowledge
  // synchronizer has no reset, so after a register reset a stale acknowledge
  // from the core is waited out rather than taken for a new one.
  logic       idle;
  logic       start;
  logic       fresh_q;                     // no transfer since the register reset
  logic [1:0] clear_pending_q;
  logic       transfer_clk;
  logic       scale_change;

  assign idle = !transfer_request && !ack_seen;
  assign start = idle && (scale_q != transfer_scale || clear_pending_q != 2'b00 || fresh_q || !valid_seen);
  assign scale_change = scale_write && reg_wdata != scale_q;

  piu_clock_gate u_transfer_gate (
    .clk         (reg_clk),
    .enable      (start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (!reset_n) begin
      transfer_scale <= ScaleReset;
      transfer_clear <= 2'b00;
    end
    else begin
      transfer_scale <= scale_q;
      transfer_clear <= clear_pending_q;
    end
  end

  // PENDING reads as 1 from the edge that completes a changing write, so
  // register_current looks at the write as well as at the present state.
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      transfer_request <= 1'b0;
      fresh_q <= 1'b1;
      clear_pending_q <= 2'b00;
      register_current <= 1'b0;
    end
    else begin
      if (start)
        transfer_request <= 1'b1;
      else if (ack_seen)
        transfer_request <= 1'b0;
      if (start)
        fresh_q <= 1'b0;
      if (start)
        clear_pending_q <= clear_request;
      else
        clear_pending_q <= clear_pending_q | clear_request;
      register_current <= idle && !start && !scale_change && clear_request == 2'b00;
    end
  end

  // The logic above runs on for two edges after reg_rst_n falls, and a
  // transfer that finishes then would report the old SCALE as current. The
  // core must see PENDING from the assertion, so the reset gate clears the
  // crossing at once, as it does reg_ack.
  assign transfer_current = register_current & reset_gate_n;

endmodule
