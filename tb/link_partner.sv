// Module-side link partner

`timescale 1ns/1ps

module link_partner #(
  parameter int CHANNEL = 0
) (
  output logic [7:0]   lane_clk,
  output logic [127:0] lane_data,
  output logic         tx_clk,
  input  logic [127:0] tx_data,
  input  logic         link_up
);

  import llr_tb_pkg::*;
  import llr_ref_model::*;

  localparam int HISTORY = 64;
  localparam int ALIGN_WORDS = 4;
  localparam int RESTART_LIMIT = 4096;
  localparam int LAUNCH_PS = 420;
  localparam int ACK_TIMEOUT = 400;
  localparam int CAUSE_GAP = 4;

  typedef struct {
    logic [4:0] tag;
    logic [84:0] address;
    realtime due;
    int order [4];
    int next;
  } read_job_t;

  // Line words as sent, read by each lane with its own skew
  frame_t history [HISTORY];
  longint line_count = 0;
  longint lane_count [LANES];
  logic [15:0] lane_word [LANES];

  // Link state
  int state = STATE_TRAIN;
  int train_seen = 0;
  bit rx_aligned = 0;
  bit peer_lock = 0;
  bit peer_restart_seen = 0;
  bit got_confirm = 0;
  bit sent_confirm = 0;
  int restart_timer = 0;
  bit reset_flag_out = 0;
  logic [7:0] train_count = '0;
  int training_wait = 0;

  // Receive sequence state
  logic [7:0] expected = '0;
  bit nak_pending = 0;
  int nak_to_send = 0;
  frame_t accepted [256];
  int nak_credits = 0;

  // Transmit sequence state
  logic [7:0] next_seq = '0;
  logic [7:0] far_ack = 8'hFF;
  frame_t sent [256];
  bit replay_active = 0;
  logic [7:0] replay_pointer = '0;
  int ack_timer = 0;
  logic [7:0] frozen_ack = '0;
  bit freeze_held = 0;
  logic [7:0] last_ack_reported = 8'hFF;
  read_job_t jobs [$];
  int pending_stray = 0;
  logic [4:0] pending_stray_tag = '0;
  logic [1:0] pending_stray_beat = '0;
  logic [84:0] pending_stray_payload = '0;
  longint last_injection = 0;

  // What the block has numbered, as seen on the line
  logic [7:0] block_next_new = '0;
  bit block_seen [256];
  bit previous_replayed = 0;
  logic [7:0] previous_seq = '0;
  bit previous_valid = 0;
  bit skip_allowed = 0;

  // Resend of a rejected frame
  bit resend_wanted = 0;
  logic [7:0] resend_seq = '0;
  realtime resend_deadline = 0.0;

  // Turnaround measurement
  bit measuring = 0;
  realtime nak_time = 0.0;
  realtime last_nak_sent = -1000.0;
  realtime last_replay_seen = -1000.0;
  realtime link_down_seen = 0.0;
  bit link_up_before = 0;

  // Replays owed for a burst of NAKs
  bit burst_watch = 0;
  int burst_replays = 0;
  logic [7:0] burst_last = '0;
  realtime burst_deadline = 0.0;

  // The block may hold a NAK pending until it acknowledges a frame numbered
  // after the last bad frame or gap sent
  bit cause_open = 1;
  longint clear_count = 0;

  // A NAK the block owes for a bad frame or gap sent while none was pending
  bit nak_owed = 0;
  int nak_owed_kind = 0;
  logic [7:0] nak_owed_ack = '0;
  bit nak_owed_exact = 0;
  realtime nak_owed_from = 0.0;
  bit gap_armed = 0;
  logic [7:0] gap_ack = '0;

  // Replay at line rate
  int replay_run = 0;
  bit streaming = 0;

  // Paced acknowledge
  int pace_step = -1;
  logic [7:0] pace_ack = '0;
  longint pace_next_line = 0;
  bit pace_filler = 0;

  initial begin
    for (int index = 0; index < HISTORY; index++)
      history[index] = '0;
    for (int index = 0; index < 256; index++) begin
      accepted[index] = '0;
      sent[index] = '0;
      block_seen[index] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count[lane] = 0;
      lane_word[lane] = '0;
    end
  end

  // Lane outputs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_data[16*lane +: 16] = lane_word[lane];
  end

  // Clocks and line words of the channel, in one process to keep the number
  // of simulation time slots low. A lane clock is high for 420 ps, and each
  // lane word is launched on its falling edge, 420 ps after the rising edge.
  // The transmit clock runs at the lane frequency, rising 420 ps after lane 0.
  initial begin
    longint now;
    longint next_line;
    longint lane_event [LANES];
    logic [15:0] lane_next [LANES];
    longint tx_event;
    lane_clk = '0;
    tx_clk = 0;
    #(1.0);
    now = 1000;
    next_line = now;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_event[lane] = now + lane_phase_ps[LANES*CHANNEL + lane];
      lane_next[lane] = '0;
    end
    tx_event = now + LAUNCH_PS;
    forever begin
      longint soonest;
      soonest = (tx_event < next_line) ? tx_event : next_line;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_event[lane] < soonest)
          soonest = lane_event[lane];
      if (soonest > now) begin
        #((soonest - now) / 1000.0);
        now = soonest;
      end

      // Next line word, ahead of any lane edge at this time
      if (next_line == now) begin
        transmit_step();
        next_line += rx_period_ps[CHANNEL];
      end

      // Lane edges and launches
      for (int lane = 0; lane < LANES; lane++)
        if (lane_event[lane] == now) begin
          if (!lane_clk[lane]) begin
            longint index;
            lane_clk[lane] = 1;
            lane_count[lane]++;
            index = lane_count[lane] - 2 - longint'(skew[CHANNEL][lane]);
            lane_next[lane] = (index < 0) ? 16'h0000 : history[index % HISTORY][16*lane +: 16];
            lane_event[lane] += LAUNCH_PS;
          end else begin
            lane_clk[lane] = 0;
            lane_word[lane] = lane_next[lane];
            lane_event[lane] += rx_period_ps[CHANNEL] - LAUNCH_PS;
          end
        end

      // Transmit clock, with the block's frame taken at the falling edge
      if (tx_event == now) begin
        if (!tx_clk) begin
          tx_clk = 1;
          tx_event += LAUNCH_PS;
        end else begin
          tx_clk = 0;
          tx_event += rx_period_ps[CHANNEL] - LAUNCH_PS;
          receive(tx_data);
        end
      end
    end
  end

  function automatic void report_state();
    partner_state[CHANNEL] = state;
    partner_outstanding[CHANNEL] = outstanding();
    partner_jobs[CHANNEL] = jobs.size() + pending_stray;
    partner_last_seq[CHANNEL] = next_seq - 8'd1;
    block_outstanding[CHANNEL] = int'(8'(block_next_new - expected));
    nak_settled[CHANNEL] = !cause_open && !replay_active && nak_to_send == 0 && !nak_owed;
  endfunction

  function automatic int outstanding();
    return int'(8'(next_seq - 8'd1 - far_ack));
  endfunction

  function automatic logic [7:0] ack_out();
    return expected - 8'd1;
  endfunction

  // Sequence state back to zero in both directions
  function automatic void restart_sequences();
    expected = '0;
    nak_pending = 0;
    nak_to_send = 0;
    nak_credits = 0;
    next_seq = '0;
    far_ack = 8'hFF;
    replay_active = 0;
    ack_timer = 0;
    jobs.delete();
    pending_stray = 0;
    block_next_new = '0;
    previous_valid = 0;
    measuring = 0;
    resend_wanted = 0;
    freeze_held = 0;
    last_ack_reported = 8'hFF;
    clear_watch();
    for (int index = 0; index < 256; index++)
      block_seen[index] = 0;
  endfunction

  // Put a chosen word on one lane of the last frame sent before training.
  // Read data carries the training mark in one lane word of 128, and the
  // lane must lag enough that the word has not left yet.
  function automatic void mark_last_frame();
    int lane;
    longint index;
    frame_t word;
    lane = mark_lane[CHANNEL];
    mark_lane[CHANNEL] = -1;
    index = line_count - 1;
    if (lane_count[lane] - 2 - longint'(skew[CHANNEL][lane]) >= index) begin
      fail($sformatf("channel %0d: lane %0d already sent the last frame before training", CHANNEL, lane));
      return;
    end
    word = history[index % HISTORY];
    mark_opcode[CHANNEL] = word[OPCODE_MSB:OPCODE_LSB];
    if (word[OPCODE_MSB:OPCODE_LSB] != OP_READ_DATA)
      word = read_data_frame(5'd0, 2'd0, '0);
    word[16*lane +: 16] = mark_word[CHANNEL];
    history[index % HISTORY] = word;
    mark_done[CHANNEL] = 1;
  endfunction

  function automatic void enter_train();
    detail($sformatf("channel %0d: partner enters training", CHANNEL));
    if (state == STATE_UP && mark_lane[CHANNEL] >= 0)
      mark_last_frame();
    if (state == STATE_UP)
      training_wait = training_delay[CHANNEL];
    state = STATE_TRAIN;
    partner_trainings[CHANNEL]++;
    training_heard[CHANNEL] = 0.0;
    train_seen = 0;
    rx_aligned = 0;
    peer_lock = 0;
    peer_restart_seen = 0;
    got_confirm = 0;
    sent_confirm = 0;
    replay_active = 0;
    nak_pending = 0;
    nak_to_send = 0;
    measuring = 0;
    resend_wanted = 0;
    previous_valid = 0;
    clear_watch();
    report_state();
  endfunction

  function automatic void clear_watch();
    nak_owed = 0;
    burst_watch = 0;
    gap_armed = 0;
    replay_run = 0;
    streaming = 0;
    if (pace_step >= 0) begin
      pace_step = -1;
      pace_done[CHANNEL] = 1;
    end
  endfunction

  function automatic void enter_restart();
    detail($sformatf("channel %0d: partner enters restart", CHANNEL));
    state = STATE_RESTART;
    restart_timer = 0;
    got_confirm = 0;
    sent_confirm = 0;
    clear_watch();
    report_state();
  endfunction

  function automatic void enter_up();
    detail($sformatf("channel %0d: partner enters up, far acknowledge %0d, %0d outstanding", CHANNEL, far_ack, outstanding()));
    state = STATE_UP;
    partner_up_time[CHANNEL] = $realtime;
    reset_flag_out = 0;
    ack_timer = 0;

    // Frames sent right after the partner goes up can reach the block before
    // it is up itself, so one NAK of the resulting gap is expected.
    nak_credits = 1;
    previous_valid = 0;

    // Frames numbered before the restart may have been lost in the block's
    // transmit FIFO, so its numbering may jump once
    skip_allowed = 1;
    reset_window[CHANNEL] = 0;
    garbage_window[CHANNEL] = 0;
    clear_watch();
    open_cause();
    models[CHANNEL].partner_up();
    if (outstanding() > 0)
      start_replay();
    report_state();
  endfunction

  function automatic void start_replay();
    if (outstanding() == 0) begin
      replay_active = 0;
      return;
    end
    replay_active = 1;
    replay_pointer = far_ack + 8'd1;
    ack_timer = 0;
    partner_replays[CHANNEL]++;
    if (outstanding() > 127)
      open_cause();
  endfunction

  // Time at which the block holds every lane word of the frame sent now
  function automatic realtime arrival_time();
    int latest;
    latest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (skew[CHANNEL][lane] > latest)
        latest = skew[CHANNEL][lane];
    return $realtime + 0.420 + (latest + 1) * rx_period_ps[CHANNEL] / 1000.0;
  endfunction

  // Mark a bad frame or gap sent now. It is settled once the block
  // acknowledges the next frame numbered.
  function automatic void open_cause();
    cause_open = 1;
    clear_count = partner_acked[CHANNEL] + outstanding() + 1;
  endfunction

  // The block must NAK a bad frame or gap that it sees with no NAK pending.
  // The NAK acknowledges the last frame before a gap or a bad new frame,
  // since the frames behind them are gaps, and at least that frame otherwise.
  function automatic void owe_nak(int kind, logic [7:0] ack, bit exact);
    if (nak_owed || state != STATE_UP || !link_up || reset_window[CHANNEL] || garbage_window[CHANNEL])
      return;
    nak_owed = 1;
    nak_owed_kind = kind;
    nak_owed_ack = ack;
    nak_owed_exact = exact;
    nak_owed_from = arrival_time();
    naks_owed[CHANNEL]++;
  endfunction

  function automatic string cause_name(int kind);
    case (kind)
      KIND_FILLER: return "corrupted filler";
      KIND_IDLE: return "corrupted idle frame";
      CAUSE_GAP: return "gap";
      default: return "corrupted sequenced frame";
    endcase
  endfunction

  // Once a replay has put eight frames on the line, no filler or idle frame
  // may come before its last frame
  function automatic void check_streaming(string what);
    if (streaming && state == STATE_UP && !reset_window[CHANNEL] && !garbage_window[CHANNEL]) begin
      fail($sformatf("channel %0d: %s on phy_tx after %0d frames of a replay that runs up to %0d", CHANNEL, what,
                     replay_run, block_next_new - 8'd1));
      streaming = 0;
    end
  endfunction

  // Far-end acknowledge, which must name a frame already sent
  function automatic void apply_ack(logic [7:0] ack);
    int distance;
    distance = int'(8'(ack - far_ack));
    if (distance > outstanding()) begin
      if (!reset_window[CHANNEL])
        fail($sformatf("channel %0d: block acknowledged sequence %0d, but the partner has sent only up to %0d",
                       CHANNEL, ack, next_seq - 8'd1));
      return;
    end
    if (distance > 0) begin
      far_ack = ack;
      partner_acked[CHANNEL] += distance;
      ack_timer = 0;
      if (replay_active && int'(8'(replay_pointer - far_ack - 8'd1)) >= outstanding())
        replay_pointer = far_ack + 8'd1;
      if (outstanding() == 0)
        replay_active = 0;
      if (cause_open && partner_acked[CHANNEL] >= clear_count)
        cause_open = 0;
    end
  endfunction

  // Self-initiated reset of the module
  function automatic void module_reset();
    note($sformatf("channel %0d: partner resets itself and restarts with the reset flag", CHANNEL));
    models[CHANNEL].module_reset();
    restart_sequences();
    reset_flag_out = 1;
    enter_train();
  endfunction

  // Transmit side, one line word per lane clock cycle
  function automatic void transmit_step();
    frame_t word;
    if (module_reset_request[CHANNEL]) begin
      module_reset_request[CHANNEL] = 0;
      module_reset();
    end

    // Train again at once, as a module whose own retrain starts now
    if (train_again[CHANNEL]) begin
      train_again[CHANNEL] = 0;
      note($sformatf("channel %0d: partner trains again from state %0d", CHANNEL, state));
      enter_train();
      train_again_time[CHANNEL] = $realtime;
    end

    case (state)
      STATE_TRAIN: begin
        // A transmitter that takes its time to start training sends fillers
        if (training_wait > 0) begin
          training_wait--;
          word = filler_frame();
        end else begin
          word = training_frame(rx_aligned, train_count);
        end
      end
      STATE_RESTART: begin
        restart_timer++;
        if (restart_timer >= RESTART_LIMIT) begin
          note($sformatf("channel %0d: partner restart timed out, back to training", CHANNEL));
          enter_train();
          word = training_frame(0, train_count);
        end else begin
          logic [3:0] opcode;
          opcode = peer_restart_seen ? OP_RESTART_CONFIRM : OP_RESTART_REQUEST;
          word = control_frame(opcode, reset_flag_out ? 8'h00 : ack_out(), next_seq, reset_flag_out, 1'b1);
          if (!reset_flag_out)
            report_ack(ack_out());
          if (opcode == OP_RESTART_CONFIRM)
            sent_confirm = 1;

          // Corrupt the confirm after which the partner goes up, so that the
          // block never receives it
          if (got_confirm && sent_confirm && confirm_corrupt[CHANNEL]) begin
            int position;
            position = rand_range(0, 123);
            word[position] = !word[position];
            confirm_corrupt[CHANNEL] = 0;
            confirm_corrupted[CHANNEL] = 1;
            corruptions_sent[CHANNEL]++;
            note($sformatf("channel %0d: partner sends its restart confirm with bit %0d flipped and goes up", CHANNEL,
                           position));
          end
          if (got_confirm && sent_confirm)
            enter_up();
        end
      end
      default: begin
        word = up_frame();
      end
    endcase
    train_count++;
    history[line_count % HISTORY] = word;
    line_count++;
    report_state();
  endfunction

  function automatic void report_ack(logic [7:0] ack);
    if (ack != last_ack_reported) begin
      models[CHANNEL].partner_ack_sent(ack);
      last_ack_reported = ack;
    end
  endfunction

  // Pick a due read and its next beat, or return 0. A read is finished before
  // the next one starts unless reads are interleaved. The next read is one of
  // the few oldest that are due, so that answers come out of order without
  // starving an old read.
  function automatic bit take_beat(output logic [4:0] tag, output logic [1:0] beat, output logic [84:0] address);
    int due [$];
    int pick;
    pick = -1;
    if (!interleave_reads[CHANNEL])
      foreach (jobs[index])
        if (jobs[index].next > 0)
          pick = index;
    if (pick < 0) begin
      foreach (jobs[index])
        if (jobs[index].due <= $realtime && due.size() < answer_window[CHANNEL])
          due.push_back(index);
      if (due.size() == 0)
        return 0;
      pick = due[rand_range(0, due.size() - 1)];
    end
    tag = jobs[pick].tag;
    beat = 2'(jobs[pick].order[jobs[pick].next]);
    address = jobs[pick].address;
    jobs[pick].next++;
    if (jobs[pick].next == 4)
      jobs.delete(pick);
    return 1;
  endfunction

  function automatic frame_t up_frame();
    frame_t word;
    logic [7:0] ack;
    logic [7:0] numbered_before;
    int kind;
    bit numbered;
    bit storm;
    bit forced;
    numbered = 0;
    storm = 0;
    forced = 0;
    kind = KIND_IDLE;
    numbered_before = next_seq - 8'd1;

    // Spontaneous replay, which duplicates responses at the block
    if (duplicate_replays[CHANNEL] > 0 && !replay_active && outstanding() > 0 && nak_to_send == 0) begin
      duplicate_replays[CHANNEL]--;
      start_replay();
    end

    // Own acknowledge timer
    if (outstanding() > 0 && !replay_active) begin
      ack_timer++;
      if (ack_timer >= ACK_TIMEOUT) begin
        note($sformatf("channel %0d: partner acknowledge timeout, replaying from %0d", CHANNEL, far_ack + 8'd1));
        start_replay();
      end
    end

    // Directed NAK
    if (force_nak[CHANNEL] > 0) begin
      nak_to_send += force_nak[CHANNEL];
      force_nak[CHANNEL] = 0;
    end

    // Choose the frame. A step of the paced acknowledge is followed by a
    // filler, because the block checks the acknowledge against its register
    // one cycle old and would take a second frame right behind the step as
    // another advance.
    if (pace_filler) begin
      pace_filler = 0;
      word = filler_frame();
      kind = KIND_FILLER;
    end else if (nak_to_send > 0) begin
      nak_to_send--;
      detail($sformatf("channel %0d: partner sends a NAK acknowledging %0d", CHANNEL, ack_out()));
      word = control_frame(OP_NAK, 8'h00, next_seq, 1'b0, 1'b0);
      kind = -1;
      time_nak();
    end else if (filler_wanted()) begin
      word = filler_frame();
      kind = KIND_FILLER;
      forced = 1;
    end else if (filler_storm[CHANNEL] > 0 && state == STATE_UP && line_count - last_injection >= 2) begin
      // Every other slot a corrupted filler, each NAKed once the frame
      // between has cleared the NAK before it
      filler_storm[CHANNEL]--;
      word = filler_frame();
      kind = KIND_FILLER;
      storm = 1;
    end else if (replay_active) begin
      word = sent[replay_pointer];
      replay_pointer++;
      if (replay_pointer == next_seq)
        replay_active = 0;
      kind = KIND_SEQUENCED;

      // A replay that starts right after a lost frame resends it, so no gap shows
      gap_armed = 0;
    end else if (outstanding() < 255 && pending_stray > 0) begin
      word = read_data_frame(pending_stray_tag, pending_stray_beat, pending_stray_payload);
      pending_stray--;
      numbered = 1;
      kind = KIND_SEQUENCED;
    end else if (outstanding() < 255 && stray_request[CHANNEL]) begin
      stray_request[CHANNEL] = 0;
      stray_done[CHANNEL] = 1;
      word = read_data_frame(stray_tag[CHANNEL], stray_beat[CHANNEL], STRAY_MARK);
      numbered = 1;
      kind = KIND_SEQUENCED;
    end else begin
      logic [4:0] tag;
      logic [1:0] beat;
      logic [84:0] address;
      if (outstanding() < 255 && take_beat(tag, beat, address)) begin
        word = read_data_frame(tag, beat, read_payload(address, tag, beat));
        numbered = 1;
        kind = KIND_SEQUENCED;
        if (duplicate_beat_request[CHANNEL] && tag == duplicate_beat_tag[CHANNEL] && beat == 2'd3) begin
          duplicate_beat_request[CHANNEL] = 0;
          duplicate_beat_done[CHANNEL] = 1;
          pending_stray = 1;
          pending_stray_tag = tag;
          pending_stray_beat = beat;
          pending_stray_payload = ~read_payload(address, tag, beat);
        end
      end else if (filler_percent[CHANNEL] > 0 && pace_step < 0 && rand_range(0, 99) < filler_percent[CHANNEL]) begin
        // Filler in place of an idle frame, as from a PHY whose FIFO ran empty
        word = filler_frame();
        kind = KIND_FILLER;
      end else begin
        word = control_frame(OP_IDLE, 8'h00, next_seq, 1'b0, 1'b0);
      end
    end

    // Number a new frame and keep it for replay
    if (numbered) begin
      word[SEQ_MSB:SEQ_LSB] = next_seq;
      sent[next_seq] = word;
      next_seq++;
      partner_new_sent[CHANNEL]++;

      if (drop_wanted()) begin
        // Lose the frame on the line. An idle or a filler goes out in its
        // place, so the next frame numbered shows the gap.
        drop_left[CHANNEL]--;
        drops_sent[CHANNEL]++;
        last_injection = line_count;
        nak_credits++;
        gap_armed = !cause_open;
        gap_ack = numbered_before;
        open_cause();
        detail($sformatf("channel %0d: partner loses sequence %0d on the line", CHANNEL, next_seq - 8'd1));
        if (drops_sent[CHANNEL] % 2 == 0) begin
          word = filler_frame();
          kind = KIND_FILLER;
        end else begin
          word = control_frame(OP_IDLE, 8'h00, next_seq, 1'b0, 1'b0);
          kind = KIND_IDLE;
        end
        numbered = 0;
      end else if (gap_armed) begin
        gap_armed = 0;
        owe_nak(CAUSE_GAP, gap_ack, 1'b1);
      end
    end

    // A filler carries no acknowledge, sequence or CRC
    if (kind == KIND_FILLER) begin
      fillers_sent[CHANNEL]++;
      if (storm || forced || (corrupt_tx_left[CHANNEL] > 0 && corrupt_tx_kind[CHANNEL] == KIND_ANY
                              && line_count - last_injection >= corrupt_spacing[CHANNEL])) begin
        int position;

        // Set one bit below the opcode, choosing again in the rare case that
        // the result passes the CRC check
        do begin
          word = filler_frame();
          position = rand_range(0, 123);
          word[position] = 1'b1;
        end while (crc_good(word));
        detail($sformatf("channel %0d: partner sends a filler with bit %0d set", CHANNEL, position));
        if (!storm)
          corrupt_tx_left[CHANNEL]--;
        corruptions_sent[CHANNEL]++;
        nak_credits++;
        last_injection = line_count;
        if (!cause_open)
          owe_nak(KIND_FILLER, numbered_before, 1'b0);
        open_cause();
      end
      return word;
    end

    // Acknowledge, paced by the bench or frozen while acknowledges are dropped
    pace_acknowledge();
    if (ack_freeze[CHANNEL] && !freeze_held) begin
      freeze_held = 1;
      frozen_ack = ack_out();
    end
    if (!ack_freeze[CHANNEL])
      freeze_held = 0;
    ack = (pace_step >= 0) ? pace_ack + 8'(pace_step) : freeze_held ? frozen_ack : ack_out();
    word[ACK_MSB:ACK_LSB] = ack;
    if (kind == -1 || kind == KIND_IDLE)
      word[SEQ_MSB:SEQ_LSB] = next_seq;
    word = seal(word);

    // Corrupt one bit below the opcode
    if (corrupt_tx_left[CHANNEL] > 0 && kind >= 0 && (corrupt_tx_kind[CHANNEL] == KIND_ANY || corrupt_tx_kind[CHANNEL] == kind)
        && line_count - last_injection >= corrupt_spacing[CHANNEL]) begin
      int position;
      position = rand_range(0, 123);
      word[position] = !word[position];
      corrupt_tx_left[CHANNEL]--;
      corruptions_sent[CHANNEL]++;
      nak_credits++;
      last_injection = line_count;
      if (!cause_open)
        owe_nak(kind, numbered_before, kind == KIND_SEQUENCED && numbered);
      open_cause();
    end else begin
      report_ack(ack);
    end
    return word;
  endfunction

  function automatic frame_t filler_frame();
    frame_t word;
    word = '0;
    word[OPCODE_MSB:OPCODE_LSB] = OP_FILLER;
    return word;
  endfunction

  // Nothing may be pending at the block when a corrupted filler or a lost
  // frame is placed on purpose, so that its NAK is owed
  function automatic bit quiet();
    return !cause_open && !replay_active && nak_to_send == 0 && !gap_armed && state == STATE_UP && link_up
           && line_count - last_injection >= corrupt_spacing[CHANNEL];
  endfunction

  function automatic bit filler_wanted();
    return corrupt_tx_left[CHANNEL] > 0 && corrupt_tx_kind[CHANNEL] == KIND_FILLER && quiet();
  endfunction

  function automatic bit drop_wanted();
    return drop_left[CHANNEL] > 0 && !replay_active && quiet();
  endfunction

  // Hold the acknowledge, step it by one once it can, then step it twice
  // more at exact line cycle distances, and release it
  function automatic void pace_acknowledge();
    if (pace_request[CHANNEL]) begin
      pace_request[CHANNEL] = 0;
      pace_done[CHANNEL] = 0;
      pace_step = 0;
      pace_ack = last_ack_reported;
      pace_next_line = line_count + 8;
    end
    if (pace_step < 0 || line_count < pace_next_line)
      return;
    if (pace_step == 3) begin
      pace_step = -1;
      pace_done[CHANNEL] = 1;
      return;
    end
    if (int'(8'(ack_out() - pace_ack)) <= pace_step) begin
      if (pace_step > 0) begin
        fail($sformatf("channel %0d: too few frames received to step the acknowledge", CHANNEL));
        pace_step = -1;
        pace_done[CHANNEL] = 1;
      end
      return;
    end
    pace_time[CHANNEL][pace_step] = arrival_time();
    pace_step++;
    pace_filler = 1;
    pace_next_line = line_count + ((pace_step == 1) ? pace_first[CHANNEL] : (pace_step == 2) ? pace_second[CHANNEL] : 1);
  endfunction

  // Time the turnaround of a NAK sent into a quiet link
  function automatic void time_nak();
    bit quiet_link;
    quiet_link = int'(8'(block_next_new - expected)) > 0 && $realtime - last_nak_sent > 100.0
                 && $realtime - last_replay_seen > 100.0 && previous_valid && !previous_replayed;

    // The first NAK of a burst starts a replay, and the rest reach the block
    // while that replay is armed or running. They must be recorded for one
    // more replay, whose range is never empty, since the acknowledge of its
    // last frame cannot have come back by then.
    if (quiet_link && nak_to_send > 0) begin
      burst_watch = 1;
      burst_replays = 0;
      burst_deadline = $realtime + RESEND_LIMIT_NS;
    end

    if (!measuring && quiet_link) begin
      int latest;
      latest = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (skew[CHANNEL][lane] > latest)
          latest = skew[CHANNEL][lane];
      measuring = 1;
      nak_time = $realtime + 0.420 + (latest + 1) * rx_period_ps[CHANNEL] / 1000.0;
    end
    last_nak_sent = $realtime;
  endfunction

  // Receive side
  function automatic void receive(frame_t frame);
    logic [3:0] opcode;
    int training;
    opcode = frame[OPCODE_MSB:OPCODE_LSB];
    if (!link_up)
      link_down_seen = $realtime;

    // The block goes up only on a restart confirm, so never ahead of the
    // partner's first one
    if (link_up && !link_up_before && state == STATE_RESTART && !sent_confirm && !garbage_window[CHANNEL])
      fail($sformatf("channel %0d: sched_link_up rose before the partner sent a restart confirm", CHANNEL));
    link_up_before = link_up;

    if (measuring && $realtime - nak_time > TURNAROUND_LIMIT_NS) begin
      fail($sformatf("channel %0d: no replay on phy_tx within %0.1f ns of a NAK", CHANNEL, TURNAROUND_LIMIT_NS));
      measuring = 0;
    end
    if (resend_wanted && $realtime > resend_deadline && state == STATE_UP) begin
      fail($sformatf("channel %0d: sequence %0d not resent within %0.0f ns of its NAK", CHANNEL, resend_seq, RESEND_LIMIT_NS));
      resend_wanted = 0;
    end
    if (burst_watch && $realtime > burst_deadline) begin
      fail($sformatf("channel %0d: %0d replays after a burst of NAKs, expected a second within %0.1f ns of the first one's end",
                     CHANNEL, burst_replays, RECORDED_LIMIT_NS));
      burst_watch = 0;
    end
    if (nak_owed && $realtime - LAUNCH_PS / 1000.0 - nak_owed_from > NAK_LIMIT_NS) begin
      fail($sformatf("channel %0d: no NAK on phy_tx within %0.1f ns of a %s", CHANNEL, NAK_LIMIT_NS,
                     cause_name(nak_owed_kind)));
      nak_owed = 0;
    end

    // Filler
    if (opcode == OP_FILLER) begin
      if (frame[123:0] != '0 && !garbage_window[CHANNEL] && state != STATE_TRAIN)
        fail($sformatf("channel %0d: filler frame with bits set: %032h", CHANNEL, frame));
      check_streaming("filler frame");
      return;
    end

    // Training
    training = training_kind(frame);
    if (training == 1) begin
      // Only the up state leaves on a training word; the restart state waits
      // for a confirm or its own timeout.
      if (state == STATE_RESTART)
        return;
      if (state == STATE_UP) begin
        if (link_up && !garbage_window[CHANNEL])
          fail($sformatf("channel %0d: block sends training while sched_link_up is high", CHANNEL));
        note($sformatf("channel %0d: partner sees training, back to training", CHANNEL));
        enter_train();
      end
      if (train_seen == 0)
        training_heard[CHANNEL] = $realtime;
      train_seen++;
      if (train_seen >= ALIGN_WORDS)
        rx_aligned = 1;
      if (frame[8])
        peer_lock = 1;
      if (rx_aligned && peer_lock)
        enter_restart();
      return;
    end

    // Frame check
    if (training == 2 || !crc_good(frame) || !(opcode inside {OP_IDLE, OP_READ, OP_WRITE, OP_WRITE_DATA, OP_NAK,
                                                             OP_RESTART_REQUEST, OP_RESTART_CONFIRM})) begin
      if (state != STATE_TRAIN && !garbage_window[CHANNEL])
        fail($sformatf("channel %0d: block sent a bad frame %032h (CRC %s)", CHANNEL, frame,
                       crc_good(frame) ? "good" : "bad"));
      if (state == STATE_UP)
        bad_frame();
      return;
    end
    if (frame[116:32] == DISCARD_MARK)
      fail($sformatf("channel %0d: a discarded scheduler frame reached the line: %032h", CHANNEL, frame));

    // Restart frames lost on the line, so that the partner keeps asking
    if (restart_lost[CHANNEL] > 0 && state != STATE_UP && (opcode == OP_RESTART_REQUEST || opcode == OP_RESTART_CONFIRM)) begin
      restart_lost[CHANNEL]--;
      return;
    end

    // Restart requests lost on the line, so that the first restart frame the
    // partner takes is a confirm
    if (requests_lost[CHANNEL] && state != STATE_UP && opcode inside {OP_RESTART_REQUEST, OP_RESTART_CONFIRM}) begin
      if (opcode == OP_RESTART_REQUEST)
        return;
      requests_lost[CHANNEL] = 0;
    end

    case (state)
      STATE_TRAIN: begin
        if (opcode == OP_RESTART_REQUEST || opcode == OP_RESTART_CONFIRM) begin
          restart_frame(frame);
          if (rx_aligned) begin
            enter_restart();
            peer_restart_seen = 1;
            if (opcode == OP_RESTART_CONFIRM)
              got_confirm = 1;
          end
        end
      end
      STATE_RESTART: begin
        if (opcode == OP_RESTART_REQUEST || opcode == OP_RESTART_CONFIRM) begin
          restart_frame(frame);
          if (opcode == OP_RESTART_CONFIRM)
            got_confirm = 1;
          if (got_confirm && sent_confirm)
            enter_up();
        end
      end
      default: begin
        up_receive(frame);
      end
    endcase
  endfunction

  // Restart frame in training or restart
  function automatic void restart_frame(frame_t frame);
    if (frame[123:117] != '0 || frame[114:32] != '0)
      fail($sformatf("channel %0d: restart frame with bits set: %032h", CHANNEL, frame));
    if (link_up && $realtime - link_down_seen > 40.0 && !garbage_window[CHANNEL])
      fail($sformatf("channel %0d: block sends restart frames while sched_link_up is high", CHANNEL));
    if (frame[RESET_FLAG]) begin
      if (block_reset_flags[CHANNEL] == 0 || state == STATE_UP || next_seq != 0 || expected != 0)
        note($sformatf("channel %0d: block restarts with the reset flag", CHANNEL));
      block_reset_flags[CHANNEL]++;
      models[CHANNEL].block_reset_flag();
      restart_sequences();
    end else if (!reset_flag_out) begin
      // Skip the acknowledge while the partner's own reset flag is out,
      // because it still counts in the block's old sequence space.
      apply_ack(frame[ACK_MSB:ACK_LSB]);
    end
    peer_restart_seen = 1;
  endfunction

  // A frame the partner treats as bad
  function automatic void bad_frame();
    if (!nak_pending) begin
      nak_pending = 1;
      nak_to_send += nak_burst[CHANNEL];
    end
  endfunction

  // The partner rejected the expected frame on purpose: NAK it even with a
  // NAK pending, and expect the block to resend it promptly. With the
  // block's replay in progress this NAK is recorded, and the replay after it
  // must bring the frame back.
  function automatic void reject_expected();
    nak_pending = 1;
    nak_to_send += nak_burst[CHANNEL];
    if (!resend_wanted) begin
      resend_wanted = 1;
      resend_seq = expected;
      resend_deadline = $realtime + RESEND_LIMIT_NS;
    end
  endfunction

  function automatic void up_receive(frame_t frame);
    logic [3:0] opcode;
    int kind;
    bit replayed;
    opcode = frame[OPCODE_MSB:OPCODE_LSB];

    if (opcode == OP_RESTART_REQUEST) begin
      note($sformatf("channel %0d: partner receives a restart request", CHANNEL));
      enter_restart();
      restart_frame(frame);
      return;
    end
    if (opcode == OP_RESTART_CONFIRM)
      return;

    // Observe the block's numbering before any injection
    replayed = 0;
    if (opcode inside {OP_READ, OP_WRITE, OP_WRITE_DATA})
      replayed = observe(frame);
    if (opcode == OP_NAK) begin
      naks_seen[CHANNEL]++;
      detail($sformatf("channel %0d: block sends a NAK acknowledging %0d", CHANNEL, frame[ACK_MSB:ACK_LSB]));
    end

    // Reject the first frame of a replay, so that the NAK reaches the block
    // while it replays
    if (reject_replayed_left[CHANNEL] > 0 && replayed && frame[SEQ_MSB:SEQ_LSB] == expected) begin
      reject_replayed_left[CHANNEL]--;
      reject_expected();
      return;
    end

    // Treat a chosen frame as bad
    kind = (opcode == OP_IDLE) ? KIND_IDLE : (opcode == OP_NAK) ? -1 : KIND_SEQUENCED;
    if (corrupt_rx_left[CHANNEL] > 0 && kind >= 0 && (corrupt_rx_kind[CHANNEL] == KIND_ANY || corrupt_rx_kind[CHANNEL] == kind)
        && line_count - last_injection >= corrupt_spacing[CHANNEL]) begin
      corrupt_rx_left[CHANNEL]--;
      last_injection = line_count;
      if (kind == KIND_SEQUENCED && frame[SEQ_MSB:SEQ_LSB] == expected)
        reject_expected();
      else
        bad_frame();
      return;
    end

    apply_ack(frame[ACK_MSB:ACK_LSB]);

    case (opcode)
      OP_IDLE: begin
        if (frame[123:32] != '0)
          fail($sformatf("channel %0d: idle frame with bits set: %032h", CHANNEL, frame));
        check_streaming("idle frame");
      end
      OP_NAK: begin
        if (frame[123:32] != '0)
          fail($sformatf("channel %0d: NAK frame with bits set: %032h", CHANNEL, frame));
        last_nak_ack[CHANNEL] = frame[ACK_MSB:ACK_LSB];
        if (nak_owed)
          nak_arrived(frame[ACK_MSB:ACK_LSB]);
        if (nak_credits > 0)
          nak_credits--;
        else if (!reset_window[CHANNEL])
          fail($sformatf("channel %0d: block sent a NAK that no bad frame caused", CHANNEL));
        start_replay();
      end
      default: begin
        sequenced(frame, replayed);
      end
    endcase
  endfunction

  // NAK that the block owed
  function automatic void nak_arrived(logic [7:0] ack);
    realtime took;
    took = $realtime - LAUNCH_PS / 1000.0 - nak_owed_from;
    nak_owed = 0;
    naks_in_time[CHANNEL]++;
    if (took > nak_latency_max_ns[CHANNEL])
      nak_latency_max_ns[CHANNEL] = took;
    if (nak_owed_kind == KIND_FILLER)
      filler_naks[CHANNEL]++;
    if (nak_owed_kind == CAUSE_GAP)
      drop_naks[CHANNEL]++;
    detail($sformatf("channel %0d: NAK for a %s after %0.1f ns", CHANNEL, cause_name(nak_owed_kind), took));
    if (nak_owed_exact ? ack != nak_owed_ack : int'(8'(ack - nak_owed_ack)) >= 128)
      fail($sformatf("channel %0d: NAK for a %s acknowledges %0d, the last frame before it was %0d", CHANNEL,
                     cause_name(nak_owed_kind), ack, nak_owed_ack));
  endfunction

  // Track what the block numbers and count its replays; return whether the
  // frame is a replay
  function automatic bit observe(frame_t frame);
    logic [7:0] number;
    bit replayed;
    number = frame[SEQ_MSB:SEQ_LSB];
    if (number == block_next_new) begin
      replayed = 0;
      if (deaf[CHANNEL] && number == expected - 8'd1)
        fail($sformatf("channel %0d: block numbered sequence %0d with 255 frames unacknowledged", CHANNEL, number));
      // A sequence 255 behind the newest can no longer be replayed
      block_seen[number] = 1;
      block_seen[number + 8'd1] = 0;
      block_next_new++;
    end else if (block_seen[number]) begin
      replayed = 1;
    end else begin
      if (skip_allowed)
        skip_allowed = 0;
      else if (!reset_window[CHANNEL])
        fail($sformatf("channel %0d: block skipped from sequence %0d to %0d", CHANNEL, block_next_new, number));
      replayed = 0;
      while (block_next_new != number + 8'd1) begin
        block_seen[block_next_new] = 1;
        block_seen[block_next_new + 8'd1] = 0;
        block_next_new++;
      end
    end
    if (replayed && !(previous_valid && previous_replayed && number == previous_seq + 8'd1)) begin
      replays_seen[CHANNEL]++;
      detail($sformatf("channel %0d: block replays from %0d, it has numbered up to %0d", CHANNEL, number, block_next_new - 8'd1));
      last_replay_seen = $realtime;
      replay_time[CHANNEL] = $realtime;
      if (burst_watch) begin
        burst_replays++;
        burst_last = block_next_new - 8'd1;
        if (burst_replays == 2) begin
          burst_watch = 0;
          bursts_answered[CHANNEL]++;
        end
      end
      if (measuring) begin
        realtime took;
        took = $realtime - LAUNCH_PS / 1000.0 - nak_time;
        measuring = 0;
        turnaround_count[CHANNEL]++;
        if (took > turnaround_max_ns[CHANNEL])
          turnaround_max_ns[CHANNEL] = took;
      end
      if (ack_freeze[CHANNEL]) begin
        ack_freeze[CHANNEL] = 0;
        detail($sformatf("channel %0d: replay seen, acknowledges resume", CHANNEL));
      end
    end

    // The replay recorded during the burst's first replay follows its end
    if (replayed && burst_watch && burst_replays == 1 && number == burst_last)
      burst_deadline = $realtime + RECORDED_LIMIT_NS;

    // Length of the replay so far, and whether more of it is to come
    if (replayed) begin
      if (previous_valid && previous_replayed && number == previous_seq + 8'd1)
        replay_run++;
      else
        replay_run = 1;
      if (replay_run == 17)
        long_replays[CHANNEL]++;
      if (replay_run > replay_frames_max[CHANNEL])
        replay_frames_max[CHANNEL] = replay_run;
      streaming = replay_run >= 8 && number != block_next_new - 8'd1;
    end else begin
      replay_run = 0;
      streaming = 0;
    end

    previous_valid = 1;
    previous_replayed = replayed;
    previous_seq = number;
    return replayed;
  endfunction

  // Sequenced frame from the block. With more than 128 frames outstanding a
  // new frame can fall in the 128 sequences before the expected one; it is
  // dropped as a duplicate then, and only a replayed one is compared with the
  // frame first accepted.
  function automatic void sequenced(frame_t frame, bit replayed);
    logic [7:0] number;
    int behind;
    number = frame[SEQ_MSB:SEQ_LSB];
    behind = int'(8'(expected - number));
    if (deaf[CHANNEL])
      return;
    if (number == expected) begin
      if (resend_wanted && number == resend_seq)
        resend_wanted = 0;
      accepted[number] = frame;
      expected++;
      nak_pending = 0;
      partner_delivered[CHANNEL]++;
      models[CHANNEL].tx_delivered(frame);
      if (frame[OPCODE_MSB:OPCODE_LSB] == OP_READ) begin
        read_job_t job;
        int latency;
        latency = rand_range(0, latency_max_ns[CHANNEL]);
        job.tag = frame[TAG_MSB:TAG_LSB];
        job.address = frame[116:32];
        job.due = $realtime + latency;
        for (int beat = 0; beat < 4; beat++)
          job.order[beat] = beat;
        if (shuffle_beats[CHANNEL])
          for (int beat = 3; beat > 0; beat--) begin
            int other;
            int value;
            other = rand_range(0, beat);
            value = job.order[beat];
            job.order[beat] = job.order[other];
            job.order[other] = value;
          end
        job.next = 0;
        jobs.push_back(job);
      end
    end else if (behind >= 1 && behind <= 128) begin
      duplicate_frames[CHANNEL]++;
      if (replayed && accepted[number][127:32] != frame[127:32])
        fail($sformatf("channel %0d: replayed sequence %0d differs from the frame first accepted: %032h, was %032h",
                       CHANNEL, number, frame, accepted[number]));
    end else begin
      bad_frame();
    end
  endfunction

endmodule
