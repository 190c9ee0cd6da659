// Channel stand-in with unknown control outputs

module llr_channel (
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

  // Reset the core controls as the channel does
  logic [6:0] core_controls;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) core_controls <= '0;
    else core_controls <= {txq_valid, 6'b0};
  end

  assign {txq_ready, txq_replay_ready, bank_valid, replay_valid, rxq_valid, acked_valid, link_up} = core_controls;

  // Leave the ring valid flop without a reset, so that it holds X
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_out_valid | ring_in_valid;
  end

  // Drive only one scan output, so that the other floats
  assign scan_out[0] = 1'b0;

  assign phy_tx_data = '0;
  assign ring_out_data = '0;
  assign bank_data = '0;
  assign replay_first = '0;
  assign replay_last = '0;
  assign rxq_duplicate = 1'b0;
  assign rxq_data = '0;
  assign acked_seq = '0;

endmodule

// expect: ring_out_valid[0] scan_out[1]
