// Lebrija-LLR top level

module llr_top (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic [7:0]    sched_tx_valid,
  output logic [7:0]    sched_tx_ready,
  input  logic [1023:0] sched_tx_data,
  output logic [7:0]    sched_rx_valid,
  input  logic [7:0]    sched_rx_ready,
  output logic [1023:0] sched_rx_data,
  output logic [7:0]    sched_tag_free_valid,
  output logic [39:0]   sched_tag_free_tag,
  output logic [7:0]    sched_link_up,

  input  logic          rx_clk_0,
  input  logic          rx_clk_1,
  input  logic          rx_clk_2,
  input  logic          rx_clk_3,
  input  logic          rx_clk_4,
  input  logic          rx_clk_5,
  input  logic          rx_clk_6,
  input  logic          rx_clk_7,
  input  logic          rx_clk_8,
  input  logic          rx_clk_9,
  input  logic          rx_clk_10,
  input  logic          rx_clk_11,
  input  logic          rx_clk_12,
  input  logic          rx_clk_13,
  input  logic          rx_clk_14,
  input  logic          rx_clk_15,
  input  logic          rx_clk_16,
  input  logic          rx_clk_17,
  input  logic          rx_clk_18,
  input  logic          rx_clk_19,
  input  logic          rx_clk_20,
  input  logic          rx_clk_21,
  input  logic          rx_clk_22,
  input  logic          rx_clk_23,
  input  logic          rx_clk_24,
  input  logic          rx_clk_25,
  input  logic          rx_clk_26,
  input  logic          rx_clk_27,
  input  logic          rx_clk_28,
  input  logic          rx_clk_29,
  input  logic          rx_clk_30,
  input  logic          rx_clk_31,
  input  logic          rx_clk_32,
  input  logic          rx_clk_33,
  input  logic          rx_clk_34,
  input  logic          rx_clk_35,
  input  logic          rx_clk_36,
  input  logic          rx_clk_37,
  input  logic          rx_clk_38,
  input  logic          rx_clk_39,
  input  logic          rx_clk_40,
  input  logic          rx_clk_41,
  input  logic          rx_clk_42,
  input  logic          rx_clk_43,
  input  logic          rx_clk_44,
  input  logic          rx_clk_45,
  input  logic          rx_clk_46,
  input  logic          rx_clk_47,
  input  logic          rx_clk_48,
  input  logic          rx_clk_49,
  input  logic          rx_clk_50,
  input  logic          rx_clk_51,
  input  logic          rx_clk_52,
  input  logic          rx_clk_53,
  input  logic          rx_clk_54,
  input  logic          rx_clk_55,
  input  logic          rx_clk_56,
  input  logic          rx_clk_57,
  input  logic          rx_clk_58,
  input  logic          rx_clk_59,
  input  logic          rx_clk_60,
  input  logic          rx_clk_61,
  input  logic          rx_clk_62,
  input  logic          rx_clk_63,
  input  logic [1023:0] phy_rx_data,
  input  logic          rx_rst_n_0,
  input  logic          rx_rst_n_1,
  input  logic          rx_rst_n_2,
  input  logic          rx_rst_n_3,
  input  logic          rx_rst_n_4,
  input  logic          rx_rst_n_5,
  input  logic          rx_rst_n_6,
  input  logic          rx_rst_n_7,

  input  logic          tx_clk_0,
  input  logic          tx_clk_1,
  input  logic          tx_clk_2,
  input  logic          tx_clk_3,
  input  logic          tx_clk_4,
  input  logic          tx_clk_5,
  input  logic          tx_clk_6,
  input  logic          tx_clk_7,
  output logic [1023:0] phy_tx_data,
  input  logic          tx_rst_n_0,
  input  logic          tx_rst_n_1,
  input  logic          tx_rst_n_2,
  input  logic          tx_rst_n_3,
  input  logic          tx_rst_n_4,
  input  logic          tx_rst_n_5,
  input  logic          tx_rst_n_6,
  input  logic          tx_rst_n_7,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  // The top's own chains, scan_in[17:16], are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]   scan_out
);

  // Core clock and reset of the top
  // The partitions take core_clk behind this clock mux too, so that one tree
  // serves the top's registers and the partitions' clock pins.

  logic core_clock;
  logic core_reset_n;

  clock_mux u_clock_mux_core (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  // Partition clock pins
  // Both pins of a partition take the muxed clock through a matched pair of
  // gates, so that each mode drives exactly one of them: core_clk in the
  // functional mode, scan_clk in scan mode, where the partition's own muxes
  // select it. The idle pin is held low.
  logic       functional_mode;
  logic [7:0] partition_core_clock;
  logic [7:0] partition_scan_clock;

  assign functional_mode = ~scan_mode;

  for (genvar c = 0; c < 8; c++) begin : g_partition_clock
    clock_gate u_gate_core (
      .clk       (core_clock),
      .enable    (functional_mode),
      .scan_en   (1'b0),
      .gated_clk (partition_core_clock[c])
    );

    clock_gate u_gate_scan (
      .clk       (core_clock),
      .enable    (scan_mode),
      .scan_en   (1'b0),
      .gated_clk (partition_scan_clock[c])
    );
  end

  reset_sync u_reset_sync_core (
    .clk        (core_clock),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_n    (core_reset_n)
  );

  // Partition buses, one slice per channel

  logic [7:0]    txq_valid;
  logic [7:0]    txq_replay;
  logic [1023:0] txq_data;
  logic [7:0]    txq_ready;
  logic [7:0]    txq_replay_ready;
  logic [7:0]    bank_valid;
  logic [1023:0] bank_data;
  logic [7:0]    replay_valid;
  logic [63:0]   replay_first;
  logic [63:0]   replay_last;
  logic [7:0]    rxq_valid;
  logic [7:0]    rxq_duplicate;
  logic [1023:0] rxq_data;
  logic [7:0]    acked_valid;
  logic [63:0]   acked_seq;
  logic [7:0]    link_up;
  logic [7:0]    errlog_valid;
  logic [39:0]   errlog_tag;
  logic [15:0]   errlog_beat;
  logic [303:0]  errlog_address;

  // Ring links between neighbouring partitions

  logic [6:0][7:0] ring_link_data;
  logic [6:0]      ring_link_valid;

  // Top-level scan chains are stitched in the flow
  assign scan_out[17:16] = 2'b00;

  // The partitions' chain outputs reach the west edge only in scan shift.
  // Held low in the functional mode, the ports don't follow each chain's last
  // register, and the 500 um route from the far partitions carries no timed
  // path there: run T13 missed the functional mode's output budget on
  // scan_out[15] by 29.5 ps after its repair at global route.
  logic [15:0] partition_scan_out;

  assign scan_out[15:0] = partition_scan_out & {16{scan_mode}};

  // Channel partitions

  llr_channel u_channel_0 (
    .core_clk         (partition_core_clock[0]),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk_0),
    .rx_clk_1         (rx_clk_1),
    .rx_clk_2         (rx_clk_2),
    .rx_clk_3         (rx_clk_3),
    .rx_clk_4         (rx_clk_4),
    .rx_clk_5         (rx_clk_5),
    .rx_clk_6         (rx_clk_6),
    .rx_clk_7         (rx_clk_7),
    .phy_rx_data      (phy_rx_data[0 +: 128]),
    .rx_rst_n         (rx_rst_n_0),
    .tx_clk           (tx_clk_0),
    .tx_rst_n         (tx_rst_n_0),
    .phy_tx_data      (phy_tx_data[0 +: 128]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_link_data[0]),
    .ring_out_valid   (ring_link_valid[0]),
    .scan_clk         (partition_scan_clock[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (partition_scan_out[1:0]),
    .txq_valid        (txq_valid[0]),
    .txq_replay       (txq_replay[0]),
    .txq_data         (txq_data[0 +: 128]),
    .txq_ready        (txq_ready[0]),
    .txq_replay_ready (txq_replay_ready[0]),
    .bank_valid       (bank_valid[0]),
    .bank_data        (bank_data[0 +: 128]),
    .replay_valid     (replay_valid[0]),
    .replay_first     (replay_first[0 +: 8]),
    .replay_last      (replay_last[0 +: 8]),
    .rxq_valid        (rxq_valid[0]),
    .rxq_duplicate    (rxq_duplicate[0]),
    .rxq_data         (rxq_data[0 +: 128]),
    .acked_valid      (acked_valid[0]),
    .acked_seq        (acked_seq[0 +: 8]),
    .link_up          (link_up[0]),
    .errlog_valid     (errlog_valid[0]),
    .errlog_tag       (errlog_tag[0 +: 5]),
    .errlog_beat      (errlog_beat[0 +: 2]),
    .errlog_address   (errlog_address[0 +: 38])
  );

  llr_channel u_channel_1 (
    .core_clk         (partition_core_clock[1]),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk_8),
    .rx_clk_1         (rx_clk_9),
    .rx_clk_2         (rx_clk_10),
    .rx_clk_3         (rx_clk_11),
    .rx_clk_4         (rx_clk_12),
    .rx_clk_5         (rx_clk_13),
    .rx_clk_6         (rx_clk_14),
    .rx_clk_7         (rx_clk_15),
    .phy_rx_data      (phy_rx_data[128 +: 128]),
    .rx_rst_n         (rx_rst_n_1),
    .tx_clk           (tx_clk_1),
    .tx_rst_n         (tx_rst_n_1),
    .phy_tx_data      (phy_tx_data[128 +: 128]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_link_data[0]),
    .ring_in_valid    (ring_link_valid[0]),
    .ring_out_data    (ring_link_data[1]),
    .ring_out_valid   (ring_link_valid[1]),
    .scan_clk         (partition_scan_clock[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (partition_scan_out[3:2]),
    .txq_valid        (txq_valid[1]),
    .txq_replay       (txq_replay[1]),
    .txq_data         (txq_data[128 +: 128]),
    .txq_ready        (txq_ready[1]),
    .txq_replay_ready (txq_replay_ready[1]),
    .bank_valid       (bank_valid[1]),
    .bank_data        (bank_data[128 +: 128]),
    .replay_valid     (replay_valid[1]),
    .replay_first     (replay_first[8 +: 8]),
    .replay_last      (replay_last[8 +: 8]),
    .rxq_valid        (rxq_valid[1]),
    .rxq_duplicate    (rxq_duplicate[1]),
    .rxq_data         (rxq_data[128 +: 128]),
    .acked_valid      (acked_valid[1]),
    .acked_seq        (acked_seq[8 +: 8]),
    .link_up          (link_up[1]),
    .errlog_valid     (errlog_valid[1]),
    .errlog_tag       (errlog_tag[5 +: 5]),
    .errlog_beat      (errlog_beat[2 +: 2]),
    .errlog_address   (errlog_address[38 +: 38])
  );

  llr_channel u_channel_2 (
    .core_clk         (partition_core_clock[2]),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk_16),
    .rx_clk_1         (rx_clk_17),
    .rx_clk_2         (rx_clk_18),
    .rx_clk_3         (rx_clk_19),
    .rx_clk_4         (rx_clk_20),
    .rx_clk_5         (rx_clk_21),
    .rx_clk_6         (rx_clk_22),
    .rx_clk_7         (rx_clk_23),
    .phy_rx_data      (phy_rx_data[256 +: 128]),
    .rx_rst_n         (rx_rst_n_2),
    .tx_clk           (tx_clk_2),
    .tx_rst_n         (tx_rst_n_2),
    .phy_tx_data      (phy_tx_data[256 +: 128]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_link_data[1]),
    .ring_in_valid    (ring_link_valid[1]),
    .ring_out_data    (ring_link_data[2]),
    .ring_out_valid   (ring_link_valid[2]),
    .scan_clk         (partition_scan_clock[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (partition_scan_out[5:4]),
    .txq_valid        (txq_valid[2]),
    .txq_replay       (txq_replay[2]),
    .txq_data         (txq_data[256 +: 128]),
    .txq_ready        (txq_ready[2]),
    .txq_replay_ready (txq_replay_ready[2]),
    .bank_valid       (bank_valid[2]),
    .bank_data        (bank_data[256 +: 128]),
    .replay_valid     (replay_valid[2]),
    .replay_first     (replay_first[16 +: 8]),
    .replay_last      (replay_last[16 +: 8]),
    .rxq_valid        (rxq_valid[2]),
    .rxq_duplicate    (rxq_duplicate[2]),
    .rxq_data         (rxq_data[256 +: 128]),
    .acked_valid      (acked_valid[2]),
    .acked_seq        (acked_seq[16 +: 8]),
    .link_up          (link_up[2]),
    .errlog_valid     (errlog_valid[2]),
    .errlog_tag       (errlog_tag[10 +: 5]),
    .errlog_beat      (errlog_beat[4 +: 2]),
    .errlog_address   (errlog_address[76 +: 38])
  );

  llr_channel u_channel_3 (
    .core_clk         (partition_core_clock[3]),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk_24),
    .rx_clk_1         (rx_clk_25),
    .rx_clk_2         (rx_clk_26),
    .rx_clk_3         (rx_clk_27),
    .rx_clk_4         (rx_clk_28),
    .rx_clk_5         (rx_clk_29),
    .rx_clk_6         (rx_clk_30),
    .rx_clk_7         (rx_clk_31),
    .phy_rx_data      (phy_rx_data[384 +: 128]),
    .rx_rst_n         (rx_rst_n_3),
    .tx_clk           (tx_clk_3),
    .tx_rst_n         (tx_rst_n_3),
    .phy_tx_data      (phy_tx_data[384 +: 128]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_link_data[2]),
    .ring_in_valid    (ring_link_valid[2]),
    .ring_out_data    (ring_link_data[3]),
    .ring_out_valid   (ring_link_valid[3]),
    .scan_clk         (partition_scan_clock[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (partition_scan_out[7:6]),
    .txq_valid        (txq_valid[3]),
    .txq_replay       (txq_replay[3]),
    .txq_data         (txq_data[384 +: 128]),
    .txq_ready        (txq_ready[3]),
    .txq_replay_ready (txq_replay_ready[3]),
    .bank_valid       (bank_valid[3]),
    .bank_data        (bank_data[384 +: 128]),
    .replay_valid     (replay_valid[3]),
    .replay_first     (replay_first[24 +: 8]),
    .replay_last      (replay_last[24 +: 8]),
    .rxq_valid        (rxq_valid[3]),
    .rxq_duplicate    (rxq_duplicate[3]),
    .rxq_data         (rxq_data[384 +: 128]),
    .acked_valid      (acked_valid[3]),
    .acked_seq        (acked_seq[24 +: 8]),
    .link_up          (link_up[3]),
    .errlog_valid     (errlog_valid[3]),
    .errlog_tag       (errlog_tag[15 +: 5]),
    .errlog_beat      (errlog_beat[6 +: 2]),
    .errlog_address   (errlog_address[114 +: 38])
  );

  llr_channel u_channel_4 (
    .core_clk         (partition_core_clock[4]),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk_32),
    .rx_clk_1         (rx_clk_33),
    .rx_clk_2         (rx_clk_34),
    .rx_clk_3         (rx_clk_35),
    .rx_clk_4         (rx_clk_36),
    .rx_clk_5         (rx_clk_37),
    .rx_clk_6         (rx_clk_38),
    .rx_clk_7         (rx_clk_39),
    .phy_rx_data      (phy_rx_data[512 +: 128]),
    .rx_rst_n         (rx_rst_n_4),
    .tx_clk           (tx_clk_4),
    .tx_rst_n         (tx_rst_n_4),
    .phy_tx_data      (phy_tx_data[512 +: 128]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_link_data[3]),
    .ring_in_valid    (ring_link_valid[3]),
    .ring_out_data    (ring_link_data[4]),
    .ring_out_valid   (ring_link_valid[4]),
    .scan_clk         (partition_scan_clock[4]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (partition_scan_out[9:8]),
    .txq_valid        (txq_valid[4]),
    .txq_replay       (txq_replay[4]),
    .txq_data         (txq_data[512 +: 128]),
    .txq_ready        (txq_ready[4]),
    .txq_replay_ready (txq_replay_ready[4]),
    .bank_valid       (bank_valid[4]),
    .bank_data        (bank_data[512 +: 128]),
    .replay_valid     (replay_valid[4]),
    .replay_first     (replay_first[32 +: 8]),
    .replay_last      (replay_last[32 +: 8]),
    .rxq_valid        (rxq_valid[4]),
    .rxq_duplicate    (rxq_duplicate[4]),
    .rxq_data         (rxq_data[512 +: 128]),
    .acked_valid      (acked_valid[4]),
    .acked_seq        (acked_seq[32 +: 8]),
    .link_up          (link_up[4]),
    .errlog_valid     (errlog_valid[4]),
    .errlog_tag       (errlog_tag[20 +: 5]),
    .errlog_beat      (errlog_beat[8 +: 2]),
    .errlog_address   (errlog_address[152 +: 38])
  );

  llr_channel u_channel_5 (
    .core_clk         (partition_core_clock[5]),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk_40),
    .rx_clk_1         (rx_clk_41),
    .rx_clk_2         (rx_clk_42),
    .rx_clk_3         (rx_clk_43),
    .rx_clk_4         (rx_clk_44),
    .rx_clk_5         (rx_clk_45),
    .rx_clk_6         (rx_clk_46),
    .rx_clk_7         (rx_clk_47),
    .phy_rx_data      (phy_rx_data[640 +: 128]),
    .rx_rst_n         (rx_rst_n_5),
    .tx_clk           (tx_clk_5),
    .tx_rst_n         (tx_rst_n_5),
    .phy_tx_data      (phy_tx_data[640 +: 128]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_link_data[4]),
    .ring_in_valid    (ring_link_valid[4]),
    .ring_out_data    (ring_link_data[5]),
    .ring_out_valid   (ring_link_valid[5]),
    .scan_clk         (partition_scan_clock[5]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (partition_scan_out[11:10]),
    .txq_valid        (txq_valid[5]),
    .txq_replay       (txq_replay[5]),
    .txq_data         (txq_data[640 +: 128]),
    .txq_ready        (txq_ready[5]),
    .txq_replay_ready (txq_replay_ready[5]),
    .bank_valid       (bank_valid[5]),
    .bank_data        (bank_data[640 +: 128]),
    .replay_valid     (replay_valid[5]),
    .replay_first     (replay_first[40 +: 8]),
    .replay_last      (replay_last[40 +: 8]),
    .rxq_valid        (rxq_valid[5]),
    .rxq_duplicate    (rxq_duplicate[5]),
    .rxq_data         (rxq_data[640 +: 128]),
    .acked_valid      (acked_valid[5]),
    .acked_seq        (acked_seq[40 +: 8]),
    .link_up          (link_up[5]),
    .errlog_valid     (errlog_valid[5]),
    .errlog_tag       (errlog_tag[25 +: 5]),
    .errlog_beat      (errlog_beat[10 +: 2]),
    .errlog_address   (errlog_address[190 +: 38])
  );

  llr_channel u_channel_6 (
    .core_clk         (partition_core_clock[6]),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk_48),
    .rx_clk_1         (rx_clk_49),
    .rx_clk_2         (rx_clk_50),
    .rx_clk_3         (rx_clk_51),
    .rx_clk_4         (rx_clk_52),
    .rx_clk_5         (rx_clk_53),
    .rx_clk_6         (rx_clk_54),
    .rx_clk_7         (rx_clk_55),
    .phy_rx_data      (phy_rx_data[768 +: 128]),
    .rx_rst_n         (rx_rst_n_6),
    .tx_clk           (tx_clk_6),
    .tx_rst_n         (tx_rst_n_6),
    .phy_tx_data      (phy_tx_data[768 +: 128]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_link_data[5]),
    .ring_in_valid    (ring_link_valid[5]),
    .ring_out_data    (ring_link_data[6]),
    .ring_out_valid   (ring_link_valid[6]),
    .scan_clk         (partition_scan_clock[6]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (partition_scan_out[13:12]),
    .txq_valid        (txq_valid[6]),
    .txq_replay       (txq_replay[6]),
    .txq_data         (txq_data[768 +: 128]),
    .txq_ready        (txq_ready[6]),
    .txq_replay_ready (txq_replay_ready[6]),
    .bank_valid       (bank_valid[6]),
    .bank_data        (bank_data[768 +: 128]),
    .replay_valid     (replay_valid[6]),
    .replay_first     (replay_first[48 +: 8]),
    .replay_last      (replay_last[48 +: 8]),
    .rxq_valid        (rxq_valid[6]),
    .rxq_duplicate    (rxq_duplicate[6]),
    .rxq_data         (rxq_data[768 +: 128]),
    .acked_valid      (acked_valid[6]),
    .acked_seq        (acked_seq[48 +: 8]),
    .link_up          (link_up[6]),
    .errlog_valid     (errlog_valid[6]),
    .errlog_tag       (errlog_tag[30 +: 5]),
    .errlog_beat      (errlog_beat[12 +: 2]),
    .errlog_address   (errlog_address[228 +: 38])
  );

  llr_channel u_channel_7 (
    .core_clk         (partition_core_clock[7]),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk_56),
    .rx_clk_1         (rx_clk_57),
    .rx_clk_2         (rx_clk_58),
    .rx_clk_3         (rx_clk_59),
    .rx_clk_4         (rx_clk_60),
    .rx_clk_5         (rx_clk_61),
    .rx_clk_6         (rx_clk_62),
    .rx_clk_7         (rx_clk_63),
    .phy_rx_data      (phy_rx_data[896 +: 128]),
    .rx_rst_n         (rx_rst_n_7),
    .tx_clk           (tx_clk_7),
    .tx_rst_n         (tx_rst_n_7),
    .phy_tx_data      (phy_tx_data[896 +: 128]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_link_data[6]),
    .ring_in_valid    (ring_link_valid[6]),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_clk         (partition_scan_clock[7]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (partition_scan_out[15:14]),
    .txq_valid        (txq_valid[7]),
    .txq_replay       (txq_replay[7]),
    .txq_data         (txq_data[896 +: 128]),
    .txq_ready        (txq_ready[7]),
    .txq_replay_ready (txq_replay_ready[7]),
    .bank_valid       (bank_valid[7]),
    .bank_data        (bank_data[896 +: 128]),
    .replay_valid     (replay_valid[7]),
    .replay_first     (replay_first[56 +: 8]),
    .replay_last      (replay_last[56 +: 8]),
    .rxq_valid        (rxq_valid[7]),
    .rxq_duplicate    (rxq_duplicate[7]),
    .rxq_data         (rxq_data[896 +: 128]),
    .acked_valid      (acked_valid[7]),
    .acked_seq        (acked_seq[56 +: 8]),
    .link_up          (link_up[7]),
    .errlog_valid     (errlog_valid[7]),
    .errlog_tag       (errlog_tag[35 +: 5]),
    .errlog_beat      (errlog_beat[14 +: 2]),
    .errlog_address   (errlog_address[266 +: 38])
  );

  // Per-channel units north of each partition

  for (genvar c = 0; c < 8; c++) begin : g_column

    // Column reset. Each column releases two cycles after the top's reset,
    // so that the reset net stays inside the column.
    logic column_reset_n;
    logic column_reset;

    reset_sync u_reset_sync_column (
      .clk        (core_clock),
      .reset_in_n (core_reset_n),
      .scan_mode  (scan_mode),
      .reset_n    (column_reset_n)
    );

    assign column_reset = ~column_reset_n;

    logic          link_up_register;
    logic          frame_valid;
    logic [127:32] frame_data;
    logic          frame_take;
    logic          bank_frame_valid;
    logic [3:0]    bank_opcode;
    logic [4:0]    bank_tag;
    logic [37:0]   bank_address;
    logic [7:0]    bank_sequence;
    logic          response_valid;
    logic [127:32] response_data;
    logic          response_taken;
    logic          response_sent;
    logic          tag_free_valid;
    logic [4:0]    tag_free_tag;

    replay_bank u_replay_bank (
      .clk              (core_clock),
      .reset            (column_reset),
      .scan_en          (scan_en),
      .txq_valid        (txq_valid[c]),
      .txq_replay       (txq_replay[c]),
      .txq_data         (txq_data[128*c +: 128]),
      .txq_ready        (txq_ready[c]),
      .txq_replay_ready (txq_replay_ready[c]),
      .bank_valid       (bank_valid[c]),
      .bank_data        (bank_data[128*c +: 128]),
      .replay_valid     (replay_valid[c]),
      .replay_first     (replay_first[8*c +: 8]),
      .replay_last      (replay_last[8*c +: 8]),
      .link_up          (link_up[c]),
      .link_up_register (link_up_register),
      .frame_valid      (frame_valid),
      .frame_data       (frame_data),
      .frame_take       (frame_take),
      .bank_frame_valid (bank_frame_valid),
      .bank_opcode      (bank_opcode),
      .bank_tag         (bank_tag),
      .bank_address     (bank_address),
      .bank_sequence    (bank_sequence)
    );

    read_order u_read_order (
      .clk              (core_clock),
      .reset            (column_reset),
      .scan_en          (scan_en),
      .bank_frame_valid (bank_frame_valid),
      .bank_opcode      (bank_opcode),
      .bank_tag         (bank_tag),
      .bank_address     (bank_address),
      .bank_sequence    (bank_sequence),
      .rxq_valid        (rxq_valid[c]),
      .rxq_duplicate    (rxq_duplicate[c]),
      .rxq_data         (rxq_data[128*c +: 128]),
      .acked_valid      (acked_valid[c]),
      .acked_seq        (acked_seq[8*c +: 8]),
      .errlog_valid     (errlog_valid[c]),
      .errlog_tag       (errlog_tag[5*c +: 5]),
      .errlog_beat      (errlog_beat[2*c +: 2]),
      .errlog_address   (errlog_address[38*c +: 38]),
      .response_valid   (response_valid),
      .response_data    (response_data),
      .response_taken   (response_taken),
      .response_sent    (response_sent),
      .tag_free_valid   (tag_free_valid),
      .tag_free_tag     (tag_free_tag)
    );

    sched_port u_sched_port (
      .clk                  (core_clock),
      .reset                (column_reset),
      .scan_en              (scan_en),
      .sched_tx_valid       (sched_tx_valid[c]),
      .sched_tx_ready       (sched_tx_ready[c]),
      .sched_tx_data        (sched_tx_data[128*c +: 128]),
      .sched_rx_valid       (sched_rx_valid[c]),
      .sched_rx_ready       (sched_rx_ready[c]),
      .sched_rx_data        (sched_rx_data[128*c +: 128]),
      .sched_tag_free_valid (sched_tag_free_valid[c]),
      .sched_tag_free_tag   (sched_tag_free_tag[5*c +: 5]),
      .sched_link_up        (sched_link_up[c]),
      .link_up              (link_up_register),
      .frame_valid          (frame_valid),
      .frame_data           (frame_data),
      .frame_take           (frame_take),
      .response_valid       (response_valid),
      .response_data        (response_data),
      .response_taken       (response_taken),
      .response_sent        (response_sent),
      .tag_free_valid       (tag_free_valid),
      .tag_free_tag         (tag_free_tag)
    );

  end

endmodule
