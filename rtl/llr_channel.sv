// Channel partition

module llr_channel #(
  parameter int EB_DEPTH = llr_pkg::EB_DEPTH
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          rx_clk_0,
  input  logic          rx_clk_1,
  input  logic          rx_clk_2,
  input  logic          rx_clk_3,
  input  logic          rx_clk_4,
  input  logic          rx_clk_5,
  input  logic          rx_clk_6,
  input  logic          rx_clk_7,
  input  logic [127:0]  phy_rx_data,
  input  logic          rx_rst_n,

  input  logic          tx_clk,
  input  logic          tx_rst_n,
  output logic [127:0]  phy_tx_data,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,

  input  logic          txq_valid,
  input  logic          txq_replay,
  input  logic [127:0]  txq_data,
  output logic          txq_ready,
  output logic          txq_replay_ready,

  output logic          bank_valid,
  output logic [127:0]  bank_data,

  output logic          replay_valid,
  output logic [7:0]    replay_first,
  output logic [7:0]    replay_last,

  output logic          rxq_valid,
  output logic          rxq_duplicate,
  output logic [127:0]  rxq_data,

  output logic          acked_valid,
  output logic [7:0]    acked_seq,

  output logic          link_up,

  input  logic          errlog_valid,
  input  logic [4:0]    errlog_tag,
  input  logic [1:0]    errlog_beat,
  input  logic [37:0]   errlog_address
);

  // Select and reset the core clock

  logic core_clock;
  logic core_reset_n;
  logic core_reset;

  clock_mux u_clock_mux_core (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  reset_sync u_reset_sync_core (
    .clk        (core_clock),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_n    (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // Synchronize lane and transmit resets

  logic rx_reset_released;
  logic tx_reset_released;

  sync_cell u_sync_rx_reset (
    .clk      (core_clock),
    .clear    (1'b0),
    .data_in  (rx_rst_n),
    .data_out (rx_reset_released)
  );

  sync_cell u_sync_tx_reset (
    .clk      (core_clock),
    .clear    (1'b0),
    .data_in  (tx_rst_n),
    .data_out (tx_reset_released)
  );

  // Hold each buffer for eight cycles after its last reset source drops, so
  // that the far side has cleared its pointers before the core side runs.
  logic       lane_hold;
  logic       tx_hold;
  logic [2:0] lane_hold_count;
  logic [2:0] tx_hold_count;

  always_ff @(posedge core_clock) begin
    if (core_reset || !rx_reset_released) begin
      lane_hold_count <= 3'd7;
    end else if (lane_hold_count != 3'd0) begin
      lane_hold_count <= lane_hold_count - 3'd1;
    end
  end

  always_ff @(posedge core_clock) begin
    lane_hold <= core_reset || !rx_reset_released || (lane_hold_count != 3'd0);
  end

  always_ff @(posedge core_clock) begin
    if (core_reset || !tx_reset_released) begin
      tx_hold_count <= 3'd7;
    end else if (tx_hold_count != 3'd0) begin
      tx_hold_count <= tx_hold_count - 3'd1;
    end
  end

  always_ff @(posedge core_clock) begin
    tx_hold <= core_reset || !tx_reset_released || (tx_hold_count != 3'd0);
  end

  // Place the receive lanes

  logic [7:0]   rx_clock;
  logic [7:0]   lane_head_valid;
  logic [127:0] lane_head_word;
  logic [7:0]   lane_pop;
  logic [7:0]   lane_overflow;

  assign rx_clock = {rx_clk_7, rx_clk_6, rx_clk_5, rx_clk_4,
                     rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};

  for (genvar k = 0; k < 8; k++) begin : g_lane
    rx_lane #(
      .EB_DEPTH (EB_DEPTH)
    ) u_lane (
      .rx_clk     (rx_clock[k]),
      .core_clk   (core_clock),
      .scan_clk   (scan_clk),
      .scan_mode  (scan_mode),
      .scan_en    (scan_en),
      .phy_word   (phy_rx_data[16*k +: 16]),
      .lane_hold  (lane_hold),
      .pop        (lane_pop[k]),
      .head_valid (lane_head_valid[k]),
      .head_word  (lane_head_word[16*k +: 16]),
      .overflow   (lane_overflow[k])
    );
  end

  // Deskew and check frames

  logic         training_entered;
  logic [1:0]   link_state;
  logic         lanes_aligned;
  logic         skew_error;
  logic [4:0]   skew;
  logic         deskew_valid;
  logic [127:0] deskew_frame;

  lane_deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_deskew (
    .clk           (core_clock),
    .reset         (lane_hold),
    .restart       (training_entered),
    .link_training (link_state == llr_pkg::LINK_TRAINING),
    .head_valid    (lane_head_valid),
    .head_word     (lane_head_word),
    .pop           (lane_pop),
    .frame_valid   (deskew_valid),
    .frame_data    (deskew_frame),
    .aligned       (lanes_aligned),
    .skew_error    (skew_error),
    .skew          (skew)
  );

  logic         check_valid;
  logic [127:0] check_frame;
  logic         check_good;
  logic         check_filler;
  logic         check_training;
  logic         check_sequenced;
  logic         check_read_data;
  logic         check_nak;
  logic         check_restart_request;
  logic         check_restart_confirm;

  frame_checker u_checker (
    .clk                   (core_clock),
    .reset                 (lane_hold),
    .frame_valid           (deskew_valid),
    .frame_data            (deskew_frame),
    .check_valid           (check_valid),
    .check_frame           (check_frame),
    .check_good            (check_good),
    .check_filler          (check_filler),
    .check_training        (check_training),
    .check_sequenced       (check_sequenced),
    .check_read_data       (check_read_data),
    .check_nak             (check_nak),
    .check_restart_request (check_restart_request),
    .check_restart_confirm (check_restart_confirm)
  );

  // Track sequences and link state

  logic [15:0] ack_timeout;
  logic        retrain_request;
  logic        take_new;
  logic        nak_taken;
  logic        confirm_taken;
  logic        replaying;
  logic        reset_flag;
  logic        send_confirm;
  logic [7:0]  ack_to_send;
  logic [7:0]  next_sequence;
  logic        window_full;
  logic        nak_request;
  logic        replay_arm;
  logic [7:0]  replay_count;
  logic        crc_error;
  logic        timeout_expired;
  logic        module_reset_seen;
  logic        replay_valid_register;
  logic        rxq_valid_register;
  logic        acked_valid_register;
  logic        link_up_register;

  sequence_tracker u_tracker (
    .clk                   (core_clock),
    .reset                 (core_reset),
    .link_hold             (lane_hold | tx_hold),
    .check_valid           (check_valid),
    .check_frame           (check_frame),
    .check_good            (check_good),
    .check_filler          (check_filler),
    .check_training        (check_training),
    .check_sequenced       (check_sequenced),
    .check_read_data       (check_read_data),
    .check_nak             (check_nak),
    .check_restart_request (check_restart_request),
    .check_restart_confirm (check_restart_confirm),
    .lanes_aligned         (lanes_aligned),
    .ack_timeout           (ack_timeout),
    .retrain_request       (retrain_request),
    .take_new              (take_new),
    .nak_taken             (nak_taken),
    .confirm_taken         (confirm_taken),
    .replaying             (replaying),
    .link_state            (link_state),
    .training_entered      (training_entered),
    .reset_flag            (reset_flag),
    .send_confirm          (send_confirm),
    .ack_to_send           (ack_to_send),
    .next_sequence         (next_sequence),
    .window_full           (window_full),
    .nak_request           (nak_request),
    .replay_arm            (replay_arm),
    .replay_count          (replay_count),
    .replay_valid          (replay_valid_register),
    .replay_first          (replay_first),
    .replay_last           (replay_last),
    .rxq_valid             (rxq_valid_register),
    .rxq_duplicate         (rxq_duplicate),
    .rxq_data              (rxq_data),
    .acked_valid           (acked_valid_register),
    .acked_seq             (acked_seq),
    .link_up               (link_up_register),
    .crc_error             (crc_error),
    .timeout_expired       (timeout_expired),
    .module_reset_seen     (module_reset_seen)
  );

  // Frame and send

  logic         txq_ready_register;
  logic         txq_replay_ready_register;
  logic         bank_valid_register;
  logic [3:0]   fifo_read_pointer;
  logic         fifo_write_valid;
  logic [127:0] fifo_write_data;

  tx_framer u_framer (
    .clk              (core_clock),
    .reset            (core_reset),
    .tx_hold          (tx_hold),
    .scan_en          (scan_en),
    .txq_valid        (txq_valid),
    .txq_replay       (txq_replay),
    .txq_data         (txq_data),
    .txq_ready        (txq_ready_register),
    .txq_replay_ready (txq_replay_ready_register),
    .link_state       (link_state),
    .lanes_aligned    (lanes_aligned),
    .reset_flag       (reset_flag),
    .send_confirm     (send_confirm),
    .ack_to_send      (ack_to_send),
    .next_sequence    (next_sequence),
    .window_full      (window_full),
    .nak_request      (nak_request),
    .replay_arm       (replay_arm),
    .replay_start     (replay_valid_register),
    .replay_count     (replay_count),
    .fifo_read_pointer(fifo_read_pointer),
    .take_new         (take_new),
    .nak_taken        (nak_taken),
    .confirm_taken    (confirm_taken),
    .replaying        (replaying),
    .bank_valid       (bank_valid_register),
    .bank_data        (bank_data),
    .fifo_write_valid (fifo_write_valid),
    .fifo_write_data  (fifo_write_data)
  );

  tx_fifo u_tx_fifo (
    .core_clk          (core_clock),
    .tx_clk            (tx_clk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .tx_hold           (tx_hold),
    .write_valid       (fifo_write_valid),
    .write_data        (fifo_write_data),
    .read_pointer      (fifo_read_pointer),
    .phy_tx_data       (phy_tx_data)
  );

  // Serve the ring

  ring_node u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .core_clk          (core_clock),
    .core_reset        (core_reset),
    .link_state        (link_state),
    .lanes_aligned     (lanes_aligned),
    .skew_error        (skew_error),
    .skew              (skew),
    .lane_overflow     (lane_overflow),
    .module_reset_seen (module_reset_seen),
    .crc_error         (crc_error),
    .nak_sent          (nak_taken),
    .replay_started    (replay_valid_register),
    .timeout_expired   (timeout_expired),
    .training_entered  (training_entered),
    .errlog_valid      (errlog_valid),
    .errlog_tag        (errlog_tag),
    .errlog_beat       (errlog_beat),
    .errlog_address    (errlog_address),
    .ack_timeout       (ack_timeout),
    .retrain_request   (retrain_request)
  );

  // Gate valid and ready with the core reset

  assign txq_ready        = txq_ready_register & core_reset_n;
  assign txq_replay_ready = txq_replay_ready_register & core_reset_n;
  assign bank_valid       = bank_valid_register & core_reset_n;
  assign replay_valid     = replay_valid_register & core_reset_n;
  assign rxq_valid        = rxq_valid_register & core_reset_n;
  assign acked_valid      = acked_valid_register & core_reset_n;
  assign link_up          = link_up_register & core_reset_n;

  // Tie scan outputs low until the flow stitches the chains
  assign scan_out = 2'b00;

endmodule

