// Testbench definitions

`timescale 1ns/1ps

package llr_tb_pkg;

  typedef logic [127:0] frame_t;

  // Opcodes and fields, from the interface document
  localparam logic [3:0] OP_IDLE = 4'h0;
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_WRITE_DATA = 4'h3;
  localparam logic [3:0] OP_READ_DATA = 4'h4;
  localparam logic [3:0] OP_NAK = 4'h5;
  localparam logic [3:0] OP_RESTART_REQUEST = 4'h6;
  localparam logic [3:0] OP_RESTART_CONFIRM = 4'h7;
  localparam logic [3:0] OP_FILLER = 4'hF;

  localparam int OPCODE_MSB = 127;
  localparam int OPCODE_LSB = 124;
  localparam int TAG_MSB = 123;
  localparam int TAG_LSB = 119;
  localparam int BEAT_MSB = 118;
  localparam int BEAT_LSB = 117;
  localparam int RESET_FLAG = 116;
  localparam int LOCK_FLAG = 115;
  localparam int ACK_MSB = 31;
  localparam int ACK_LSB = 24;
  localparam int SEQ_MSB = 23;
  localparam int SEQ_LSB = 16;

  localparam logic [6:0] TRAINING_MARK = 7'b1011110;

  localparam int CHANNELS = 8;
  localparam int LANES = 8;
  localparam int TAGS = 32;

  // Partner link states
  localparam int STATE_TRAIN = 0;
  localparam int STATE_RESTART = 1;
  localparam int STATE_UP = 2;

  // Frame kinds that error injection can pick
  localparam int KIND_ANY = 0;
  localparam int KIND_SEQUENCED = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_FILLER = 3;

  // Payload of discarded scheduler frames and of stray responses
  localparam logic [84:0] DISCARD_MARK = 85'h0_D15C_A4D0_D15C_A4D0_D15C;
  localparam logic [84:0] STRAY_MARK = 85'h1_5EA7_0BAD_5EA7_0BAD_5EA7;

  // A replayed frame must reach phy_tx within this time of the NAK's last lane
  // word: two rx_clk cycles into the buffer, 14 core cycles through the
  // synchronizer, deskew, checker and tracker, the 11-cycle turnaround limit,
  // eight frames ahead in the transmit FIFO and four tx_clk cycles of pointer
  // synchronizer and output register.
  localparam real TURNAROUND_LIMIT_NS = 2.0 + 14 * 0.8889 + 11 * 0.8889 + 8.0 + 4.0;

  // A NAK for a bad frame or a gap shares that path up to the framer, where it
  // goes ahead of any replayed frame, so it must reach phy_tx within the same
  // time of the frame that caused it
  localparam real NAK_LIMIT_NS = TURNAROUND_LIMIT_NS;

  // A replay recorded while another runs must reach phy_tx within this time
  // of the other's last frame: two core cycles to arm and register it, the
  // 11-cycle turnaround limit, eight frames ahead in the transmit FIFO, four
  // tx_clk cycles of pointer synchronizer and output register, and two line
  // cycles for a NAK of the block's own ahead of it
  localparam real RECORDED_LIMIT_NS = 2 * 0.8889 + 11 * 0.8889 + 8.0 + 4.0 + 2.0;

  // A rejected frame must come back within the turnaround and a full window
  // being replayed ahead of it
  localparam real RESEND_LIMIT_NS = TURNAROUND_LIMIT_NS + 255.0;

  // Run status
  int error_count = 0;
  bit verbose = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void detail(string message);
    if (verbose)
      $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Bench random numbers, xorshift seeded from +seed
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // Uniform in low..high
  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // CRC-16/CCITT, byte table
  logic [15:0] crc_table [256];

  function automatic void crc_build();
    for (int value = 0; value < 256; value++) begin
      logic [15:0] remainder;
      remainder = 16'(value) << 8;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        remainder = remainder[15] ? ((remainder << 1) ^ 16'h1021) : (remainder << 1);
      crc_table[value] = remainder;
    end
  endfunction

  // Compute over bits 127:16, bit 127 first
  function automatic logic [15:0] crc16(frame_t frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int byte_index = 15; byte_index >= 2; byte_index--)
      crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ frame[8*byte_index +: 8]];
    return crc;
  endfunction

  // Bit-serial form, used to check the table once
  function automatic logic [15:0] crc16_serial(frame_t frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int bit_index = 127; bit_index >= 16; bit_index--) begin
      logic feedback;
      feedback = crc[15] ^ frame[bit_index];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic frame_t seal(frame_t frame);
    frame[15:0] = crc16(frame);
    return frame;
  endfunction

  function automatic bit crc_good(frame_t frame);
    return crc16(frame) == frame[15:0];
  endfunction

  // Frame builders
  function automatic frame_t control_frame(logic [3:0] opcode, logic [7:0] ack, logic [7:0] sequence_number,
                                           bit reset_flag, bit lock_flag);
    frame_t frame;
    frame = '0;
    frame[OPCODE_MSB:OPCODE_LSB] = opcode;
    frame[RESET_FLAG] = reset_flag;
    frame[LOCK_FLAG] = lock_flag;
    frame[ACK_MSB:ACK_LSB] = ack;
    frame[SEQ_MSB:SEQ_LSB] = sequence_number;
    return seal(frame);
  endfunction

  function automatic frame_t training_frame(bit lock_flag, logic [7:0] count);
    frame_t frame;
    for (int lane = 0; lane < LANES; lane++)
      frame[16*lane +: 16] = {TRAINING_MARK, lock_flag, count};
    return frame;
  endfunction

  // 0: no training word, 1: training on every lane alike, 2: broken training
  function automatic int training_kind(frame_t frame);
    if (frame[127:121] != TRAINING_MARK)
      return 0;
    for (int lane = 0; lane < LANES - 1; lane++)
      if (frame[16*lane +: 16] != frame[127:112])
        return 2;
    return 1;
  endfunction

  // Read data that the partner returns and the scoreboard predicts
  function automatic logic [84:0] read_payload(logic [84:0] address, logic [4:0] tag, logic [1:0] beat);
    logic [84:0] value;
    value = {address[62:0], address[84:63]};
    value = value ^ (85'h0A_5A5A_C3C3_9669_0FF0_1234 * (beat + 1));
    value[84:78] = value[84:78] ^ {tag, beat};
    return value;
  endfunction

  function automatic frame_t read_data_frame(logic [4:0] tag, logic [1:0] beat, logic [84:0] payload);
    frame_t frame;
    frame = '0;
    frame[OPCODE_MSB:OPCODE_LSB] = OP_READ_DATA;
    frame[TAG_MSB:TAG_LSB] = tag;
    frame[BEAT_MSB:BEAT_LSB] = beat;
    frame[116:32] = payload;
    return frame;
  endfunction

  // Clock plan, in ps
  int rx_period_ps [CHANNELS];
  int lane_phase_ps [CHANNELS*LANES];

  // Link partner controls
  int skew [CHANNELS][LANES];
  int corrupt_tx_left [CHANNELS];
  int corrupt_tx_kind [CHANNELS];
  int corrupt_rx_left [CHANNELS];
  int corrupt_rx_kind [CHANNELS];
  int corrupt_spacing [CHANNELS];
  int reject_replayed_left [CHANNELS];
  bit deaf [CHANNELS];
  bit ack_freeze [CHANNELS];
  int force_nak [CHANNELS];
  int nak_burst [CHANNELS];
  int duplicate_replays [CHANNELS];
  int latency_max_ns [CHANNELS];
  bit shuffle_beats [CHANNELS];
  bit interleave_reads [CHANNELS];
  int answer_window [CHANNELS];
  bit stray_request [CHANNELS];
  logic [4:0] stray_tag [CHANNELS];
  logic [1:0] stray_beat [CHANNELS];
  bit duplicate_beat_request [CHANNELS];
  logic [4:0] duplicate_beat_tag [CHANNELS];
  bit module_reset_request [CHANNELS];
  bit reset_window [CHANNELS];
  bit garbage_window [CHANNELS];
  int filler_percent [CHANNELS];
  int drop_left [CHANNELS];
  int filler_storm [CHANNELS];
  int training_delay [CHANNELS];
  int restart_lost [CHANNELS];
  bit requests_lost [CHANNELS];
  bit confirm_corrupt [CHANNELS];
  bit train_again [CHANNELS];
  int pace_first [CHANNELS];
  int pace_second [CHANNELS];
  bit pace_request [CHANNELS];
  int mark_lane [CHANNELS];
  logic [15:0] mark_word [CHANNELS];

  // Link partner status
  int partner_state [CHANNELS];
  longint partner_delivered [CHANNELS];
  longint partner_new_sent [CHANNELS];
  longint partner_acked [CHANNELS];
  longint partner_outstanding [CHANNELS];
  longint partner_jobs [CHANNELS];
  longint naks_seen [CHANNELS];
  longint replays_seen [CHANNELS];
  longint corruptions_sent [CHANNELS];
  longint block_reset_flags [CHANNELS];
  longint duplicate_frames [CHANNELS];
  longint partner_replays [CHANNELS];
  int block_outstanding [CHANNELS];
  real turnaround_max_ns [CHANNELS];
  int turnaround_count [CHANNELS];
  logic [7:0] partner_last_seq [CHANNELS];
  logic [7:0] last_nak_ack [CHANNELS];
  bit duplicate_beat_done [CHANNELS];
  bit stray_done [CHANNELS];
  longint fillers_sent [CHANNELS];
  longint drops_sent [CHANNELS];
  longint naks_owed [CHANNELS];
  longint naks_in_time [CHANNELS];
  longint filler_naks [CHANNELS];
  longint drop_naks [CHANNELS];
  real nak_latency_max_ns [CHANNELS];
  longint long_replays [CHANNELS];
  longint replay_frames_max [CHANNELS];
  longint bursts_answered [CHANNELS];
  bit pace_done [CHANNELS];
  realtime pace_time [CHANNELS][3];
  realtime replay_time [CHANNELS];
  bit nak_settled [CHANNELS];
  longint partner_trainings [CHANNELS];
  bit confirm_corrupted [CHANNELS];
  realtime partner_up_time [CHANNELS];
  realtime train_again_time [CHANNELS];
  realtime training_heard [CHANNELS];
  bit mark_done [CHANNELS];
  logic [3:0] mark_opcode [CHANNELS];

  // Scheduler controls
  bit traffic [CHANNELS];
  int read_percent [CHANNELS];
  int discard_percent [CHANNELS];
  int gap_percent [CHANNELS];
  int ready_percent [CHANNELS];
  int burst_max [CHANNELS];
  int tag_limit [CHANNELS];
  frame_t directed [CHANNELS][$];

  // Scheduler status
  longint frames_accepted [CHANNELS];
  longint beats_received [CHANNELS];
  longint tags_freed [CHANNELS];
  int tags_busy [CHANNELS];
  bit tx_pending [CHANNELS];

  function automatic void set_defaults();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int lane = 0; lane < LANES; lane++)
        skew[channel][lane] = 0;
      corrupt_tx_left[channel] = 0;
      corrupt_tx_kind[channel] = KIND_ANY;
      corrupt_rx_left[channel] = 0;
      corrupt_rx_kind[channel] = KIND_ANY;
      corrupt_spacing[channel] = 40;
      reject_replayed_left[channel] = 0;
      deaf[channel] = 0;
      ack_freeze[channel] = 0;
      force_nak[channel] = 0;
      nak_burst[channel] = 1;
      duplicate_replays[channel] = 0;
      latency_max_ns[channel] = 12;
      shuffle_beats[channel] = 0;
      interleave_reads[channel] = 0;
      answer_window[channel] = 3;
      stray_request[channel] = 0;
      stray_tag[channel] = '0;
      stray_beat[channel] = '0;
      duplicate_beat_request[channel] = 0;
      module_reset_request[channel] = 0;
      reset_window[channel] = 0;
      garbage_window[channel] = 0;
      filler_percent[channel] = 10;
      drop_left[channel] = 0;
      filler_storm[channel] = 0;
      training_delay[channel] = 0;
      restart_lost[channel] = 0;
      requests_lost[channel] = 0;
      confirm_corrupt[channel] = 0;
      train_again[channel] = 0;
      pace_first[channel] = 0;
      pace_second[channel] = 0;
      pace_request[channel] = 0;
      mark_lane[channel] = -1;
      mark_word[channel] = '0;
      mark_done[channel] = 0;
      mark_opcode[channel] = '0;
      partner_state[channel] = STATE_TRAIN;
      partner_delivered[channel] = 0;
      partner_new_sent[channel] = 0;
      partner_acked[channel] = 0;
      partner_outstanding[channel] = 0;
      partner_jobs[channel] = 0;
      naks_seen[channel] = 0;
      replays_seen[channel] = 0;
      corruptions_sent[channel] = 0;
      block_reset_flags[channel] = 0;
      duplicate_frames[channel] = 0;
      partner_replays[channel] = 0;
      block_outstanding[channel] = 0;
      turnaround_max_ns[channel] = 0.0;
      turnaround_count[channel] = 0;
      partner_last_seq[channel] = 8'hFF;
      last_nak_ack[channel] = 8'h00;
      duplicate_beat_tag[channel] = '0;
      duplicate_beat_done[channel] = 0;
      stray_done[channel] = 0;
      fillers_sent[channel] = 0;
      drops_sent[channel] = 0;
      naks_owed[channel] = 0;
      naks_in_time[channel] = 0;
      filler_naks[channel] = 0;
      drop_naks[channel] = 0;
      nak_latency_max_ns[channel] = 0.0;
      long_replays[channel] = 0;
      replay_frames_max[channel] = 0;
      bursts_answered[channel] = 0;
      pace_done[channel] = 0;
      for (int step = 0; step < 3; step++)
        pace_time[channel][step] = 0.0;
      replay_time[channel] = 0.0;
      nak_settled[channel] = 0;
      partner_trainings[channel] = 0;
      confirm_corrupted[channel] = 0;
      partner_up_time[channel] = 0.0;
      train_again_time[channel] = 0.0;
      training_heard[channel] = 0.0;
      traffic[channel] = 0;
      read_percent[channel] = 40;
      discard_percent[channel] = 2;
      gap_percent[channel] = 0;
      ready_percent[channel] = 100;
      burst_max[channel] = 4;
      tag_limit[channel] = TAGS;
      directed[channel].delete();
      frames_accepted[channel] = 0;
      beats_received[channel] = 0;
      tags_freed[channel] = 0;
      tags_busy[channel] = 0;
      tx_pending[channel] = 0;
    end
  endfunction

endpackage
