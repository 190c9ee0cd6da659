// Sequence tracker

module sequence_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_hold,
  input  logic         check_valid,
  input  logic [127:0] check_frame,
  input  logic         check_good,
  input  logic         check_filler,
  input  logic         check_training,
  input  logic         check_sequenced,
  input  logic         check_read_data,
  input  logic         check_nak,
  input  logic         check_restart_request,
  input  logic         check_restart_confirm,
  input  logic         lanes_aligned,
  input  logic [15:0]  ack_timeout,
  input  logic         retrain_request,
  input  logic         take_new,
  input  logic         nak_taken,
  input  logic         confirm_taken,
  input  logic         replaying,
  output logic [1:0]   link_state,
  output logic         training_entered,
  output logic         reset_flag,
  output logic         send_confirm,
  output logic [7:0]   ack_to_send,
  output logic [7:0]   next_sequence,
  output logic         window_full,
  output logic         nak_request,
  output logic         replay_arm,
  output logic [7:0]   replay_count,
  output logic         replay_valid,
  output logic [7:0]   replay_first,
  output logic [7:0]   replay_last,
  output logic         rxq_valid,
  output logic         rxq_duplicate,
  output logic [127:0] rxq_data,
  output logic         acked_valid,
  output logic [7:0]   acked_seq,
  output logic         link_up,
  output logic         crc_error,
  output logic         timeout_expired,
  output logic         module_reset_seen
);

  import llr_pkg::*;

  // Classify received frames

  logic       training_word;
  logic       framed;
  logic       good;
  logic       bad;
  logic       restart_frame;
  logic       frame_reset_flag;
  logic       frame_lock_flag;
  logic [7:0] frame_sequence;
  logic [7:0] frame_ack;

  assign training_word    = check_valid && check_training;
  assign framed           = check_valid && !check_training && !check_filler;
  assign good             = framed && check_good;
  assign bad              = framed && !check_good;
  assign restart_frame    = good && (check_restart_request || check_restart_confirm);
  assign frame_reset_flag = check_frame[RESET_FLAG];
  assign frame_lock_flag  = check_frame[120];
  assign frame_sequence   = check_frame[SEQ_MSB:SEQ_LSB];
  assign frame_ack        = check_frame[ACK_MSB:ACK_LSB];

  // Step the link state

  logic        link_is_up;
  logic        receive_up;
  logic        retrain_event;
  logic        restart_accepted;
  logic        restart_seen;
  logic        confirm_received;
  logic        confirm_sent;
  logic        far_end_up;
  logic [11:0] restart_timer;
  logic [1:0]  state_next;

  assign link_is_up    = (link_state == LINK_UP);
  assign receive_up    = link_is_up || (state_next == LINK_UP);
  assign retrain_event = retrain_request && !training_entered;

  // A good frame other than a restart frame (an idle frame, a NAK or a
  // sequenced frame) comes only from a far end that is up. Once a confirm
  // has gone out, it stands in for a confirm that was lost on the line.
  assign far_end_up = good && !restart_frame && confirm_sent;

  always_comb begin
    case (link_state)
      LINK_TRAINING: restart_accepted = restart_frame && lanes_aligned;
      LINK_RESTART:  restart_accepted = restart_frame;
      default:       restart_accepted = good && check_restart_request;
    endcase
  end

  always_comb begin
    state_next = link_state;
    if (link_hold || retrain_event) begin
      state_next = LINK_TRAINING;
    end else begin
      case (link_state)
        LINK_TRAINING: begin
          if (lanes_aligned && ((training_word && frame_lock_flag) || restart_frame)) begin
            state_next = LINK_RESTART;
          end
        end
        LINK_RESTART: begin
          if ((confirm_received && confirm_sent) || far_end_up) begin
            state_next = LINK_UP;
          end else if (training_word && !frame_lock_flag) begin
            state_next = LINK_TRAINING;
          end else if (restart_timer == 12'hFFF) begin
            state_next = LINK_TRAINING;
          end
        end
        default: begin
          if (training_word) begin
            state_next = LINK_TRAINING;
          end else if (restart_accepted) begin
            state_next = LINK_RESTART;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_state       <= LINK_TRAINING;
      training_entered <= 1'b1;
      link_up          <= 1'b0;
    end else begin
      link_state       <= state_next;
      training_entered <= (state_next == LINK_TRAINING)
                       && ((link_state != LINK_TRAINING) || retrain_event);
      link_up          <= (link_state == LINK_UP);
    end
  end

  // Run the restart exchange

  always_ff @(posedge clk) begin
    if (reset || state_next != LINK_RESTART) begin
      restart_seen     <= 1'b0;
      confirm_received <= 1'b0;
      confirm_sent     <= 1'b0;
      restart_timer    <= '0;
    end else begin
      restart_timer <= restart_timer + 12'd1;
      if (restart_accepted) begin
        restart_seen <= 1'b1;
      end
      if (restart_accepted && check_restart_confirm) begin
        confirm_received <= 1'b1;
      end
      if (confirm_taken) begin
        confirm_sent <= 1'b1;
      end
    end
  end

  assign send_confirm = restart_seen;

  // The reset flag is sent from a core reset until the link is next up
  logic sequence_reset;

  assign sequence_reset = restart_accepted && frame_reset_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_flag        <= 1'b1;
      module_reset_seen <= 1'b0;
    end else begin
      if (link_state == LINK_UP) begin
        reset_flag <= 1'b0;
      end
      module_reset_seen <= sequence_reset && !reset_flag;
    end
  end

  // Check the receive sequence

  logic [7:0] expected;
  logic [7:0] sequence_offset;
  logic       in_order;
  logic       duplicate;
  logic       gap;
  logic       nak_pending;

  assign sequence_offset = frame_sequence - expected;
  assign in_order        = good && check_sequenced && (frame_sequence == expected) && receive_up;
  assign duplicate       = sequence_offset[7];
  assign gap             = !duplicate && (sequence_offset != 8'd0);

  always_ff @(posedge clk) begin
    if (reset || sequence_reset) begin
      expected    <= 8'd0;
      ack_to_send <= 8'd255;
    end else if (in_order) begin
      expected    <= expected + 8'd1;
      ack_to_send <= expected;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rxq_valid <= 1'b0;
    end else begin
      rxq_valid <= good && check_read_data && receive_up && (in_order || duplicate);
    end
  end

  always_ff @(posedge clk) begin
    rxq_duplicate <= duplicate;
    rxq_data      <= check_frame;
  end

  // Request NAKs

  always_ff @(posedge clk) begin
    if (reset || !receive_up) begin
      nak_request <= 1'b0;
      nak_pending <= 1'b0;
    end else begin
      if ((bad || (good && check_sequenced && gap)) && !nak_pending) begin
        nak_request <= 1'b1;
        nak_pending <= 1'b1;
      end else begin
        if (nak_taken) begin
          nak_request <= 1'b0;
        end
        if (in_order) begin
          nak_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_error <= 1'b0;
    end else begin
      crc_error <= bad;
    end
  end

  // Apply the far-end acknowledge one cycle after its window check

  logic [7:0] far_ack;
  logic [7:0] ack_offset;
  logic [7:0] window_span;
  logic       ack_update;
  logic [7:0] ack_value;
  logic       nak_received;

  assign ack_offset  = frame_ack - far_ack;
  assign window_span = next_sequence - far_ack - 8'd1;

  always_ff @(posedge clk) begin
    if (reset || sequence_reset) begin
      ack_update   <= 1'b0;
      nak_received <= 1'b0;
    end else begin
      ack_update   <= good && !(restart_frame && frame_reset_flag)
                   && (ack_offset != 8'd0) && (ack_offset <= window_span);
      nak_received <= good && check_nak && receive_up;
    end
  end

  always_ff @(posedge clk) begin
    if (good) begin
      ack_value <= frame_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sequence_reset) begin
      far_ack <= 8'd255;
    end else if (ack_update) begin
      far_ack <= ack_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acked_valid <= 1'b0;
      acked_seq   <= 8'd255;
    end else begin
      acked_valid <= ack_update || sequence_reset;
      acked_seq   <= sequence_reset ? 8'd255 : ack_value;
    end
  end

  // Number new frames

  always_ff @(posedge clk) begin
    if (reset || sequence_reset) begin
      next_sequence <= 8'd0;
    end else if (take_new) begin
      next_sequence <= next_sequence + 8'd1;
    end
  end

  // Flag 255 frames outstanding for the next cycle from both outcomes of
  // take_new, which arrives late
  logic [7:0] far_ack_next;

  assign far_ack_next = ack_update ? ack_value : far_ack;

  always_ff @(posedge clk) begin
    if (reset || sequence_reset) begin
      window_full <= 1'b0;
    end else if (take_new) begin
      window_full <= (next_sequence + 8'd1 == far_ack_next);
    end else begin
      window_full <= (next_sequence == far_ack_next);
    end
  end

  // Time the acknowledge

  logic        outstanding;
  logic        timer_active;
  logic [15:0] timeout_cycles;
  logic [15:0] timer;

  assign outstanding    = (far_ack + 8'd1 != next_sequence);
  assign timer_active   = link_is_up && outstanding && !replaying && !replay_arm && !replay_valid;
  assign timeout_cycles = (ack_timeout == 16'd0) ? 16'd1 : ack_timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      timer           <= 16'd1;
      timeout_expired <= 1'b0;
    end else begin
      timeout_expired <= 1'b0;
      if (!timer_active || ack_update || replay_valid) begin
        timer <= timeout_cycles;
      end else if (timer == 16'd1) begin
        timer           <= timeout_cycles;
        timeout_expired <= 1'b1;
      end else begin
        timer <= timer - 16'd1;
      end
    end
  end

  // Request replays

  logic up_entering;
  logic replay_trigger;
  logic replay_busy;
  logic replay_deferred;

  // Arm the replay of a restart in the edge that the link goes up. Armed any
  // later, the framer would number a new frame in the first up cycle and
  // send it ahead of the replay, which the far end sees as a gap.
  assign up_entering    = (state_next == LINK_UP) && !link_is_up;
  assign replay_trigger = nak_received || timeout_expired || up_entering;
  assign replay_busy    = replay_arm || replay_valid || replaying;

  // The framer numbers no new frame while the request is armed, so the
  // range taken in the next cycle is exact.
  always_ff @(posedge clk) begin
    if (reset || (!link_is_up && !up_entering)) begin
      replay_arm      <= 1'b0;
      replay_deferred <= 1'b0;
    end else if (replay_busy) begin
      replay_arm <= 1'b0;
      if (replay_trigger) begin
        replay_deferred <= 1'b1;
      end
    end else begin
      replay_arm      <= replay_trigger || replay_deferred;
      replay_deferred <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_arm && link_is_up && outstanding;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(take_new && next_sequence == far_ack))
        else $error("more than 255 frames outstanding");
      assert (!(take_new && (replay_arm || replay_valid || replaying)))
        else $error("new frame numbered during a replay");
    end
  end

  always_ff @(posedge clk) begin
    if (replay_arm) begin
      replay_first <= far_ack + 8'd1;
      replay_last  <= next_sequence - 8'd1;
      replay_count <= next_sequence - far_ack - 8'd1;
    end
  end

endmodule

