// Transmit framer

module tx_framer (
  input  logic         clk,
  input  logic         reset,
  input  logic         tx_hold,
  input  logic         scan_en,
  input  logic         txq_valid,
  input  logic         txq_replay,
  input  logic [127:0] txq_data,
  output logic         txq_ready,
  output logic         txq_replay_ready,
  input  logic [1:0]   link_state,
  input  logic         lanes_aligned,
  input  logic         reset_flag,
  input  logic         send_confirm,
  input  logic [7:0]   ack_to_send,
  input  logic [7:0]   next_sequence,
  input  logic         window_full,
  input  logic         nak_request,
  input  logic         replay_arm,
  input  logic         replay_start,
  input  logic [7:0]   replay_count,
  input  logic [3:0]   fifo_read_pointer,
  output logic         take_new,
  output logic         nak_taken,
  output logic         confirm_taken,
  output logic         replaying,
  output logic         bank_valid,
  output logic [127:0] bank_data,
  output logic         fifo_write_valid,
  output logic [127:0] fifo_write_data
);

  import llr_pkg::*;

  localparam int PARK_DEPTH   = 4;
  localparam int REPLAY_DEPTH = 6;

  // Register the pins. Acknowledge and CRC bits are replaced, so only the
  // payload and the sequence are kept.

  logic         arrival_valid;
  logic         arrival_replay;
  logic [95:0]  arrival_payload;
  logic [7:0]   arrival_sequence;
  logic         new_arrival;
  logic         replay_arrival;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= txq_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_replay   <= txq_replay;
    arrival_payload  <= txq_data[127:32];
    arrival_sequence <= txq_data[SEQ_MSB:SEQ_LSB];
  end

  assign new_arrival    = arrival_valid && !arrival_replay;
  assign replay_arrival = arrival_valid && arrival_replay;

  // Park new frames

  logic [95:0] park_entry [PARK_DEPTH];
  logic [1:0]  park_write;
  logic [1:0]  park_read_next;
  logic [2:0]  park_count;
  logic [95:0] park_head;
  logic        park_empty;
  logic        park_push;
  logic        park_pop;
  logic [95:0] new_payload;

  assign park_empty  = (park_count == 3'd0);
  assign new_payload = park_empty ? arrival_payload : park_head;

  // Write every arrival at the tail, and move the tail only if it stays
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_park
    logic        entry_clock;
    logic [95:0] entry_data;

    clock_gate u_clock_gate_park (
      .clk       (clk),
      .enable    (new_arrival && (park_write == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= arrival_payload;
    end

    assign park_entry[i] = entry_data;
  end

  // Queue replayed frames

  logic [103:0] replay_entry [REPLAY_DEPTH];
  logic [2:0]   replay_write;
  logic [2:0]   replay_read_next;
  logic [2:0]   replay_queued;
  logic [103:0] replay_head;
  logic         replay_empty;
  logic         replay_push;
  logic         replay_pop;
  logic [103:0] replay_payload;

  assign replay_empty   = (replay_queued == 3'd0);
  assign replay_payload = replay_empty ? {arrival_payload, arrival_sequence} : replay_head;

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_replay
    logic         entry_clock;
    logic [103:0] entry_data;

    clock_gate u_clock_gate_replay (
      .clk       (clk),
      .enable    (replay_arrival && (replay_write == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {arrival_payload, arrival_sequence};
    end

    assign replay_entry[i] = entry_data;
  end

  // Choose the frame from registered state alone. The FIFO room, which comes
  // from the synchronized read pointer, only decides whether it is taken.

  logic [3:0] reserved_pointer;
  logic [3:0] occupancy;
  logic       fifo_room;
  logic       idle_room;
  logic       link_is_up;
  logic [7:0] replay_remaining;
  logic       replay_accepting;
  logic       new_available;
  logic       replay_available;
  logic       choose_nak;
  logic       choose_replay;
  logic       choose_new;
  logic       choose_idle;
  logic       take_nak;
  logic       take_replay;
  logic       take_training;
  logic       take_restart;
  logic       take_frame;
  logic       discard_replay;

  assign occupancy  = reserved_pointer - fifo_read_pointer;
  assign fifo_room  = !occupancy[3] && !tx_hold;
  assign idle_room  = (occupancy <= 4'd2) && !tx_hold;
  assign link_is_up = (link_state == LINK_UP);

  assign replay_accepting = link_is_up && replaying;
  assign replay_available = replay_accepting && (!replay_empty || replay_arrival);
  assign new_available    = link_is_up && (!park_empty || new_arrival)
                         && !replay_arm && !replay_start && !replaying
                         && !window_full;

  assign choose_nak    = link_is_up && nak_request;
  assign choose_replay = !choose_nak && replay_available;
  assign choose_new    = !choose_nak && !replay_available && new_available;
  assign choose_idle   = link_is_up && !nak_request && !replay_available && !new_available;

  assign take_training = fifo_room && (link_state == LINK_TRAINING);
  assign take_restart  = fifo_room && (link_state == LINK_RESTART);
  assign take_nak      = fifo_room && choose_nak;
  assign take_replay   = fifo_room && choose_replay;
  assign take_new      = fifo_room && choose_new;
  assign take_frame    = (fifo_room && !choose_idle) || (idle_room && choose_idle);

  assign nak_taken      = take_nak;
  assign confirm_taken  = take_restart && send_confirm;
  assign discard_replay = !replay_accepting && (!replay_empty || replay_arrival);

  // Move the queue pointers

  assign park_pop    = take_new && !park_empty;
  assign park_push   = new_arrival && !(take_new && park_empty);
  assign replay_pop  = (take_replay || discard_replay) && !replay_empty;
  assign replay_push = replay_arrival && !((take_replay || discard_replay) && replay_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      park_write     <= '0;
      park_read_next <= 2'd1;
      park_count     <= '0;
    end else begin
      if (park_push) begin
        park_write <= park_write + 2'd1;
      end
      if (park_pop) begin
        park_read_next <= park_read_next + 2'd1;
      end
      park_count <= park_count + 3'(park_push) - 3'(park_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_write     <= '0;
      replay_read_next <= 3'd1;
      replay_queued    <= '0;
    end else begin
      if (replay_push) begin
        replay_write <= (replay_write == 3'(REPLAY_DEPTH - 1)) ? 3'd0 : replay_write + 3'd1;
      end
      if (replay_pop) begin
        replay_read_next <= (replay_read_next == 3'(REPLAY_DEPTH - 1)) ? 3'd0 : replay_read_next + 3'd1;
      end
      replay_queued <= replay_queued + 3'(replay_push) - 3'(replay_pop);
    end
  end

  // The oldest entry of each queue is kept in its own register, so that
  // the late take decision selects among registers only.
  always_ff @(posedge clk) begin
    if (park_count == 3'(park_pop)) begin
      park_head <= arrival_payload;
    end else if (park_pop) begin
      park_head <= park_entry[park_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (replay_queued == 3'(replay_pop)) begin
      replay_head <= {arrival_payload, arrival_sequence};
    end else if (replay_pop) begin
      replay_head <= replay_entry[replay_read_next];
    end
  end

  // Count replayed frames

  always_ff @(posedge clk) begin
    if (reset || !link_is_up) begin
      replay_remaining <= '0;
      replaying        <= 1'b0;
    end else if (replay_start) begin
      replay_remaining <= replay_count;
      replaying        <= 1'b1;
    end else if (take_replay) begin
      replay_remaining <= replay_remaining - 8'd1;
      replaying        <= (replay_remaining != 8'd1);
    end
  end

  // Grant ready from slots that no permission holds yet. A new frame may
  // arrive three cycles after txq_ready, and a replayed frame four cycles
  // after txq_replay_ready.

  logic [2:0] new_credits;
  logic [2:0] new_ready_history;
  logic [2:0] new_returned;
  logic       new_ready_next;
  logic [2:0] replay_credits;
  logic [3:0] replay_ready_history;
  logic [2:0] replay_returned;
  logic       replay_ready_next;

  assign new_returned = 3'(take_new) + 3'(new_ready_history[2] && !new_arrival);
  assign new_ready_next = (new_credits != 3'd0) || (new_returned != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      new_credits       <= 3'(PARK_DEPTH);
      new_ready_history <= '0;
      txq_ready         <= 1'b0;
    end else begin
      new_credits       <= new_credits + new_returned - 3'(new_ready_next);
      new_ready_history <= {new_ready_history[1:0], txq_ready};
      txq_ready         <= new_ready_next;
    end
  end

  assign replay_returned = 3'(take_replay || discard_replay)
                         + 3'(replay_ready_history[3] && !replay_arrival);
  assign replay_ready_next = (replay_credits != 3'd0) || (replay_returned != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_credits       <= 3'(REPLAY_DEPTH);
      replay_ready_history <= '0;
      txq_replay_ready     <= 1'b0;
    end else begin
      replay_credits       <= replay_credits + replay_returned - 3'(replay_ready_next);
      replay_ready_history <= {replay_ready_history[2:0], txq_replay_ready};
      txq_replay_ready     <= replay_ready_next;
    end
  end

  // Build the frame and the bank copy

  logic [7:0]   training_count;
  logic [127:0] frame_next;
  logic [15:0]  training_word;
  logic [3:0]   restart_opcode;

  assign training_word  = {TRAINING_MARK, lanes_aligned, training_count};
  assign restart_opcode = send_confirm ? OP_RESTART_CONFIRM : OP_RESTART_REQUEST;

  always_comb begin
    frame_next = '0;
    if (link_state == LINK_TRAINING) begin
      frame_next = {8{training_word}};
    end else begin
      frame_next[ACK_MSB:ACK_LSB] = ack_to_send;
      frame_next[SEQ_MSB:SEQ_LSB] = next_sequence;
      if (link_state == LINK_RESTART) begin
        frame_next[OPCODE_MSB:OPCODE_LSB] = restart_opcode;
        frame_next[RESET_FLAG]            = reset_flag;
        frame_next[LOCK_FLAG]             = lanes_aligned;
      end else if (choose_nak) begin
        frame_next[OPCODE_MSB:OPCODE_LSB] = OP_NAK;
      end else if (choose_replay) begin
        frame_next[127:32]          = replay_payload[103:8];
        frame_next[SEQ_MSB:SEQ_LSB] = replay_payload[7:0];
      end else if (choose_new) begin
        frame_next[127:32] = new_payload;
      end else begin
        frame_next[OPCODE_MSB:OPCODE_LSB] = OP_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      training_count <= '0;
    end else if (take_training) begin
      training_count <= training_count + 8'd1;
    end
  end

  logic         framer_valid;
  logic         framer_training;
  logic [127:0] framer_frame;

  always_ff @(posedge clk) begin
    if (reset || tx_hold) begin
      framer_valid     <= 1'b0;
      reserved_pointer <= '0;
    end else begin
      framer_valid <= take_frame;
      if (take_frame) begin
        reserved_pointer <= reserved_pointer + 4'd1;
      end
    end
  end

  // framer_valid qualifies the frame, so the register loads every cycle
  always_ff @(posedge clk) begin
    framer_frame    <= frame_next;
    framer_training <= (link_state == LINK_TRAINING);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= take_new;
    end
  end

  logic bank_clock;

  clock_gate u_clock_gate_bank (
    .clk       (clk),
    .enable    (take_new),
    .scan_en   (scan_en),
    .gated_clk (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_data <= frame_next;
  end

  // Insert the CRC

  // Bit 112*i+j is set when frame bit j+16 enters CRC bit i
  function automatic logic [16*112-1:0] crc_masks();
    logic [16*112-1:0] masks;
    logic [15:0]       column;
    masks = '0;
    for (int j = 0; j < 112; j++) begin
      column = crc16(112'(1) << j) ^ crc16('0);
      for (int i = 0; i < 16; i++) begin
        masks = masks | ((16*112)'(column[i]) << (112*i + j));
      end
    end
    return masks;
  endfunction

  localparam logic [16*112-1:0] CRC_MASK = crc_masks();
  localparam logic [15:0]       CRC_ZERO = crc16('0);

  logic [15:0] crc_value;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crc_value[i] = CRC_ZERO[i] ^ (^(framer_frame[127:16] & CRC_MASK[112*i +: 112]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || tx_hold) begin
      fifo_write_valid <= 1'b0;
    end else begin
      fifo_write_valid <= framer_valid;
    end
  end

  // Pass training words without a CRC
  always_ff @(posedge clk) begin
    fifo_write_data[127:16] <= framer_frame[127:16];
    fifo_write_data[15:0]   <= framer_training ? framer_frame[15:0] : crc_value;
  end

  // Check queues and turnaround

  logic replay_first_pending;
  logic framer_first;
  logic crc_first;
  logic [3:0] turnaround;

  always_ff @(posedge clk) begin
    if (reset || !link_is_up) begin
      replay_first_pending <= 1'b0;
    end else if (replay_start) begin
      replay_first_pending <= 1'b1;
    end else if (take_replay) begin
      replay_first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    framer_first <= take_replay && replay_first_pending;
    crc_first    <= framer_valid && framer_first;
  end

  // Count cycles from the replay request to its first FIFO write
  always_ff @(posedge clk) begin
    if (reset || tx_hold || !link_is_up) begin
      turnaround <= '0;
    end else if (replay_start) begin
      turnaround <= 4'd1;
    end else if (turnaround != 4'd0) begin
      if (fifo_write_valid && crc_first) begin
        turnaround <= 4'd0;
      end else if (turnaround != 4'd15) begin
        turnaround <= turnaround + 4'd1;
      end
    end
  end

  // Hold the request's share to eight cycles, since a NAK that finds the
  // replay logic idle reaches the request three cycles after the checker.
  // The count from the NAK needs the checker, which this module cannot see,
  // so the turnaround check times it in simulation.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (turnaround <= 4'd7)
        else $error("replay turnaround above 8 core cycles from the request");
      assert (!(park_push && park_count == 3'(PARK_DEPTH) && !park_pop))
        else $error("park queue overflow");
      assert (!(replay_push && replay_queued == 3'(REPLAY_DEPTH) && !replay_pop))
        else $error("replay queue overflow");
      assert (!(new_arrival && !new_ready_history[2]))
        else $error("new frame without txq_ready");
      assert (!(replay_arrival && !replay_ready_history[3]))
        else $error("replayed frame without txq_replay_ready");
    end
  end

endmodule
