// Formal top of the started flag: the PIU under the specified clocks and resets.
module piu_started_formal (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [255:0] in_data,
  input logic [39:0]  in_side,
  input logic         out_ready,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_we,
  input logic [11:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [35:0]  scan_in
);

  piu u_piu (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (),
    .in_data   (in_data),
    .in_side   (in_side),
    .out_valid (),
    .out_ready (out_ready),
    .out_data  (),
    .out_last  (),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  ()
  );

  // STEP HISTORY
  // Under clk_runs, one formal step is half a clk period.
  reg       first_step = 1'b1;
  reg       clk_past;
  reg       reg_clk_past;
  reg       rst_past;
  reg       reg_rst_past;
  reg [4:0] rst_edges = 5'd0;      // clk rising edges with rst_n low, up to 16
  reg [2:0] reg_rst_edges = 3'd0;  // reg_clk rising edges with reg_rst_n low, up to 4

  always @($global_clock) begin
    first_step <= 1'b0;
    clk_past <= clk;
    reg_clk_past <= reg_clk;
    rst_past <= rst_n;
    reg_rst_past <= reg_rst_n;
    if (rst_n)
      rst_edges <= 5'd0;
    else if (!first_step && clk && !clk_past && rst_edges != 5'd16)
      rst_edges <= rst_edges + 5'd1;
    if (reg_rst_n)
      reg_rst_edges <= 3'd0;
    else if (!first_step && reg_clk && !reg_clk_past && reg_rst_edges != 3'd4)
      reg_rst_edges <= reg_rst_edges + 3'd1;
  end

  // CLOCKS AND RESETS
  // reg_clk, the scan pins and the assertion of either reset are left free,
  // so reg_clk may run at any rate up to clk's, or stop.
  always @* begin
`ifdef FUNCTIONAL_ONLY
    // The scan pins rest, so that a counterexample shows normal operation.
    functional_mode: assume (!scan_mode && !scan_en);
`endif
    if (first_step) begin
      // Flops power up unknown, so both resets are applied at power-on.
      power_on_reset: assume (!rst_n && !reg_rst_n);
    end
    else begin
`ifndef CLK_MAY_STOP
      // clk is the free-running core clock of the specification.
      clk_runs: assume (clk != clk_past);
`endif
      // rst_n is released only after its minimum of 16 clk cycles.
      if (rst_n && !rst_past)
        rst_length: assume (rst_edges == 5'd16);
      // reg_rst_n is released only after its minimum of 4 reg_clk cycles.
      if (reg_rst_n && !reg_rst_past)
        reg_rst_length: assume (reg_rst_edges == 3'd4);
    end
  end

endmodule
