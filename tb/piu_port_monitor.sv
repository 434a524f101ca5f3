`timescale 1ns/1ps

// Handshake rules of the PIU ports, checked in every run.
module piu_port_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         in_ready,
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic [127:0] out_data,
  input  logic         out_last,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  output int           violations
);

  // Both reset synchronizers are two flops deep, so the first two rising
  // edges after a release still see the port held.
  localparam int RELEASE_EDGES = 2;

  int core_quiet = 0;
  int register_quiet = 0;
  bit word_waiting = 1'b0;
  logic [128:0] waiting_word;
  bit ack_before = 1'b0;

  initial violations = 0;

  function automatic void violation(string what);
    violations++;
    if (violations <= 20)
      $display("MONITOR %0t ps: %s", $time, what);
  endfunction

  // CORE RESET
  always @(negedge rst_n) begin
    word_waiting = 1'b0;
    #0.001;
    if (in_ready !== 1'b0)
      violation("in_ready is not low right after rst_n fell");
    if (out_valid !== 1'b0)
      violation("out_valid is not low right after rst_n fell");
  end

  always @(posedge rst_n)
    core_quiet = RELEASE_EDGES;

  // INGRESS AND EGRESS
  always @(posedge clk) begin
    if (!rst_n || core_quiet > 0) begin
      if (in_ready !== 1'b0)
        violation("in_ready high while the core is in reset");
      if (out_valid !== 1'b0)
        violation("out_valid high while the core is in reset");
      if (rst_n)
        core_quiet--;
    end else begin
      if ($isunknown({in_ready, out_valid}))
        violation("in_ready or out_valid unknown after reset");
      if (out_valid === 1'b1 && $isunknown(out_last))
        violation("out_last unknown with out_valid");
      if (word_waiting && (out_valid !== 1'b1 || {out_last, out_data} !== waiting_word))
        violation($sformatf("egress word changed before it was taken (held %h, now valid %b %h)",
                            waiting_word, out_valid, {out_last, out_data}));
      word_waiting = out_valid === 1'b1 && out_ready !== 1'b1;
      waiting_word = {out_last, out_data};
    end
  end

  // REGISTER RESET
  always @(negedge reg_rst_n) begin
    #0.001;
    if (reg_ack !== 1'b0)
      violation("reg_ack is not low right after reg_rst_n fell");
  end

  always @(posedge reg_rst_n)
    register_quiet = RELEASE_EDGES;

  // REGISTER PORT
  always @(posedge reg_clk) begin
    if (!reg_rst_n || register_quiet > 0) begin
      if (reg_ack !== 1'b0)
        violation("reg_ack high while the register side is in reset");
      if (reg_rst_n)
        register_quiet--;
    end else begin
      if ($isunknown(reg_ack))
        violation("reg_ack unknown after reset");
      if (reg_ack === 1'b1 && ack_before)
        violation("reg_ack high in two cycles in a row");
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        violation("reg_ack high with no reg_req");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        violation("reg_rdata unknown with reg_ack");
    end
    ack_before = reg_ack === 1'b1;
  end

endmodule
