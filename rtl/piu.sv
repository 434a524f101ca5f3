// Pairwise interaction unit: ingress, four partitions, output packer and register port.
module piu (
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [39:0]  in_side,

  // EGRESS
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // RESETS
  logic core_gate_n;
  logic core_reset_n;
  logic reg_gate_n;
  logic reg_reset_n;

  piu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .gate_n    (core_gate_n),
    .sync_n    (core_reset_n)
  );

  piu_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .gate_n    (reg_gate_n),
    .sync_n    (reg_reset_n)
  );

  // PARTITION RESET
  // The partitions leave reset two cycles after the top, through a centre
  // register and the south band. The ingress waits four more cycles before
  // it takes a beat, so no row write or credit can reach a partition that is
  // still in reset.
  logic       partition_reset_q;
  logic [3:0] started_q;
  logic       partitions_up;

  always_ff @(posedge clk) begin
    partition_reset_q <= core_reset_n;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      started_q <= '0;
    else
      started_q <= {started_q[2:0], 1'b1};
  end

  assign partitions_up = started_q[3];

  // REGISTERS AND CROSSING
  logic        transfer_request;
  logic [31:0] transfer_scale;
  logic [1:0]  transfer_clear;
  logic        transfer_current;
  logic        core_ack;
  logic        core_valid;
  logic        core_frame;
  logic        core_special;
  logic [31:0] scale;
  logic        scale_current;
  logic        frame_event;
  logic        special_event;

  piu_regs #(
    .LANES (piu_pkg::LANES)
  ) u_regs (
    .reg_clk          (reg_clk),
    .reset_n          (reg_reset_n),
    .reset_gate_n     (reg_gate_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .transfer_request (transfer_request),
    .transfer_scale   (transfer_scale),
    .transfer_clear   (transfer_clear),
    .transfer_current (transfer_current),
    .core_ack         (core_ack),
    .core_valid       (core_valid),
    .core_frame       (core_frame),
    .core_special     (core_special)
  );

  piu_core_regs u_core_regs (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .transfer_request (transfer_request),
    .transfer_scale   (transfer_scale),
    .transfer_clear   (transfer_clear),
    .transfer_current (transfer_current),
    .core_ack         (core_ack),
    .core_valid       (core_valid),
    .core_frame       (core_frame),
    .core_special     (core_special),
    .scale            (scale),
    .scale_current    (scale_current),
    .frame_event      (frame_event),
    .special_event    (special_event)
  );

  // INGRESS
  logic [3:0]   row_we;
  logic [5:0]   row_addr;
  logic [255:0] row_data;
  logic [3:0]   row_meta_we;
  logic [4:0]   row_meta_addr;
  logic [45:0]  row_meta_data;
  logic         row_meta_int4;
  logic [3:0]   row_done;
  logic [5:0]   row_count;
  logic [31:0]  row_scale;
  logic [3:0]   row_free;
  logic         dense_load;
  logic         dense_int4;
  logic         dense_high;
  logic         dense_complete;
  logic [2:0]   dense_slot;
  logic         close_valid;
  logic [2:0]   close_slot;
  logic         dense_drained;
  logic         vector_freed;

  piu_ingress u_ingress (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .reset_gate_n   (core_gate_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_side        (in_side),
    .scale_valid    (core_valid),
    .scale_current  (scale_current),
    .scale          (scale),
    .partitions_up  (partitions_up),
    .frame_event    (frame_event),
    .row_we         (row_we),
    .row_addr       (row_addr),
    .row_data       (row_data),
    .row_meta_we    (row_meta_we),
    .row_meta_addr  (row_meta_addr),
    .row_meta_data  (row_meta_data),
    .row_meta_int4  (row_meta_int4),
    .row_done       (row_done),
    .row_count      (row_count),
    .row_scale      (row_scale),
    .row_free       (row_free),
    .dense_load     (dense_load),
    .dense_int4     (dense_int4),
    .dense_high     (dense_high),
    .dense_complete (dense_complete),
    .dense_slot     (dense_slot),
    .close_valid    (close_valid),
    .close_slot     (close_slot),
    .dense_drained  (dense_drained),
    .vector_freed   (vector_freed)
  );

  // PACKER
  logic [3:0]      res_valid;
  logic [3:0][7:0] res_data;
  logic [3:0]      res_last;
  logic [3:0]      res_special;

  piu_packer u_packer (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .reset_gate_n   (core_gate_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_special    (res_special),
    .dense_load     (dense_load),
    .dense_int4     (dense_int4),
    .dense_high     (dense_high),
    .dense_complete (dense_complete),
    .dense_slot     (dense_slot),
    .dense_data     (row_data),
    .close_valid    (close_valid),
    .close_slot     (close_slot),
    .close_count    (row_count),
    .dense_drained  (dense_drained),
    .vector_freed   (vector_freed),
    .special_event  (special_event),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last)
  );

  // TOP SCAN CHAINS
  // Chains 32 to 35 are stitched in the flow.
  assign scan_out[35:32] = '0;

  // PARTITION 0
  logic         part0_reset_n;
  logic         part0_row_we;
  logic [5:0]   part0_row_addr;
  logic [255:0] part0_row_data;
  logic         part0_row_meta_we;
  logic [4:0]   part0_row_meta_addr;
  logic [45:0]  part0_row_meta_data;
  logic         part0_row_meta_int4;
  logic         part0_row_done;
  logic [5:0]   part0_row_count;
  logic [31:0]  part0_row_scale;
  logic         part0_row_free;
  logic         part0_res_valid;
  logic [7:0]   part0_res_data;
  logic         part0_res_last;
  logic         part0_res_special;

  piu_row_band u_row_band0 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .row_we_in        (row_we[0]),
    .row_addr_in      (row_addr),
    .row_data_in      (row_data),
    .row_meta_we_in   (row_meta_we[0]),
    .row_meta_addr_in (row_meta_addr),
    .row_meta_data_in (row_meta_data),
    .row_meta_int4_in (row_meta_int4),
    .row_done_in      (row_done[0]),
    .row_count_in     (row_count),
    .row_scale_in     (row_scale),
    .row_free_out     (row_free[0]),
    .row_we           (part0_row_we),
    .row_addr         (part0_row_addr),
    .row_data         (part0_row_data),
    .row_meta_we      (part0_row_meta_we),
    .row_meta_addr    (part0_row_meta_addr),
    .row_meta_data    (part0_row_meta_data),
    .row_meta_int4    (part0_row_meta_int4),
    .row_done         (part0_row_done),
    .row_count        (part0_row_count),
    .row_scale        (part0_row_scale),
    .row_free         (part0_row_free)
  );

  piu_result_band u_result_band0 (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .res_valid            (part0_res_valid),
    .res_data             (part0_res_data),
    .res_last             (part0_res_last),
    .res_special          (part0_res_special),
    .res_valid_out        (res_valid[0]),
    .res_data_out         (res_data[0]),
    .res_last_out         (res_last[0]),
    .res_special_out      (res_special[0]),
    .partition_reset_n_in (partition_reset_q),
    .partition_reset_n    (part0_reset_n)
  );

  piu_part u_part0 (
    .clk           (clk),
    .rst_n         (part0_reset_n),
    .row_we        (part0_row_we),
    .row_addr      (part0_row_addr),
    .row_data      (part0_row_data),
    .row_meta_we   (part0_row_meta_we),
    .row_meta_addr (part0_row_meta_addr),
    .row_meta_data (part0_row_meta_data),
    .row_meta_int4 (part0_row_meta_int4),
    .row_done      (part0_row_done),
    .row_count     (part0_row_count),
    .row_scale     (part0_row_scale),
    .row_free      (part0_row_free),
    .res_valid     (part0_res_valid),
    .res_data      (part0_res_data),
    .res_last      (part0_res_last),
    .res_special   (part0_res_special),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[0+:8]),
    .scan_out      (scan_out[0+:8])
  );

  // PARTITION 1
  logic         part1_reset_n;
  logic         part1_row_we;
  logic [5:0]   part1_row_addr;
  logic [255:0] part1_row_data;
  logic         part1_row_meta_we;
  logic [4:0]   part1_row_meta_addr;
  logic [45:0]  part1_row_meta_data;
  logic         part1_row_meta_int4;
  logic         part1_row_done;
  logic [5:0]   part1_row_count;
  logic [31:0]  part1_row_scale;
  logic         part1_row_free;
  logic         part1_res_valid;
  logic [7:0]   part1_res_data;
  logic         part1_res_last;
  logic         part1_res_special;

  piu_row_band u_row_band1 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .row_we_in        (row_we[1]),
    .row_addr_in      (row_addr),
    .row_data_in      (row_data),
    .row_meta_we_in   (row_meta_we[1]),
    .row_meta_addr_in (row_meta_addr),
    .row_meta_data_in (row_meta_data),
    .row_meta_int4_in (row_meta_int4),
    .row_done_in      (row_done[1]),
    .row_count_in     (row_count),
    .row_scale_in     (row_scale),
    .row_free_out     (row_free[1]),
    .row_we           (part1_row_we),
    .row_addr         (part1_row_addr),
    .row_data         (part1_row_data),
    .row_meta_we      (part1_row_meta_we),
    .row_meta_addr    (part1_row_meta_addr),
    .row_meta_data    (part1_row_meta_data),
    .row_meta_int4    (part1_row_meta_int4),
    .row_done         (part1_row_done),
    .row_count        (part1_row_count),
    .row_scale        (part1_row_scale),
    .row_free         (part1_row_free)
  );

  piu_result_band u_result_band1 (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .res_valid            (part1_res_valid),
    .res_data             (part1_res_data),
    .res_last             (part1_res_last),
    .res_special          (part1_res_special),
    .res_valid_out        (res_valid[1]),
    .res_data_out         (res_data[1]),
    .res_last_out         (res_last[1]),
    .res_special_out      (res_special[1]),
    .partition_reset_n_in (partition_reset_q),
    .partition_reset_n    (part1_reset_n)
  );

  piu_part u_part1 (
    .clk           (clk),
    .rst_n         (part1_reset_n),
    .row_we        (part1_row_we),
    .row_addr      (part1_row_addr),
    .row_data      (part1_row_data),
    .row_meta_we   (part1_row_meta_we),
    .row_meta_addr (part1_row_meta_addr),
    .row_meta_data (part1_row_meta_data),
    .row_meta_int4 (part1_row_meta_int4),
    .row_done      (part1_row_done),
    .row_count     (part1_row_count),
    .row_scale     (part1_row_scale),
    .row_free      (part1_row_free),
    .res_valid     (part1_res_valid),
    .res_data      (part1_res_data),
    .res_last      (part1_res_last),
    .res_special   (part1_res_special),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[8+:8]),
    .scan_out      (scan_out[8+:8])
  );

  // PARTITION 2
  logic         part2_reset_n;
  logic         part2_row_we;
  logic [5:0]   part2_row_addr;
  logic [255:0] part2_row_data;
  logic         part2_row_meta_we;
  logic [4:0]   part2_row_meta_addr;
  logic [45:0]  part2_row_meta_data;
  logic         part2_row_meta_int4;
  logic         part2_row_done;
  logic [5:0]   part2_row_count;
  logic [31:0]  part2_row_scale;
  logic         part2_row_free;
  logic         part2_res_valid;
  logic [7:0]   part2_res_data;
  logic         part2_res_last;
  logic         part2_res_special;

  piu_row_band u_row_band2 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .row_we_in        (row_we[2]),
    .row_addr_in      (row_addr),
    .row_data_in      (row_data),
    .row_meta_we_in   (row_meta_we[2]),
    .row_meta_addr_in (row_meta_addr),
    .row_meta_data_in (row_meta_data),
    .row_meta_int4_in (row_meta_int4),
    .row_done_in      (row_done[2]),
    .row_count_in     (row_count),
    .row_scale_in     (row_scale),
    .row_free_out     (row_free[2]),
    .row_we           (part2_row_we),
    .row_addr         (part2_row_addr),
    .row_data         (part2_row_data),
    .row_meta_we      (part2_row_meta_we),
    .row_meta_addr    (part2_row_meta_addr),
    .row_meta_data    (part2_row_meta_data),
    .row_meta_int4    (part2_row_meta_int4),
    .row_done         (part2_row_done),
    .row_count        (part2_row_count),
    .row_scale        (part2_row_scale),
    .row_free         (part2_row_free)
  );

  piu_result_band u_result_band2 (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .res_valid            (part2_res_valid),
    .res_data             (part2_res_data),
    .res_last             (part2_res_last),
    .res_special          (part2_res_special),
    .res_valid_out        (res_valid[2]),
    .res_data_out         (res_data[2]),
    .res_last_out         (res_last[2]),
    .res_special_out      (res_special[2]),
    .partition_reset_n_in (partition_reset_q),
    .partition_reset_n    (part2_reset_n)
  );

  piu_part u_part2 (
    .clk           (clk),
    .rst_n         (part2_reset_n),
    .row_we        (part2_row_we),
    .row_addr      (part2_row_addr),
    .row_data      (part2_row_data),
    .row_meta_we   (part2_row_meta_we),
    .row_meta_addr (part2_row_meta_addr),
    .row_meta_data (part2_row_meta_data),
    .row_meta_int4 (part2_row_meta_int4),
    .row_done      (part2_row_done),
    .row_count     (part2_row_count),
    .row_scale     (part2_row_scale),
    .row_free      (part2_row_free),
    .res_valid     (part2_res_valid),
    .res_data      (part2_res_data),
    .res_last      (part2_res_last),
    .res_special   (part2_res_special),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[16+:8]),
    .scan_out      (scan_out[16+:8])
  );

  // PARTITION 3
  logic         part3_reset_n;
  logic         part3_row_we;
  logic [5:0]   part3_row_addr;
  logic [255:0] part3_row_data;
  logic         part3_row_meta_we;
  logic [4:0]   part3_row_meta_addr;
  logic [45:0]  part3_row_meta_data;
  logic         part3_row_meta_int4;
  logic         part3_row_done;
  logic [5:0]   part3_row_count;
  logic [31:0]  part3_row_scale;
  logic         part3_row_free;
  logic         part3_res_valid;
  logic [7:0]   part3_res_data;
  logic         part3_res_last;
  logic         part3_res_special;

  piu_row_band u_row_band3 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .row_we_in        (row_we[3]),
    .row_addr_in      (row_addr),
    .row_data_in      (row_data),
    .row_meta_we_in   (row_meta_we[3]),
    .row_meta_addr_in (row_meta_addr),
    .row_meta_data_in (row_meta_data),
    .row_meta_int4_in (row_meta_int4),
    .row_done_in      (row_done[3]),
    .row_count_in     (row_count),
    .row_scale_in     (row_scale),
    .row_free_out     (row_free[3]),
    .row_we           (part3_row_we),
    .row_addr         (part3_row_addr),
    .row_data         (part3_row_data),
    .row_meta_we      (part3_row_meta_we),
    .row_meta_addr    (part3_row_meta_addr),
    .row_meta_data    (part3_row_meta_data),
    .row_meta_int4    (part3_row_meta_int4),
    .row_done         (part3_row_done),
    .row_count        (part3_row_count),
    .row_scale        (part3_row_scale),
    .row_free         (part3_row_free)
  );

  piu_result_band u_result_band3 (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .res_valid            (part3_res_valid),
    .res_data             (part3_res_data),
    .res_last             (part3_res_last),
    .res_special          (part3_res_special),
    .res_valid_out        (res_valid[3]),
    .res_data_out         (res_data[3]),
    .res_last_out         (res_last[3]),
    .res_special_out      (res_special[3]),
    .partition_reset_n_in (partition_reset_q),
    .partition_reset_n    (part3_reset_n)
  );

  piu_part u_part3 (
    .clk           (clk),
    .rst_n         (part3_reset_n),
    .row_we        (part3_row_we),
    .row_addr      (part3_row_addr),
    .row_data      (part3_row_data),
    .row_meta_we   (part3_row_meta_we),
    .row_meta_addr (part3_row_meta_addr),
    .row_meta_data (part3_row_meta_data),
    .row_meta_int4 (part3_row_meta_int4),
    .row_done      (part3_row_done),
    .row_count     (part3_row_count),
    .row_scale     (part3_row_scale),
    .row_free      (part3_row_free),
    .res_valid     (part3_res_valid),
    .res_data      (part3_res_data),
    .res_last      (part3_res_last),
    .res_special   (part3_res_special),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[24+:8]),
    .scan_out      (scan_out[24+:8])
  );

endmodule
