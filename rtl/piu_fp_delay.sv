// Delay line with one clock gated register bank a stage.
module piu_fp_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [STAGES-1:0] enable,      // valid of the stage before each bank
  input  logic [WIDTH-1:0]  in_data,
  output logic [WIDTH-1:0]  out_data
);

  wire [STAGES:0][WIDTH-1:0] link;

  assign link[0] = in_data;

  for (genvar stage = 0; stage < STAGES; stage++) begin : bank
    logic gated_clk;
    logic [WIDTH-1:0] held;

    piu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= link[stage];
    end

    assign link[stage+1] = held;
  end

  assign out_data = link[STAGES];

endmodule
