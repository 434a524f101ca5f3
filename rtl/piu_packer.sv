// Output packer: stages pair bytes, holds the vectors in two banks and sends them in sample order.
module piu_packer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            reset_gate_n,
  input  logic            scan_en,

  // RESULT STREAMS
  input  logic [3:0]      res_valid,
  input  logic [3:0][7:0] res_data,
  input  logic [3:0]      res_last,
  input  logic [3:0]      res_special,

  // INGRESS
  input  logic            dense_load,
  input  logic            dense_int4,
  input  logic            dense_high,
  input  logic            dense_complete,
  input  logic [2:0]      dense_slot,
  input  logic [255:0]    dense_data,
  input  logic            close_valid,
  input  logic [2:0]      close_slot,
  input  logic [5:0]      close_count,
  output logic            dense_drained,
  output logic            vector_freed,
  output logic            special_event,

  // EGRESS PORT
  output logic            out_valid,
  input  logic            out_ready,
  output logic [127:0]    out_data,
  output logic            out_last
);

  // A slot is {region, partition}. The bank is partition bit 0, and a word
  // address is {partition bit 1, region, word}. A vector holds the dense row
  // in words 0 to 3 and the pair bytes from word 4.

  // INPUT REGISTERS
  logic [3:0]      byte_valid_q;
  logic [3:0][7:0] byte_q;
  logic [3:0]      byte_last_q;
  logic [3:0]      byte_special_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      byte_valid_q <= '0;
      special_event <= 1'b0;
    end
    else begin
      byte_valid_q <= res_valid;
      special_event <= |(byte_valid_q & byte_special_q);
    end
  end

  always_ff @(posedge clk) begin
    byte_q <= res_data;
    byte_last_q <= res_last;
    byte_special_q <= res_special;
  end

  // VECTOR SIZES
  // F arrives long before the vector's first pair byte, so the sizes are
  // worked out over two cycles.
  logic        close_valid_q;
  logic [2:0]  close_slot_q;
  logic [5:0]  close_count_q;
  logic [5:0]  close_before_q;            // F - 1
  logic [9:0]  close_product;
  logic        size_valid_q;
  logic [2:0]  size_slot_q;
  logic [8:0]  size_total_q;
  logic [8:0]  size_last;
  logic [5:0]  size_words;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_valid_q <= 1'b0;
      size_valid_q <= 1'b0;
    end
    else begin
      close_valid_q <= close_valid;
      size_valid_q <= close_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      close_slot_q <= close_slot;
      close_count_q <= close_count;
      close_before_q <= close_count - 6'd1;
    end
    if (close_valid_q) begin
      size_slot_q <= close_slot_q;
      size_total_q <= 9'(close_product >> 1);
    end
  end

  assign close_product = 10'(close_count_q) * 10'(close_before_q);
  assign size_last = size_total_q - 9'd1;
  assign size_words = 6'd4 + 6'((size_total_q + 9'd15) >> 4);

  // REGION STATE
  logic [7:0]      region_closed_q;        // F is known
  logic [7:0]      region_dense_q;         // dense row written to the bank
  logic [7:0]      region_pairs_q;         // every pair byte written to the bank
  logic [7:0]      region_empty_q;         // F = 1, no pair byte
  logic [7:0][8:0] region_last_q;          // index of the last pair byte
  logic [7:0][5:0] region_words_q;         // words of the vector

  always_ff @(posedge clk) begin
    if (size_valid_q) begin
      region_empty_q[size_slot_q] <= size_total_q == 9'd0;
      region_last_q[size_slot_q] <= size_last;
      region_words_q[size_slot_q] <= size_words;
    end
  end

  // STAGING WORDS
  logic [3:0]        byte_region_q;        // region taking this partition's bytes
  logic [3:0][8:0]   pair_count_q;         // bytes of the vector so far
  wire  [3:0][127:0] stage_q;
  logic [3:0]        stage_waiting_q;      // full word waits for the bank
  logic [3:0]        stage_final_q;        // and it is the vector's last
  logic [3:0]        stage_waited_q;       // and it lost the last arbitration
  logic [3:0][6:0]   stage_address_q;      // {region, word}
  logic [3:0]        stage_grant;
  logic [3:0]        byte_staged;          // a pair byte sits in its staging word

  logic [3:0][2:0]   byte_slot;
  logic [3:0]        byte_final;
  logic [3:0][3:0]   byte_lane;
  logic [3:0][5:0]   byte_word;
  logic [3:0]        skip_empty;           // a vector with no pair byte is passed over

  for (genvar partition = 0; partition < 4; partition++) begin : g_stage
    assign byte_slot[partition] = {byte_region_q[partition], 2'(partition)};
    assign byte_final[partition] = pair_count_q[partition] == region_last_q[byte_slot[partition]];
    assign byte_lane[partition] = pair_count_q[partition][3:0];
    assign byte_word[partition] = 6'd4 + 6'(pair_count_q[partition][8:4]);
    assign skip_empty[partition] = !byte_valid_q[partition]
                                   && region_closed_q[byte_slot[partition]]
                                   && region_empty_q[byte_slot[partition]]
                                   && !region_pairs_q[byte_slot[partition]];

    logic stage_clk;

    piu_clock_gate u_gate (
      .clk         (clk),
      .enable      (byte_valid_q[partition]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    // The first byte of a word clears the rest, which pads a vector's last
    // word with zeros.
    logic [127:0] word_q;

    always_ff @(posedge stage_clk) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (4'(lane) == byte_lane[partition])
          word_q[8*lane +: 8] <= byte_q[partition];
        else if (byte_lane[partition] == 4'd0)
          word_q[8*lane +: 8] <= 8'h00;
      end
    end

    assign stage_q[partition] = word_q;

    always_ff @(posedge clk) begin
      if (byte_valid_q[partition])
        stage_address_q[partition] <= {byte_region_q[partition], byte_word[partition]};
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        byte_region_q[partition] <= 1'b0;
        pair_count_q[partition] <= '0;
        stage_waiting_q[partition] <= 1'b0;
        stage_final_q[partition] <= 1'b0;
        stage_waited_q[partition] <= 1'b0;
        byte_staged[partition] <= 1'b0;
      end
      else begin
        byte_staged[partition] <= byte_valid_q[partition];
        if (byte_valid_q[partition]) begin
          pair_count_q[partition] <= byte_final[partition] ? 9'd0 : pair_count_q[partition] + 9'd1;
          byte_region_q[partition] <= byte_region_q[partition] ^ byte_final[partition];
          stage_waiting_q[partition] <= byte_lane[partition] == 4'd15 || byte_final[partition];
          stage_final_q[partition] <= byte_final[partition];
        end
        else begin
          byte_region_q[partition] <= byte_region_q[partition] ^ skip_empty[partition];
          if (stage_grant[partition])
            stage_waiting_q[partition] <= 1'b0;
        end
        stage_waited_q[partition] <= stage_waiting_q[partition] && !stage_grant[partition];
      end
    end
  end

  // DENSE ROW BUFFER
  logic [511:0] dense_q;
  logic [511:0] dense_next;
  logic         dense_clk;
  logic [2:0]   dense_slot_q;
  logic         dense_loaded_q;
  logic         dense_ready_q;
  logic [1:0]   dense_word_q;
  logic         dense_staged_q;            // dense_write_q holds word dense_word_q
  logic [127:0] dense_write_q;
  logic         dense_write_clk;
  logic         dense_fetch;
  logic [1:0]   dense_grant;

  // int4 elements are sign-extended to bytes. An int8 first beat clears the
  // upper half, which stays zero if the sample closes before the second.
  always_comb begin
    for (int element = 0; element < 64; element++) begin
      if (dense_int4)
        dense_next[8*element +: 8] = {{4{dense_data[4*element + 3]}}, dense_data[4*element +: 4]};
      else if (!dense_high && element < 32)
        dense_next[8*element +: 8] = dense_data[8*element +: 8];
      else if (!dense_high)
        dense_next[8*element +: 8] = 8'h00;
      else if (element < 32)
        dense_next[8*element +: 8] = dense_q[8*element +: 8];
      else
        dense_next[8*element +: 8] = dense_data[8*(element - 32) +: 8];
    end
  end

  piu_clock_gate u_dense_gate (
    .clk         (clk),
    .enable      (dense_load),
    .test_enable (scan_en),
    .gated_clk   (dense_clk)
  );

  always_ff @(posedge dense_clk) begin
    dense_q <= dense_next;
  end

  always_ff @(posedge clk) begin
    if (dense_load)
      dense_slot_q <= dense_slot;
  end

  // DENSE ROW DRAIN
  // Each word is copied to dense_write_q in one cycle and written from there
  // in a later one, which keeps the word select off the SRAM inputs. The
  // extra cycle a word is of no account for four words a sample.
  assign dense_fetch = dense_ready_q && !dense_staged_q;

  piu_clock_gate u_dense_write_gate (
    .clk         (clk),
    .enable      (dense_fetch),
    .test_enable (scan_en),
    .gated_clk   (dense_write_clk)
  );

  always_ff @(posedge dense_write_clk) begin
    dense_write_q <= dense_q[128*dense_word_q +: 128];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dense_loaded_q <= 1'b0;
      dense_ready_q <= 1'b0;
      dense_staged_q <= 1'b0;
      dense_word_q <= '0;
      dense_drained <= 1'b0;
    end
    else begin
      dense_drained <= 1'b0;
      if (dense_load) begin
        dense_loaded_q <= 1'b1;
        dense_ready_q <= dense_complete;
      end
      else if (dense_fetch) begin
        dense_staged_q <= 1'b1;
      end
      else if (|dense_grant) begin
        dense_staged_q <= 1'b0;
        dense_word_q <= dense_word_q + 2'd1;
        if (dense_word_q == 2'd3) begin
          dense_loaded_q <= 1'b0;
          dense_ready_q <= 1'b0;
          dense_drained <= 1'b1;
        end
      end
      else if (close_valid_q && dense_loaded_q && close_slot_q == dense_slot_q) begin
        dense_ready_q <= 1'b1;
      end
    end
  end

  // EGRESS READ STATE
  // Whether the vector is ready and whether this is its last word are kept in
  // flops, and a region is freed in the cycle after its last read.
  logic [2:0] egress_slot_q;
  logic [5:0] egress_word_q;
  logic       egress_final_q;              // egress_word_q is the vector's last word
  logic       vector_ready_q;              // the vector in egress_slot_q is complete
  logic [7:0] region_complete;
  logic [2:0] egress_slot_next;
  logic       read_room;
  logic [1:0] read_possible;
  logic [1:0] read_grant;
  logic       read_issued;
  logic       read_advance;
  logic       read_pending_q;
  logic       read_bank_q;
  logic       read_final_q;
  logic [2:0] read_slot_q;
  logic [2:0] queue_valid_q;               // output register, then two skid registers
  logic [2:0] occupancy;

  assign region_complete = region_closed_q & region_dense_q & region_pairs_q;
  assign egress_slot_next = egress_slot_q + 3'd1;

  // A read is issued only if its word will find a free output register
  // without counting on a word leaving this cycle. out_ready comes late from
  // the port, so it is kept out of the read decision. Three registers still
  // give a word every cycle, because a read is two cycles from issue to the
  // output register.
  assign occupancy = 3'(read_pending_q) + 3'(queue_valid_q[0]) + 3'(queue_valid_q[1]) + 3'(queue_valid_q[2]);
  assign read_room = occupancy <= 3'd2;
  assign read_issued = |read_grant;
  assign read_advance = read_issued && egress_final_q;
  assign vector_freed = read_pending_q && read_final_q;

  // BANK ARBITRATION
  // Staging words come first, so a pair byte is in its bank at most one
  // cycle late. Between the two partitions of a bank, a word that lost once
  // wins next. The dense row drains in free cycles, and egress reads last.
  logic [1:0]        stage_write;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_write_data;
  logic [1:0][127:0] bank_read_data;
  logic [7:0]        dense_address;
  logic [7:0]        read_address;

  assign dense_address = {dense_slot_q[1], dense_slot_q[2], 4'd0, dense_word_q};
  assign read_address = {egress_slot_q[1], egress_slot_q[2], egress_word_q};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam int Low = bank;
    localparam int High = bank + 2;

    assign stage_grant[Low] = stage_waiting_q[Low] && !(stage_waiting_q[High] && stage_waited_q[High]);
    assign stage_grant[High] = stage_waiting_q[High] && !stage_grant[Low];
    assign stage_write[bank] = stage_waiting_q[Low] || stage_waiting_q[High];
    assign dense_grant[bank] = dense_staged_q && dense_slot_q[0] == bank && !stage_write[bank];
    assign read_possible[bank] = vector_ready_q && egress_slot_q[0] == bank && !stage_write[bank] && !dense_grant[bank];
    assign read_grant[bank] = read_possible[bank] && read_room;
    assign bank_enable[bank] = stage_write[bank] || dense_grant[bank] || read_grant[bank];
    assign bank_write[bank] = stage_write[bank] || dense_grant[bank];

    always_comb begin
      if (stage_grant[Low]) begin
        bank_address[bank] = {1'(Low >> 1), stage_address_q[Low]};
        bank_write_data[bank] = stage_q[Low];
      end
      else if (stage_grant[High]) begin
        bank_address[bank] = {1'(High >> 1), stage_address_q[High]};
        bank_write_data[bank] = stage_q[High];
      end
      else if (dense_grant[bank]) begin
        bank_address[bank] = dense_address;
        bank_write_data[bank] = dense_write_q;
      end
      else begin
        bank_address[bank] = read_address;
        bank_write_data[bank] = dense_write_q;
      end
    end

    piu_out_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // REGION FLAGS
  for (genvar slot = 0; slot < 8; slot++) begin : g_region
    localparam int Partition = slot % 4;
    localparam logic Region = 1'(slot / 4);

    logic freed;
    logic closing;
    logic dense_done;
    logic pairs_done;

    assign freed = vector_freed && read_slot_q == 3'(slot);
    assign closing = size_valid_q && size_slot_q == 3'(slot);
    assign dense_done = |dense_grant && dense_word_q == 2'd3 && dense_slot_q == 3'(slot);
    assign pairs_done = (skip_empty[Partition] && byte_region_q[Partition] == Region)
                        || (stage_grant[Partition] && stage_final_q[Partition] && stage_address_q[Partition][6] == Region);

    always_ff @(posedge clk) begin
      if (!reset_n || freed) begin
        region_closed_q[slot] <= 1'b0;
        region_dense_q[slot] <= 1'b0;
        region_pairs_q[slot] <= 1'b0;
      end
      else begin
        if (closing)
          region_closed_q[slot] <= 1'b1;
        if (dense_done)
          region_dense_q[slot] <= 1'b1;
        if (pairs_done)
          region_pairs_q[slot] <= 1'b1;
      end
    end
  end

  // EGRESS READS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egress_slot_q <= '0;
      egress_word_q <= '0;
      egress_final_q <= 1'b0;
      vector_ready_q <= 1'b0;
      read_pending_q <= 1'b0;
    end
    else begin
      read_pending_q <= read_issued;
      if (read_advance) begin
        egress_slot_q <= egress_slot_next;
        egress_word_q <= '0;
        egress_final_q <= 1'b0;
        vector_ready_q <= region_complete[egress_slot_next];
      end
      else begin
        vector_ready_q <= region_complete[egress_slot_q];
        if (read_issued) begin
          egress_word_q <= egress_word_q + 6'd1;
          egress_final_q <= egress_word_q + 6'd2 == region_words_q[egress_slot_q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_bank_q <= egress_slot_q[0];
      read_final_q <= egress_final_q;
      read_slot_q <= egress_slot_q;
    end
  end

  // OUTPUT REGISTERS
  // The word read in one cycle is registered at the end of the next. The
  // queue fills from the output register up, and each register takes its
  // data from the one above it when that one holds a word, else from the
  // bank, so only the clock enables depend on out_ready.
  logic [128:0]      arrive_word;
  logic [127:0]      out_word_q;
  logic              out_last_q;
  logic [128:0]      skid_word_q;
  logic [128:0]      spare_word_q;
  logic [2:0]        queue_load;
  logic [2:0]        queue_clk;
  logic              out_pop;

  assign arrive_word = {read_final_q, bank_read_data[read_bank_q]};
  assign out_pop = queue_valid_q[0] && out_ready;

  assign queue_load[0] = out_pop ? queue_valid_q[1] || read_pending_q : !queue_valid_q[0] && read_pending_q;
  assign queue_load[1] = out_pop ? queue_valid_q[2] || (queue_valid_q[1] && read_pending_q)
                                 : queue_valid_q[0] && !queue_valid_q[1] && read_pending_q;
  assign queue_load[2] = out_pop ? queue_valid_q[2] && read_pending_q
                                 : queue_valid_q[1] && !queue_valid_q[2] && read_pending_q;

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    piu_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );
  end

  always_ff @(posedge queue_clk[0]) begin
    out_word_q <= queue_valid_q[1] ? skid_word_q[127:0] : arrive_word[127:0];
  end

  // out_last has a reset of its own, so that it is never unknown at the port.
  always_ff @(posedge clk) begin
    if (!reset_n)
      out_last_q <= 1'b0;
    else if (queue_load[0])
      out_last_q <= queue_valid_q[1] ? skid_word_q[128] : arrive_word[128];
  end

  always_ff @(posedge queue_clk[1]) begin
    skid_word_q <= queue_valid_q[2] ? spare_word_q : arrive_word;
  end

  always_ff @(posedge queue_clk[2]) begin
    spare_word_q <= arrive_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      queue_valid_q <= '0;
    else if (out_pop)
      queue_valid_q <= {queue_valid_q[2] && read_pending_q, queue_valid_q[2] || (queue_valid_q[1] && read_pending_q),
                        queue_valid_q[1] || read_pending_q};
    else
      queue_valid_q <= queue_valid_q | {queue_valid_q[1] && read_pending_q, queue_valid_q[0] && read_pending_q,
                                        read_pending_q};
  end

  assign out_valid = queue_valid_q[0] & reset_gate_n;
  assign out_data = out_word_q;
  assign out_last = out_last_q;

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
      for (int partition = 0; partition < 4; partition++) begin
        assert (!(byte_valid_q[partition] && stage_waiting_q[partition] && !stage_grant[partition]));
        assert (!(byte_valid_q[partition] && !region_closed_q[byte_slot[partition]]));
        assert (!(byte_valid_q[partition] && byte_last_q[partition] != byte_final[partition]));
      end
      assert (!(read_pending_q && !out_pop && queue_valid_q[2]));
      assert (!(dense_load && dense_loaded_q && !dense_high));
    end
  end

endmodule
