// Ingress distributor: takes beats, frames samples and feeds the partitions and the packer.
module piu_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_gate_n,
  input  logic         scan_en,

  // INGRESS PORT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [39:0]  in_side,

  // CORE STATE
  input  logic         scale_valid,          // the core holds a copy of SCALE
  input  logic         scale_current,        // and it matches the register
  input  logic [31:0]  scale,
  input  logic         partitions_up,        // partitions are out of reset
  output logic         frame_event,

  // ROW BUS
  output logic [3:0]   row_we,
  output logic [5:0]   row_addr,
  output logic [255:0] row_data,
  output logic [3:0]   row_meta_we,
  output logic [4:0]   row_meta_addr,
  output logic [45:0]  row_meta_data,
  output logic         row_meta_int4,
  output logic [3:0]   row_done,
  output logic [5:0]   row_count,
  output logic [31:0]  row_scale,
  input  logic [3:0]   row_free,

  // PACKER
  output logic         dense_load,           // row_data holds a beat of row 0
  output logic         dense_int4,
  output logic         dense_high,           // second beat of an int8 row 0
  output logic         dense_complete,       // row 0 is complete with this beat
  output logic [2:0]   dense_slot,
  output logic         close_valid,          // a sample closed, F on row_count
  output logic [2:0]   close_slot,
  input  logic         dense_drained,
  input  logic         vector_freed
);

  // A slot is {region, partition}: sample n goes to partition n mod 4 and to
  // output region (n / 4) mod 2 of that partition, so the packer and the
  // egress step through the same eight slots in the same order.

  // SKID BUFFER
  // The head register always holds the oldest beat, so the framing logic
  // reads flops directly. A beat that arrives while the head is held goes to
  // the skid register.
  logic         head_valid_q;
  logic [255:0] head_data_q;
  logic [39:0]  head_side_q;
  logic [31:0]  head_scale_q;                // core copy of SCALE when the beat was taken
  logic         skid_valid_q;
  logic [255:0] skid_data_q;
  logic [39:0]  skid_side_q;
  logic [31:0]  skid_scale_q;
  logic         ready_q;
  logic         accept;
  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;
  logic         head_valid_next;
  logic         skid_valid_next;

  assign in_ready = ready_q & scale_valid & scale_current & partitions_up & reset_gate_n;

  // The reset gate is left out here so that an asynchronous reset never
  // reaches the D logic. A beat taken internally after the assertion is
  // cleared by the synchronous reset that follows.
  assign accept = in_valid & ready_q & scale_valid & scale_current & partitions_up;

  assign head_free = !head_valid_q || pop;
  assign head_load = head_free && (skid_valid_q || accept);
  assign skid_load = accept && (skid_valid_q || !head_free);
  assign head_valid_next = head_free ? skid_valid_q || accept : 1'b1;
  assign skid_valid_next = head_free ? skid_valid_q && accept : skid_valid_q || accept;

  piu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  piu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= skid_valid_q ? skid_data_q : in_data;
    head_side_q <= skid_valid_q ? skid_side_q : in_side;
    head_scale_q <= skid_valid_q ? skid_scale_q : scale;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
    skid_side_q <= in_side;
    skid_scale_q <= scale;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b1;
    end
    else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      ready_q <= !(head_valid_next && skid_valid_next);
    end
  end

  // HEAD FIELDS
  logic [15:0]  head_row_scale;
  logic [15:0]  head_row_bias;
  logic [4:0]   head_row;
  logic         head_int4;
  logic         head_last;
  logic         head_second;

  assign head_row_scale = head_side_q[15:0];
  assign head_row_bias = head_side_q[31:16];
  assign head_row = head_side_q[36:32];
  assign head_int4 = head_side_q[37];
  assign head_last = head_side_q[38];
  assign head_second = head_side_q[39];

  // FRAMING STATE
  logic         open_q;                     // a sample is open
  logic         quiet_q;                    // drop stray beats without FRAME
  logic [4:0]   rows_q;                     // complete rows of the open sample
  logic         second_q;                   // an int8 row waits for its second beat
  logic [15:0]  pending_scale_q;
  logic [15:0]  pending_bias_q;
  logic         pending_last_q;
  logic [2:0]   slot_q;                     // slot of the open sample
  logic [2:0]   next_slot_q;
  logic [31:0]  sample_scale_q;
  logic         sample_clk;
  logic [3:0][1:0] credit_q;
  logic [3:0]   outstanding_q;              // vectors opened and not yet read out
  logic         dense_wait_q;               // the packer's dense buffer is in use

  // FRAMING DECISION
  logic         opening_beat;
  logic         expected;
  logic         room;
  logic         open_sample;
  logic         take_row;
  logic         drop_bad;
  logic         drop_stray;
  logic         close_early;
  logic         row_beat;
  logic         row_complete;
  logic         row_last;
  logic         close_normal;
  logic         close_any;
  logic [5:0]   close_rows;
  logic [2:0]   beat_slot;
  logic [31:0]  beat_scale;

  assign opening_beat = !head_second && head_row == 5'd0;
  assign expected = head_second == second_q && head_row == rows_q;
  assign room = credit_q[next_slot_q[1:0]] != 2'd0 && !outstanding_q[3] && !dense_wait_q;

  // A first beat of row 0 closes an open sample and waits for the next
  // cycle to open its own, so every close and every open has a cycle.
  assign close_early = head_valid_q && open_q && (opening_beat || !expected);
  assign open_sample = head_valid_q && !open_q && opening_beat && room;
  assign take_row = head_valid_q && open_q && !opening_beat && expected;
  assign drop_bad = head_valid_q && open_q && !opening_beat && !expected;
  assign drop_stray = head_valid_q && !open_q && !opening_beat;
  assign pop = open_sample || take_row || drop_bad || drop_stray;

  assign row_beat = open_sample || take_row;
  assign row_complete = row_beat && (head_second || head_int4);
  assign row_last = head_second ? pending_last_q : head_last;
  assign close_normal = row_complete && (row_last || head_row == 5'd31);
  assign close_any = close_normal || close_early;

  // A sample opened and closed by one int4 beat has one row, whatever rows_q
  // still holds from the sample before.
  always_comb begin
    if (close_normal && !open_q)
      close_rows = 6'd1;
    else if (close_normal)
      close_rows = 6'(rows_q) + 6'd1;
    else if (rows_q == 5'd0)
      close_rows = 6'd1;
    else
      close_rows = 6'(rows_q);
  end

  assign beat_slot = open_q ? slot_q : next_slot_q;
  assign beat_scale = open_q ? sample_scale_q : head_scale_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q <= 1'b0;
      quiet_q <= 1'b1;
      rows_q <= '0;
      second_q <= 1'b0;
      slot_q <= '0;
      next_slot_q <= '0;
    end
    else begin
      open_q <= (open_q || open_sample) && !close_any;
      if (drop_bad)
        quiet_q <= 1'b1;
      else if (close_normal)
        quiet_q <= 1'b0;
      if (open_sample)
        rows_q <= 5'(row_complete);
      else if (take_row)
        rows_q <= rows_q + 5'(row_complete);
      if (close_any)
        second_q <= 1'b0;
      else if (row_beat)
        second_q <= !head_second && !head_int4;
      if (open_sample) begin
        slot_q <= next_slot_q;
        next_slot_q <= next_slot_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_beat && !head_second) begin
      pending_scale_q <= head_row_scale;
      pending_bias_q <= head_row_bias;
      pending_last_q <= head_last;
    end
  end

  // SAMPLE SCALE
  piu_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (open_sample),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_scale_q <= head_scale_q;
  end

  // CREDITS AND OUTPUT REGIONS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int partition = 0; partition < 4; partition++)
        credit_q[partition] <= 2'd2;
      outstanding_q <= '0;
      dense_wait_q <= 1'b0;
    end
    else begin
      for (int partition = 0; partition < 4; partition++) begin
        if (open_sample && next_slot_q[1:0] == 2'(partition) && !row_free[partition])
          credit_q[partition] <= credit_q[partition] - 2'd1;
        else if (row_free[partition] && !(open_sample && next_slot_q[1:0] == 2'(partition)))
          credit_q[partition] <= credit_q[partition] + 2'd1;
      end
      outstanding_q <= outstanding_q + 4'(open_sample) - 4'(vector_freed);
      if (open_sample)
        dense_wait_q <= 1'b1;
      else if (dense_drained)
        dense_wait_q <= 1'b0;
    end
  end

  // ROW WORD OUTPUT
  logic word_clk;

  piu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (row_beat),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    row_addr <= {head_row, head_second};
    row_data <= head_data_q;
    dense_int4 <= head_int4 && !head_second;
    dense_high <= head_second;
    dense_slot <= beat_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_we <= '0;
      dense_load <= 1'b0;
      dense_complete <= 1'b0;
      frame_event <= 1'b0;
    end
    else begin
      for (int partition = 0; partition < 4; partition++)
        row_we[partition] <= row_beat && beat_slot[1:0] == 2'(partition);
      dense_load <= row_beat && head_row == 5'd0;
      dense_complete <= row_complete && head_row == 5'd0;
      frame_event <= close_early || (drop_stray && !quiet_q);
    end
  end

  // ROW SUM
  logic signed [13:0] row_sum;

  piu_rowsum u_rowsum (
    .clk         (clk),
    .reset_n     (reset_n),
    .beat_valid  (row_beat),
    .beat_data   (head_data_q),
    .beat_int4   (head_int4 && !head_second),
    .beat_second (head_second),
    .row_sum     (row_sum)
  );

  // METADATA PIPELINE
  // Metadata waits for the row sum, three cycles behind the row's last beat.
  logic [1:0]       meta_valid_q;
  logic [1:0][1:0]  meta_partition_q;
  logic [1:0][4:0]  meta_row_q;
  logic [1:0][15:0] meta_scale_q;
  logic [1:0][15:0] meta_bias_q;
  logic [1:0]       meta_int4_q;
  logic [15:0]      meta_scale_out;
  logic [15:0]      meta_bias_out;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      meta_valid_q <= '0;
      row_meta_we <= '0;
    end
    else begin
      meta_valid_q <= {meta_valid_q[0], row_complete};
      for (int partition = 0; partition < 4; partition++)
        row_meta_we[partition] <= meta_valid_q[1] && meta_partition_q[1] == 2'(partition);
    end
  end

  always_ff @(posedge clk) begin
    if (row_complete) begin
      meta_partition_q[0] <= beat_slot[1:0];
      meta_row_q[0] <= head_row;
      meta_scale_q[0] <= head_second ? pending_scale_q : head_row_scale;
      meta_bias_q[0] <= head_second ? pending_bias_q : head_row_bias;
      meta_int4_q[0] <= head_int4 && !head_second;
    end
    if (meta_valid_q[0]) begin
      meta_partition_q[1] <= meta_partition_q[0];
      meta_row_q[1] <= meta_row_q[0];
      meta_scale_q[1] <= meta_scale_q[0];
      meta_bias_q[1] <= meta_bias_q[0];
      meta_int4_q[1] <= meta_int4_q[0];
    end
    if (meta_valid_q[1]) begin
      row_meta_addr <= meta_row_q[1];
      meta_scale_out <= meta_scale_q[1];
      meta_bias_out <= meta_bias_q[1];
      row_meta_int4 <= meta_int4_q[1];
    end
  end

  assign row_meta_data = {row_sum, meta_bias_out, meta_scale_out};

  // CLOSE PIPELINE
  // row_done leaves one cycle after the last metadata write of the sample,
  // so the partition never sees both in one cycle.
  logic [2:0]       close_valid_q;
  logic [2:0][2:0]  close_slot_q;
  logic [2:0][5:0]  close_rows_q;
  logic [2:0][31:0] close_scale_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_valid_q <= '0;
      row_done <= '0;
      close_valid <= 1'b0;
    end
    else begin
      close_valid_q <= {close_valid_q[1:0], close_any};
      for (int partition = 0; partition < 4; partition++)
        row_done[partition] <= close_valid_q[2] && close_slot_q[2][1:0] == 2'(partition);
      close_valid <= close_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (close_any) begin
      close_slot_q[0] <= beat_slot;
      close_rows_q[0] <= close_rows;
      close_scale_q[0] <= beat_scale;
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (close_valid_q[stage-1]) begin
        close_slot_q[stage] <= close_slot_q[stage-1];
        close_rows_q[stage] <= close_rows_q[stage-1];
        close_scale_q[stage] <= close_scale_q[stage-1];
      end
    end
    if (close_valid_q[2]) begin
      close_slot <= close_slot_q[2];
      row_count <= close_rows_q[2];
      row_scale <= close_scale_q[2];
    end
  end

  // CHECKS
  // The checks start after the first core reset, so that the random state
  // of a gate-level start is never judged. The flops of the reset path
  // start random too, and can look like a reset of a cycle or two before
  // the real one arrives (clean-5's top gate-level run, seed 1, failed
  // so), so the checks wait for a reset of 8 cycles in a row; the
  // specification's minimum is 16. reset_low and reset_seen feed only them.
  bit reset_seen = 1'b0;
  int reset_low = 0;

  always @(posedge clk) begin
    reset_low <= reset_n ? 0 : reset_low + 1;
    if (!reset_n && reset_low >= 7) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      for (int partition = 0; partition < 4; partition++)
        assert (!(row_free[partition] && credit_q[partition] == 2'd2));
      assert (!(vector_freed && outstanding_q == 4'd0));
    end
  end

endmodule
