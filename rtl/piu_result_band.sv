// South band register stage on the result stream and the reset of one partition.
module piu_result_band (
  input  logic       clk,
  input  logic       reset_n,

  // FROM THE PARTITION
  input  logic       res_valid,
  input  logic [7:0] res_data,
  input  logic       res_last,
  input  logic       res_special,

  // TO THE PACKER
  output logic       res_valid_out,
  output logic [7:0] res_data_out,
  output logic       res_last_out,
  output logic       res_special_out,

  // PARTITION RESET
  input  logic       partition_reset_n_in,
  output logic       partition_reset_n
);

  always_ff @(posedge clk) begin
    if (!reset_n)
      res_valid_out <= 1'b0;
    else
      res_valid_out <= res_valid;
  end

  always_ff @(posedge clk) begin
    res_data_out <= res_data;
    res_last_out <= res_last;
    res_special_out <= res_special;
  end

  // The reset is a pipeline stage of its own and takes no reset.
  always_ff @(posedge clk) begin
    partition_reset_n <= partition_reset_n_in;
  end

endmodule
