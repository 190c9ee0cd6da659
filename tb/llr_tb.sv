// Lebrija-LLR top-level testbench

`timescale 1ns/1ps

module llr_tb;

  import llr_tb_pkg::*;
  import llr_ref_model::*;

  localparam int SKEW_LIMIT = llr_pkg::EB_DEPTH - 8;

  // Register addresses
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h02;
  localparam logic [7:0] REG_NAKS_SENT = 8'h03;
  localparam logic [7:0] REG_REPLAYS = 8'h04;
  localparam logic [7:0] REG_TIMEOUTS = 8'h05;
  localparam logic [7:0] REG_ERRLOG_TAG = 8'h06;
  localparam logic [7:0] REG_ERRLOG_ADDRESS = 8'h07;
  localparam logic [7:0] REG_ERRLOG_ADDRESS_HIGH = 8'h08;
  localparam logic [7:0] REG_SKEW = 8'h09;

  localparam logic [31:0] STATUS_UP = 32'h0000_0006;

  // Clocks, resets and test inputs
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic [63:0] rx_clk;
  logic [7:0] rx_rst_n = '0;
  logic [7:0] tx_clk;
  logic [7:0] tx_rst_n = '0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic scan_clk = 0;
  logic scan_mode = 1;
  logic scan_en = 0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  // Scheduler, PHY and ring
  logic [7:0] sched_tx_valid;
  logic [7:0] sched_tx_ready;
  logic [1023:0] sched_tx_data;
  logic [7:0] sched_rx_valid;
  logic [7:0] sched_rx_ready;
  logic [1023:0] sched_rx_data;
  logic [7:0] sched_tag_free_valid;
  logic [39:0] sched_tag_free_tag;
  logic [7:0] sched_link_up;
  logic [1023:0] phy_rx_data;
  logic [1023:0] phy_tx_data;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  string test = "workload";
  int seed = 1;
  real core_period_ns = 0.8889;
  int core_high_ps = 444;
  int core_low_ps = 445;
  logic [7:0] expect_up = '0;
  bit replaying = 0;
  int running = 0;
  bit timeout_set = 0;
  int skew_plan [CHANNELS];
  int drop_cycles [CHANNELS];

  llr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sched_tx_valid(sched_tx_valid),
    .sched_tx_ready(sched_tx_ready),
    .sched_tx_data(sched_tx_data),
    .sched_rx_valid(sched_rx_valid),
    .sched_rx_ready(sched_rx_ready),
    .sched_rx_data(sched_rx_data),
    .sched_tag_free_valid(sched_tag_free_valid),
    .sched_tag_free_tag(sched_tag_free_tag),
    .sched_link_up(sched_link_up),
    .rx_clk_0 (rx_clk[0]),
    .rx_clk_1 (rx_clk[1]),
    .rx_clk_2 (rx_clk[2]),
    .rx_clk_3 (rx_clk[3]),
    .rx_clk_4 (rx_clk[4]),
    .rx_clk_5 (rx_clk[5]),
    .rx_clk_6 (rx_clk[6]),
    .rx_clk_7 (rx_clk[7]),
    .rx_clk_8 (rx_clk[8]),
    .rx_clk_9 (rx_clk[9]),
    .rx_clk_10(rx_clk[10]),
    .rx_clk_11(rx_clk[11]),
    .rx_clk_12(rx_clk[12]),
    .rx_clk_13(rx_clk[13]),
    .rx_clk_14(rx_clk[14]),
    .rx_clk_15(rx_clk[15]),
    .rx_clk_16(rx_clk[16]),
    .rx_clk_17(rx_clk[17]),
    .rx_clk_18(rx_clk[18]),
    .rx_clk_19(rx_clk[19]),
    .rx_clk_20(rx_clk[20]),
    .rx_clk_21(rx_clk[21]),
    .rx_clk_22(rx_clk[22]),
    .rx_clk_23(rx_clk[23]),
    .rx_clk_24(rx_clk[24]),
    .rx_clk_25(rx_clk[25]),
    .rx_clk_26(rx_clk[26]),
    .rx_clk_27(rx_clk[27]),
    .rx_clk_28(rx_clk[28]),
    .rx_clk_29(rx_clk[29]),
    .rx_clk_30(rx_clk[30]),
    .rx_clk_31(rx_clk[31]),
    .rx_clk_32(rx_clk[32]),
    .rx_clk_33(rx_clk[33]),
    .rx_clk_34(rx_clk[34]),
    .rx_clk_35(rx_clk[35]),
    .rx_clk_36(rx_clk[36]),
    .rx_clk_37(rx_clk[37]),
    .rx_clk_38(rx_clk[38]),
    .rx_clk_39(rx_clk[39]),
    .rx_clk_40(rx_clk[40]),
    .rx_clk_41(rx_clk[41]),
    .rx_clk_42(rx_clk[42]),
    .rx_clk_43(rx_clk[43]),
    .rx_clk_44(rx_clk[44]),
    .rx_clk_45(rx_clk[45]),
    .rx_clk_46(rx_clk[46]),
    .rx_clk_47(rx_clk[47]),
    .rx_clk_48(rx_clk[48]),
    .rx_clk_49(rx_clk[49]),
    .rx_clk_50(rx_clk[50]),
    .rx_clk_51(rx_clk[51]),
    .rx_clk_52(rx_clk[52]),
    .rx_clk_53(rx_clk[53]),
    .rx_clk_54(rx_clk[54]),
    .rx_clk_55(rx_clk[55]),
    .rx_clk_56(rx_clk[56]),
    .rx_clk_57(rx_clk[57]),
    .rx_clk_58(rx_clk[58]),
    .rx_clk_59(rx_clk[59]),
    .rx_clk_60(rx_clk[60]),
    .rx_clk_61(rx_clk[61]),
    .rx_clk_62(rx_clk[62]),
    .rx_clk_63(rx_clk[63]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_rst_n_7(rx_rst_n[7]),
    .tx_clk_0(tx_clk[0]),
    .tx_clk_1(tx_clk[1]),
    .tx_clk_2(tx_clk[2]),
    .tx_clk_3(tx_clk[3]),
    .tx_clk_4(tx_clk[4]),
    .tx_clk_5(tx_clk[5]),
    .tx_clk_6(tx_clk[6]),
    .tx_clk_7(tx_clk[7]),
    .tx_rst_n_0(tx_rst_n[0]),
    .tx_rst_n_1(tx_rst_n[1]),
    .tx_rst_n_2(tx_rst_n[2]),
    .tx_rst_n_3(tx_rst_n[3]),
    .tx_rst_n_4(tx_rst_n[4]),
    .tx_rst_n_5(tx_rst_n[5]),
    .tx_rst_n_6(tx_rst_n[6]),
    .tx_rst_n_7(tx_rst_n[7]),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Agents and link partners, one per channel
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    scheduler_agent #(.CHANNEL(channel)) u_scheduler (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .tx_valid(sched_tx_valid[channel]),
      .tx_ready(sched_tx_ready[channel]),
      .tx_data(sched_tx_data[128*channel +: 128]),
      .rx_valid(sched_rx_valid[channel]),
      .rx_ready(sched_rx_ready[channel]),
      .rx_data(sched_rx_data[128*channel +: 128]),
      .free_valid(sched_tag_free_valid[channel]),
      .free_tag(sched_tag_free_tag[5*channel +: 5]),
      .link_up(sched_link_up[channel])
    );

    link_partner #(.CHANNEL(channel)) u_partner (
      .lane_clk(rx_clk[8*channel +: 8]),
      .lane_data(phy_rx_data[128*channel +: 128]),
      .tx_clk(tx_clk[channel]),
      .tx_data(phy_tx_data[128*channel +: 128]),
      .link_up(sched_link_up[channel])
    );
  end

  ring_agent u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid)
  );

  // Assert the core reset before the first clock edge. At gate level every
  // flip-flop starts at random, and an asynchronous clear acts only when its
  // reset falls, so core_rst_n starts high. scan_mode starts high as well,
  // since it holds every reset synchronizer output high. The column
  // synchronizers, which are cleared by the top's synchronizer, then also see
  // their reset fall.
  initial begin
    #(0.1);
    scan_mode = 0;
    core_rst_n = 0;
  end

  // Core clock from +period_ns
  initial begin
    #(1.0);
    forever begin
      core_clk = 1;
      #(core_high_ps / 1000.0);
      core_clk = 0;
      #(core_low_ps / 1000.0);
    end
  end

  // Ring and scan clocks
  initial begin
    #(1.3);
    forever begin
      ring_clk = 1;
      #(2.5);
      ring_clk = 0;
      #(2.5);
    end
  end

  initial begin
    #(1.7);
    forever begin
      scan_clk = 1;
      #(5.0);
      scan_clk = 0;
      #(5.0);
    end
  end

  // Links that must stay up
  always @(posedge core_clk)
    if ((sched_link_up & expect_up) != expect_up) begin
      fail($sformatf("sched_link_up fell to %08b while %08b must stay up", sched_link_up, expect_up));
      expect_up = '0;
    end

  // Partition scan outputs in the functional mode
  // The top's own chains end on scan_out[17:16], which follow their last
  // registers in both modes.
  longint scan_out_samples = 0;
  longint scan_out_faults = 0;

  // Start at the first core_clk edge after the first reset release, since
  // gate-level runs begin with every flop and bench variable at random
  initial begin
    logic [15:0] seen;
    @(posedge core_rst_n);
    @(posedge core_clk);
    note("scan_out[15:0]: checked low while scan_mode is low");
    seen = '0;
    forever begin
      if (scan_mode == 1'b0) begin
        scan_out_samples++;
        if (scan_out[15:0] !== '0) begin
          scan_out_faults++;
          if (scan_out[15:0] !== seen)
            fail($sformatf("scan_out[15:0] %04h with scan_mode low", scan_out[15:0]));
        end
        seen = scan_out[15:0];
      end
      @(scan_out[15:0] or scan_mode or core_clk);
    end
  end

  // Stop soon after the first error
  initial begin
    if (!$test$plusargs("keep_going")) begin
      wait (error_count > 0);
      #(100.0);
      finish_run();
    end
  end

  // Clock plan: channel frequencies within 0.5% of 1 GHz. Lane phases are 0
  // or 420 ps, so that edges and launches of one channel share time slots.
  function automatic void plan_clocks();
    int periods [CHANNELS] = '{996, 1003, 998, 1004, 1002, 997, 1001, 1000};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rx_period_ps[channel] = periods[channel];
      for (int lane = 0; lane < LANES; lane++)
        lane_phase_ps[LANES*channel + lane] = (lane == earliest_lane(channel) || lane == widest_lane(channel)) ? 0
                                              : 420 * rand_range(0, 1);
    end
    core_high_ps = $rtoi(core_period_ns * 500.0 + 0.5);
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
  endfunction

  // The lanes that carry the smallest and the largest skew share a phase, so
  // the skew in time equals the skew in words. Every lane is the latest one on
  // exactly one channel.
  function automatic int earliest_lane(int channel);
    return (5 * channel + 2) % LANES;
  endfunction

  function automatic int widest_lane(int channel);
    int lanes [CHANNELS] = '{3, 0, 1, 4, 2, 5, 7, 6};
    return lanes[channel];
  endfunction

  // Skew of one channel: one lane earliest, another latest, the rest between
  function automatic void plan_skew(int channel, int words);
    skew_plan[channel] = words;
    for (int lane = 0; lane < LANES; lane++)
      skew[channel][lane] = (lane == earliest_lane(channel)) ? 0 : (lane == widest_lane(channel)) ? words
                            : (words > 0) ? rand_range(0, words - 1) : 0;
  endfunction

  // Check the CRC table against the bit-serial form and the standard check value
  function automatic void check_crc();
    logic [15:0] crc;
    byte message [9] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    crc = 16'hFFFF;
    foreach (message[index])
      crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ message[index]];
    if (crc != 16'h29B1)
      fail($sformatf("CRC table gives %04h for the check string, expected 29b1", crc));
    for (int trial = 0; trial < 32; trial++) begin
      frame_t frame;
      frame = {rand32(), rand32(), rand32(), rand32()};
      if (crc16(frame) != crc16_serial(frame))
        fail($sformatf("CRC table and bit-serial CRC differ on %032h: %04h, %04h", frame, crc16(frame), crc16_serial(frame)));
    end
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Release every reset at its own time
  task automatic bring_up(logic [7:0] channels);
    #(12.0);
    ring_rst_n = 1;
    #(1.37);
    rx_rst_n = '1;
    #(0.61);
    tx_rst_n = '1;
    #(2.23);
    core_rst_n = 1;
    note("resets released, links training");
    wait_links(channels, 4000.0, "start");
  endtask

  task automatic wait_links(logic [7:0] channels, real limit_ns, string what);
    realtime start;
    start = $realtime;
    while ((sched_link_up & channels) != channels || !partners_up(channels)) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("links %08b not up %0.0f ns after %s (sched_link_up %08b, partner states %0d%0d%0d%0d%0d%0d%0d%0d)",
                       channels, limit_ns, what, sched_link_up, partner_state[7], partner_state[6], partner_state[5],
                       partner_state[4], partner_state[3], partner_state[2], partner_state[1], partner_state[0]));
        return;
      end
      cycles(4);
    end
    note($sformatf("links %08b up after %s, %0.1f ns", channels, what, $realtime - start));
  endtask

  function automatic bit partners_up(logic [7:0] channels);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel] && partner_state[channel] != STATE_UP)
        return 0;
    return 1;
  endfunction

  function automatic void traffic_on(logic [7:0] channels);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel])
        traffic[channel] = 1;
  endfunction

  function automatic bit channel_idle(int channel);
    return models[channel].idle() && !tx_pending[channel] && directed[channel].size() == 0
           && partner_outstanding[channel] == 0 && partner_jobs[channel] == 0 && block_outstanding[channel] == 0;
  endfunction

  // Stop new traffic and wait until every frame, beat and tag has come home
  task automatic drain(logic [7:0] channels, real limit_ns);
    realtime start;
    bit settled;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel])
        traffic[channel] = 0;
    start = $realtime;
    settled = 0;
    while (!settled) begin
      settled = 1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channels[channel] && !channel_idle(channel))
          settled = 0;
      if (!settled && $realtime - start > limit_ns) begin
        for (int channel = 0; channel < CHANNELS; channel++)
          if (channels[channel] && !channel_idle(channel))
            fail($sformatf("drain timed out: %s; partner has %0d unacknowledged and %0d reads to answer, block has %0d frames unaccepted",
                           models[channel].summary(), partner_outstanding[channel], partner_jobs[channel],
                           block_outstanding[channel]));
        return;
      end
      cycles(8);
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel] && tags_busy[channel] != 0)
        fail($sformatf("channel %0d: %0d tags never came back", channel, tags_busy[channel]));
    note($sformatf("channels %08b drained in %0.1f ns", channels, $realtime - start));
  endtask

  // Register checks, posted back to back and compared when they return
  typedef struct {
    longint id;
    int channel;
    logic [7:0] address;
    logic [31:0] wanted;
    logic [31:0] mask;
    string what;
    int tries;
  } check_t;

  check_t checks [$];

  function automatic void queue_check(int channel, logic [7:0] address, logic [31:0] wanted, logic [31:0] mask,
                                      string what);
    check_t check;
    check.id = u_ring.post(0, channel, address, 32'h0);
    check.channel = channel;
    check.address = address;
    check.wanted = wanted;
    check.mask = mask;
    check.what = what;
    check.tries = 0;
    checks.push_back(check);
  endfunction

  // SKEW of a channel; with no word skew, lanes whose phases differ can still
  // be read one word apart
  function automatic void queue_skew_check(int channel, int words);
    queue_check(channel, REG_SKEW, words, words == 0 ? 32'h0000_001E : 32'h0000_001F, "SKEW");
  endfunction

  function automatic void queue_write(int channel, logic [7:0] address, logic [31:0] value);
    void'(u_ring.post(1, channel, address, value));
  endfunction

  // Counters of one channel against the partner's own count; -1 skips one
  function automatic void queue_counters(int channel, longint crc_errors, longint naks, longint replays, longint timeouts);
    logic [7:0] addresses [4] = '{REG_CRC_ERRORS, REG_NAKS_SENT, REG_REPLAYS, REG_TIMEOUTS};
    string names [4] = '{"CRC_ERRORS", "NAKS_SENT", "REPLAYS", "TIMEOUTS"};
    longint wanted [4];
    wanted = '{crc_errors, naks, replays, timeouts};
    for (int index = 0; index < 4; index++)
      if (wanted[index] >= 0)
        queue_check(channel, addresses[index], 32'(wanted[index]), '1, names[index]);
  endfunction

  task automatic run_checks();
    int count;
    count = checks.size();
    while (checks.size() > 0) begin
      check_t check;
      logic [31:0] value;
      bit lost;
      check = checks.pop_front();
      u_ring.wait_for(check.id, value, lost);

      // Read again once when the ring agent let the packet pass unserved,
      // which it does only next to a core reset
      if (!lost && !u_ring.served(check.id) && check.tries == 0) begin
        note($sformatf("channel %0d: ring read of %s came back unserved next to a core reset, read again", check.channel,
                       check.what));
        check.id = u_ring.post(0, check.channel, check.address, 32'h0);
        check.tries++;
        checks.push_back(check);
        continue;
      end
      if (lost)
        fail($sformatf("channel %0d: ring read of %s (address %02h) was lost", check.channel, check.what, check.address));
      else if (!u_ring.served(check.id))
        fail($sformatf("channel %0d: ring read of %s (address %02h) came back unserved twice", check.channel, check.what,
                       check.address));
      else if ((value & check.mask) != (check.wanted & check.mask))
        fail($sformatf("channel %0d: %s (address %02h) reads %08h, expected %08h under mask %08h", check.channel,
                       check.what, check.address, value, check.wanted, check.mask));
    end
    note($sformatf("%0d register reads checked", count));
  endtask

  // Sustained rate of every channel and direction: frames the partner
  // accepted in order, and new frames the partner sent. The block takes the
  // latter at that rate when it neither NAKs nor replays and acknowledges them
  // all, which the runs check; its acknowledge lags by a varying number of
  // frames, so it is printed but not used. The share is the lower of the two
  // rates against the line rate.
  task automatic measure(real window_ns, output real lowest, output real lowest_share);
    longint delivered_before [CHANNELS];
    longint acked_before [CHANNELS];
    longint beats_before [CHANNELS];
    longint sent_before [CHANNELS];
    realtime start;
    lowest = 1.0e9;
    lowest_share = 1.0e9;
    start = $realtime;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      delivered_before[channel] = partner_delivered[channel];
      acked_before[channel] = partner_acked[channel];
      beats_before[channel] = beats_received[channel];
      sent_before[channel] = partner_new_sent[channel];
    end
    #(window_ns);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real to_module;
      real to_block;
      real acked;
      real to_scheduler;
      real line;
      if (!traffic[channel])
        continue;
      to_module = (partner_delivered[channel] - delivered_before[channel]) * 128.0 / ($realtime - start);
      to_block = (partner_new_sent[channel] - sent_before[channel]) * 128.0 / ($realtime - start);
      acked = (partner_acked[channel] - acked_before[channel]) * 128.0 / ($realtime - start);
      to_scheduler = (beats_received[channel] - beats_before[channel]) * 128.0 / ($realtime - start);
      line = 128000.0 / rx_period_ps[channel];
      note($sformatf("channel %0d: line %0.2f Gb/s, to the module %0.2f, to the block %0.2f (acknowledged %0.2f, on sched_rx %0.2f), skew %0d words",
                     channel, line, to_module, to_block, acked, to_scheduler, skew_plan[channel]));
      if (to_module < lowest)
        lowest = to_module;
      if (to_block < lowest)
        lowest = to_block;
      if (to_module / line < lowest_share)
        lowest_share = to_module / line;
      if (to_block / line < lowest_share)
        lowest_share = to_block / line;
    end
  endtask

  // Release a reset between clock edges
  task automatic off_edge();
    #(rand_range(50, 400) / 1000.0);
  endtask

  // Check that a transfer is offered at the first core_clk edge after a reset ends
  task automatic first_edge_attempt(logic [7:0] channels, string what);
    @(posedge core_clk);
    if ((sched_tx_valid & channels) != channels)
      fail($sformatf("bench did not offer sched_tx at the first core_clk edge after %s", what));
    else
      note($sformatf("sched_tx offered at the first core_clk edge after %s", what));
  endtask

  task automatic finish_run();
    for (int channel = 0; channel < CHANNELS; channel++)
      $display("channel %0d: %0d frames sent, %0d delivered, %0d beats, %0d tags freed, %0d NAKs and %0d replays from the block, %0d corrupted by the partner, turnaround %0d measured, longest %0.1f ns",
               channel, frames_accepted[channel], partner_delivered[channel], beats_received[channel], tags_freed[channel],
               naks_seen[channel], replays_seen[channel], corruptions_sent[channel], turnaround_count[channel],
               turnaround_max_ns[channel]);
    for (int channel = 0; channel < CHANNELS; channel++)
      $display("channel %0d: %0d fillers and %0d lost frames from the partner, %0d NAKs owed and %0d seen in time (longest %0.1f ns), %0d replays longer than 16 frames (longest %0d)",
               channel, fillers_sent[channel], drops_sent[channel], naks_owed[channel], naks_in_time[channel],
               nak_latency_max_ns[channel], long_replays[channel], replay_frames_max[channel]);
    $display("scan_out[15:0]: %0d samples with scan_mode low, %0d of them high", scan_out_samples, scan_out_faults);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test);
    $finish;
  endtask

  // Traffic that keeps both directions of the line busy: enough reads that
  // their four beats fill the return direction, short write bursts
  function automatic void full_mix(logic [7:0] channels);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel]) begin
        read_percent[channel] = 60;
        burst_max[channel] = 2;
        latency_max_ns[channel] = 4;
        answer_window[channel] = 2;
      end
  endfunction

  task automatic wait_injections(int channel, real limit_ns);
    realtime start;
    start = $realtime;
    while ((corrupt_tx_left[channel] > 0 || corrupt_rx_left[channel] > 0) && $realtime - start < limit_ns)
      cycles(8);
    if (corrupt_tx_left[channel] > 0 || corrupt_rx_left[channel] > 0)
      fail($sformatf("channel %0d: the partner could not place every corrupted frame", channel));
  endtask

  // Sustained mixed traffic on every channel
  task automatic test_workload();
    real lowest;
    real share;
    int plan [CHANNELS] = '{SKEW_LIMIT, 0, 3, SKEW_LIMIT, 5, 1, SKEW_LIMIT, 2};
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_skew(channel, plan[channel] > SKEW_LIMIT ? SKEW_LIMIT : plan[channel]);
    full_mix('1);
    bring_up('1);
    expect_up = '1;
    traffic_on('1);
    note("workload: mixed reads and writes on every channel at full rate");
    #(200.0);
    fork
      measure(1000.0, lowest, share);
      begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          queue_check(channel, REG_STATUS, STATUS_UP, '1, "STATUS under traffic");
          queue_skew_check(channel, skew_plan[channel]);
        end
        run_checks();
      end
    join
    for (int channel = 0; channel < CHANNELS; channel++)
      note(models[channel].latency_report());
    $display("FIGURE line_gbps %0.2f", lowest);
    note($sformatf("workload: lowest rate %0.2f Gb/s, lowest share of the line %0.2f%%", lowest, 100.0 * share));
    drain('1, 2000.0);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (naks_seen[channel] != 0 || replays_seen[channel] != 0 || partner_replays[channel] != 0)
        fail($sformatf("channel %0d: %0d NAKs, %0d block replays and %0d partner replays with no error injected",
                       channel, naks_seen[channel], replays_seen[channel], partner_replays[channel]));
  endtask

  // Corrupted frames each way on one channel: single errors, NAK bursts,
  // rejections closer than a replay takes, and both directions at once
  task automatic crc_channel(int channel);
    longint naks_before;
    longint filler_naks_before;
    longint drop_naks_before;
    realtime start;
    #(15.0 * channel);
    corrupt_spacing[channel] = 40 + 5 * channel;
    corrupt_tx_kind[channel] = (channel % 2 == 0) ? KIND_ANY : KIND_SEQUENCED;
    corrupt_tx_left[channel] = 4;
    wait_injections(channel, 1000.0);

    nak_burst[channel] = (channel % 2 == 0) ? 1 : 3;
    corrupt_rx_kind[channel] = (channel % 3 == 0) ? KIND_ANY : KIND_SEQUENCED;
    corrupt_rx_left[channel] = 4;
    wait_injections(channel, 1000.0);
    nak_burst[channel] = 1;

    corrupt_spacing[channel] = 6 + channel;
    corrupt_rx_kind[channel] = KIND_SEQUENCED;
    corrupt_tx_kind[channel] = KIND_SEQUENCED;
    corrupt_rx_left[channel] = 3;
    corrupt_tx_left[channel] = 3;
    wait_injections(channel, 1000.0);

    // A NAK that reaches the block during its replay
    reject_replayed_left[channel] = 2;
    corrupt_spacing[channel] = 40;
    corrupt_rx_left[channel] = 2;
    wait_injections(channel, 1000.0);
    #(100.0);
    if (reject_replayed_left[channel] != 0)
      fail($sformatf("channel %0d: no replayed frame to reject", channel));

    // Corrupted fillers and lost frames, each placed while the block has no
    // NAK pending, so that each must bring exactly one prompt NAK
    start = $realtime;
    while (!nak_settled[channel] && $realtime - start < 1000.0)
      cycles(4);
    if (!nak_settled[channel])
      fail($sformatf("channel %0d: the link did not settle after the replays", channel));
    naks_before = naks_seen[channel];
    filler_naks_before = filler_naks[channel];
    drop_naks_before = drop_naks[channel];
    corrupt_spacing[channel] = 30;
    corrupt_tx_kind[channel] = KIND_FILLER;
    corrupt_tx_left[channel] = 2;
    wait_injections(channel, 1000.0);
    drop_left[channel] = 3;
    start = $realtime;
    while (drop_left[channel] > 0 && $realtime - start < 1000.0)
      cycles(8);
    if (drop_left[channel] > 0)
      fail($sformatf("channel %0d: the partner could not lose every frame", channel));
    #(NAK_LIMIT_NS + 10.0);
    if (filler_naks[channel] - filler_naks_before != 2 || drop_naks[channel] - drop_naks_before != 3
        || naks_seen[channel] - naks_before != 5)
      fail($sformatf("channel %0d: %0d NAKs (%0d for fillers, %0d for gaps) after 2 corrupted fillers and 3 lost frames",
                     channel, naks_seen[channel] - naks_before, filler_naks[channel] - filler_naks_before,
                     drop_naks[channel] - drop_naks_before));
  endtask

  // CRC errors each way, NAK bursts and the replay turnaround at line rate
  task automatic test_crc_errors();
    int timed;
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_skew(channel, channel % (SKEW_LIMIT + 1));
    full_mix('1);
    bring_up('1);
    expect_up = '1;
    traffic_on('1);
    #(100.0);
    note("crc_errors: corrupted frames in both directions under full traffic on every channel");
    running = CHANNELS;
    for (int channel = 0; channel < CHANNELS; channel++)
      fork
        automatic int index = channel;
        begin
          crc_channel(index);
          running--;
        end
      join_none
    wait (running == 0);
    note("crc_errors: every error injected, draining");
    #(100.0);
    drain('1, 2000.0);
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_counters(channel, corruptions_sent[channel], naks_seen[channel], replays_seen[channel], -1);

    // Counters clear on a write of any value
    queue_write(0, REG_CRC_ERRORS, 32'h0000_1234);
    queue_write(0, REG_NAKS_SENT, 32'h0);
    queue_counters(0, 0, 0, -1, -1);
    run_checks();
    timed = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (replays_seen[channel] == 0)
        fail($sformatf("channel %0d: the block never replayed", channel));
      if (turnaround_count[channel] > 0)
        timed++;
      if (channel % 2 == 1 && bursts_answered[channel] == 0)
        fail($sformatf("channel %0d: no burst of NAKs met a quiet link", channel));
    end
    if (timed < 4)
      fail($sformatf("crc_errors: replay turnaround timed on only %0d channels", timed));
  endtask

  // Trials of a NAK against a frame offered at it, and how many replayed it.
  // The delay puts the first offer about five core cycles ahead of the last
  // one that the NAK's replay takes, so the trials cross that boundary with
  // room on both sides.
  localparam int NEWEST_TRIALS = 8;
  localparam real NEWEST_DELAY_NS = 3.5;

  int newest_replays [CHANNELS];

  // Corrupted idle frames each way with nothing outstanding, then a full
  // window replayed after one NAK
  task automatic window_channel(int channel);
    realtime start;
    longint naks_before;
    longint partner_replays_before;
    longint replays_before;
    longint delivered_before;
    logic [7:0] last;
    int low_cycles;

    // Nothing outstanding
    traffic[channel] = 0;
    start = $realtime;
    while (!channel_idle(channel) && $realtime - start < 1000.0)
      cycles(4);
    #(50.0);
    naks_before = naks_seen[channel];
    partner_replays_before = partner_replays[channel];
    last = partner_last_seq[channel];
    corrupt_tx_kind[channel] = KIND_IDLE;
    corrupt_tx_left[channel] = 1;
    #(80.0);
    if (naks_seen[channel] != naks_before + 1)
      fail($sformatf("channel %0d: %0d NAKs after one corrupted idle frame", channel, naks_seen[channel] - naks_before));
    else if (last_nak_ack[channel] != last)
      fail($sformatf("channel %0d: NAK acknowledges %0d, the partner's last frame was %0d", channel,
                     last_nak_ack[channel], last));
    if (partner_replays[channel] != partner_replays_before)
      fail($sformatf("channel %0d: partner replayed on a NAK with nothing outstanding", channel));
    replays_before = replays_seen[channel];
    corrupt_rx_kind[channel] = KIND_IDLE;
    corrupt_rx_left[channel] = 1;
    #(80.0);
    if (corrupt_rx_left[channel] != 0)
      fail($sformatf("channel %0d: no idle frame to reject", channel));
    if (replays_seen[channel] != replays_before || duplicate_frames[channel] != 0)
      fail($sformatf("channel %0d: block replayed on a NAK with nothing outstanding", channel));

    // No stall: frames offered now go straight through
    delivered_before = partner_delivered[channel];
    directed[channel].push_back({OP_WRITE, 7'h15, 85'h1_2345_6789_ABCD_EF01_2345, 32'h0});
    directed[channel].push_back({OP_WRITE_DATA, 7'h00, 85'h0_0FED_CBA9_8765_4321_0FED, 32'h0});
    start = $realtime;
    while (partner_delivered[channel] - delivered_before < 2 && $realtime - start < 100.0)
      cycles(1);
    if (partner_delivered[channel] - delivered_before < 2)
      fail($sformatf("channel %0d: frames stalled after a NAK with nothing outstanding", channel));

    // A NAK that meets a frame numbered just before the request, offered a
    // core cycle later in each trial. The newest frame of a range is still in
    // the write buffer or the bank register when its replay is read, so the
    // partner compares the replayed copy with the frame it took.
    replays_before = replays_seen[channel];
    for (int trial = 0; trial < NEWEST_TRIALS; trial++) begin
      start = $realtime;
      while (!channel_idle(channel) && $realtime - start < 200.0)
        cycles(4);
      cycles(4);
      force_nak[channel] = 1;
      #(NEWEST_DELAY_NS + skew_plan[channel] * rx_period_ps[channel] / 1000.0);
      cycles(trial);
      directed[channel].push_back({OP_WRITE, 7'h16, 85'(trial) << 40 | 85'h5EED_0000 | 85'(channel), 32'h0});
    end
    start = $realtime;
    while (!channel_idle(channel) && $realtime - start < 200.0)
      cycles(4);
    newest_replays[channel] = int'(replays_seen[channel] - replays_before);
    if (newest_replays[channel] == 0 || newest_replays[channel] == NEWEST_TRIALS)
      fail($sformatf("channel %0d: %0d of %0d trials replayed the frame offered at a NAK, expected some but not all",
                     channel, newest_replays[channel], NEWEST_TRIALS));
    else
      note($sformatf("window: channel %0d replayed the frame offered at a NAK in %0d of %0d trials", channel,
                     newest_replays[channel], NEWEST_TRIALS));
    traffic[channel] = 1;
    #(100.0);

    // 255 frames outstanding, then one NAK replays them all
    deaf[channel] = 1;
    start = $realtime;
    low_cycles = 0;
    while (low_cycles < 100 && $realtime - start < 2000.0) begin
      cycles(1);
      low_cycles = sched_tx_ready[channel] ? 0 : low_cycles + 1;
    end
    if (block_outstanding[channel] != 255)
      fail($sformatf("channel %0d: block stopped with %0d frames outstanding, expected 255", channel,
                     block_outstanding[channel]));
    delivered_before = partner_delivered[channel];
    deaf[channel] = 0;
    force_nak[channel] = 1;

    // Corrupted fillers every other line cycle during the replay. Their NAKs
    // go out ahead of replayed frames, and the replay must still keep the
    // line busy to its last frame.
    #(80.0);
    filler_storm[channel] = 40;
    start = $realtime;
    while (partner_delivered[channel] - delivered_before < 255 && $realtime - start < 1000.0)
      cycles(4);
    if (partner_delivered[channel] - delivered_before < 255)
      fail($sformatf("channel %0d: only %0d of 255 frames delivered after the NAK", channel,
                     partner_delivered[channel] - delivered_before));
    note($sformatf("window: channel %0d idle NAKs each way and a full window replayed", channel));
  endtask

  task automatic test_window();
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_skew(channel, (channel * 5) % (SKEW_LIMIT + 1));
    bring_up('1);
    expect_up = '1;

    // No acknowledge timeout while the windows fill
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_write(channel, REG_CONTROL, 32'h0000_FFFF);
    traffic_on('1);
    #(100.0);
    running = CHANNELS;
    for (int channel = 0; channel < CHANNELS; channel++)
      fork
        automatic int index = channel;
        begin
          window_channel(index);
          running--;
        end
      join_none
    wait (running == 0);
    drain('1, 2000.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (replays_seen[channel] != newest_replays[channel] + 1)
        fail($sformatf("channel %0d: %0d replays seen, expected %0d", channel, replays_seen[channel],
                       newest_replays[channel] + 1));
      if (replay_frames_max[channel] < 255)
        fail($sformatf("channel %0d: the full-window replay showed only %0d frames in a row", channel,
                       replay_frames_max[channel]));
      queue_counters(channel, corruptions_sent[channel], naks_seen[channel], newest_replays[channel] + 1, -1);
    end
    run_checks();
  endtask

  // The timer expires T core cycles after the acknowledge advance that
  // restarted it. Two advances K line cycles apart reach the timer floor or
  // ceil of K line periods over the core period apart, so K is chosen where
  // that ratio lies just above a whole number F, and T is set to F - 1.
  int pace_distance [CHANNELS];
  int pace_timeout [CHANNELS];

  function automatic void plan_timeout(int channel);
    int core_ps;
    int best;
    core_ps = core_high_ps + core_low_ps;
    best = core_ps;
    for (int lines = 250; lines <= 300; lines++) begin
      int remainder;
      remainder = (lines * rx_period_ps[channel]) % core_ps;
      if (remainder < best) begin
        best = remainder;
        pace_distance[channel] = lines;
        pace_timeout[channel] = (lines * rx_period_ps[channel]) / core_ps - 1;
      end
    end
    if (best > core_ps / 5)
      fail($sformatf("channel %0d: no acknowledge distance lies close above a whole number of core cycles", channel));
    note($sformatf("channel %0d: timeout %0d cycles, acknowledge distances %0d and %0d line cycles (%0d ps beyond a whole number of core cycles)",
                   channel, pace_timeout[channel], pace_distance[channel] - 2, pace_distance[channel], best));
  endfunction

  // Acknowledges held while read data returns, then dropped until the
  // block's timeout replays. New frames stop soon after the drop, so that
  // fewer than 128 frames are replayed and the partner takes them all as
  // duplicates. Paced acknowledges then time the timeout to the cycle.
  task automatic timeout_channel(int channel);
    longint replays_before;
    realtime start;
    #(25.0 * channel);
    replays_before = replays_seen[channel];
    ack_freeze[channel] = 1;
    #(150.0);
    ack_freeze[channel] = 0;
    if (replays_seen[channel] != replays_before)
      fail($sformatf("channel %0d: replay during a 150 ns acknowledge hold", channel));
    #(100.0);
    wait (timeout_set);
    for (int round = 0; round < 2; round++) begin
      realtime start;
      ack_freeze[channel] = 1;
      #(20.0);
      traffic[channel] = 0;
      start = $realtime;
      while (ack_freeze[channel] && $realtime - start < 1500.0)
        cycles(4);
      if (ack_freeze[channel]) begin
        fail($sformatf("channel %0d: no replay after the acknowledges stopped", channel));
        ack_freeze[channel] = 0;
      end
      #(50.0);
      traffic[channel] = 1;
      #(50.0);
    end
    note($sformatf("timeout: channel %0d held and dropped acknowledges", channel));

    // Acknowledge advances K - 2 and then K line cycles apart. The first
    // distance is at least one core cycle short of the timeout and the second
    // at least one beyond it, so exactly one timeout fires, in the second.
    gap_percent[channel] = 90;
    #(100.0);
    replays_before = replays_seen[channel];
    pace_first[channel] = pace_distance[channel] - 2;
    pace_second[channel] = pace_distance[channel];
    pace_request[channel] = 1;
    start = $realtime;
    while (!pace_done[channel] && $realtime - start < 1500.0)
      cycles(4);
    if (!pace_done[channel])
      fail($sformatf("channel %0d: paced acknowledges did not finish", channel));
    #(50.0);
    gap_percent[channel] = 0;
    if (replays_seen[channel] - replays_before != 1)
      fail($sformatf("channel %0d: %0d replays with acknowledges %0d and %0d line cycles apart and a timeout of %0d cycles, expected one",
                     channel, replays_seen[channel] - replays_before, pace_first[channel], pace_second[channel],
                     pace_timeout[channel]));
    else if (replay_time[channel] < (pace_time[channel][1] + pace_time[channel][2]) / 2.0
             || replay_time[channel] > pace_time[channel][2] + TURNAROUND_LIMIT_NS)
      fail($sformatf("channel %0d: timeout replay on the line at %0.1f ns, not late in the second distance (%0.1f to %0.1f ns)",
                     channel, replay_time[channel], pace_time[channel][1], pace_time[channel][2]));
    else
      note($sformatf("timeout: channel %0d timed out only on the longer acknowledge distance", channel));
  endtask

  task automatic test_timeout();
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_skew(channel, (channel * 2) % (SKEW_LIMIT + 1));
    full_mix('1);
    bring_up('1);
    expect_up = '1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      plan_timeout(channel);
      queue_write(channel, REG_CONTROL, pace_timeout[channel]);
    end
    queue_check(7, REG_CONTROL, pace_timeout[7], '1, "CONTROL after a write");
    traffic_on('1);
    note("timeout: acknowledge timeouts near 300 cycles, acknowledges held, dropped and paced on every channel");
    running = CHANNELS;
    for (int channel = 0; channel < CHANNELS; channel++)
      fork
        automatic int index = channel;
        begin
          timeout_channel(index);
          running--;
        end
      join_none

    // The last partition's write is in place once its read returns
    run_checks();
    timeout_set = 1;
    wait (running == 0);
    drain('1, 2000.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (replays_seen[channel] != 3)
        fail($sformatf("channel %0d: %0d replays seen, expected 3", channel, replays_seen[channel]));
      queue_counters(channel, -1, -1, 3, 3);
    end

    // The timer stands still with nothing outstanding: TIMEOUTS is read
    // again more than the timeout after the drain. No filler counts as an error.
    queue_counters(0, 0, 0, -1, 3);
    queue_counters(7, 0, 0, -1, 3);
    run_checks();
  endtask

  // Retrain of channel 0 with a marked read data word. Lane 4 trails lane 0
  // by 13 words, beyond the limit of 9 at EB_DEPTH 17.
  localparam int MARK_LANE = 4;
  localparam logic [15:0] MARK_WORD = 16'hBC72;
  localparam real MARK_HOLD_NS = 400.0;
  localparam real MARK_READ_NS = 150.0;
  localparam int MARK_FILLERS_EXTRA = 1;

  // Lane reset of channel 0 with lane 4 beyond the skew limit, while the
  // partner sends read data. Its last read data word on lane 4 before
  // training carries the training mark, which must not end the search early.
  task automatic skew_mark_case();
    int skews [LANES] = '{0, 3, 5, 1, 13, 2, 4, 6};
    int latest;
    real pulse_ns;
    realtime start;
    bit read_done;
    read_done = 0;
    latest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (skews[lane] > latest)
        latest = skews[lane];
    note($sformatf("skew: channel 0 rx_rst_n pulse with lane %0d %0d words late and read data on the lanes, its last word before training %04h",
                   MARK_LANE, latest, MARK_WORD));
    if (latest <= SKEW_LIMIT)
      fail($sformatf("skew: the marked case needs a skew above %0d words", SKEW_LIMIT));

    // Change the skew while the lanes are in reset. The partner sends a few
    // fillers between its last read data frame and its first training word,
    // so that a search taking the marked word for training would hold the
    // other lanes that many words early and measure a skew within the limit.
    expect_up[0] = 0;
    reset_window[0] = 1;
    mark_word[0] = MARK_WORD;
    mark_lane[0] = MARK_LANE;
    training_delay[0] = latest - SKEW_LIMIT + MARK_FILLERS_EXTRA;
    off_edge();
    rx_rst_n[0] = 0;
    for (int lane = 0; lane < LANES; lane++)
      skew[0][lane] = skews[lane];
    skew_plan[0] = latest;
    pulse_ns = rand_range(1800, 3800) / 1000.0;
    #(pulse_ns);
    rx_rst_n[0] = 1;
    start = $realtime;
    note($sformatf("skew: rx_rst_n_0 released after %0.2f ns", pulse_ns));
    while (sched_link_up[0] && $realtime - start < 20.0)
      cycles(1);
    if (sched_link_up[0])
      fail("channel 0: sched_link_up still high 20 ns after the rx_rst_n_0 pulse");

    // Hold the link in training while the registers are read. The reads go
    // out once the search has had time to measure lane 4's training.
    fork
      begin
        while ($realtime - start < MARK_HOLD_NS || !read_done) begin
          cycles(1);
          if (sched_link_up[0]) begin
            fail($sformatf("channel 0: sched_link_up rose %0.1f ns after rx_rst_n_0 with a skew of %0d words", $realtime - start,
                           latest));
            break;
          end
        end
      end
      begin
        while (!mark_done[0] && $realtime - start < 100.0)
          cycles(4);
        if (!mark_done[0])
          fail("channel 0: the partner did not leave the up state within 100 ns of rx_rst_n_0");
        else
          note($sformatf("skew: partner trains, its last frame (opcode %0h) carries %04h on lane %0d, then %0d fillers",
                         mark_opcode[0], MARK_WORD, MARK_LANE, training_delay[0]));
        if ($realtime - start < MARK_READ_NS)
          #(MARK_READ_NS - ($realtime - start));
        queue_check(0, REG_STATUS, 32'h0000_0008, 32'h0000_000B, "STATUS with lane 4 beyond the skew limit");
        queue_check(0, REG_SKEW, latest, 32'h0000_001F, "SKEW with lane 4 beyond the skew limit");
        run_checks();
        read_done = 1;
      end
    join
    if (partner_state[0] == STATE_UP)
      fail("channel 0: the partner went up with a skew beyond the limit");
    else
      note($sformatf("skew: channel 0 stayed in training for %0.1f ns", $realtime - start));

    // Bring lane 4 back within the limit
    training_delay[0] = 0;
    skew[0][MARK_LANE] = skews[7];
    skew_plan[0] = skews[7];
    wait_links(8'b0000_0001, 1500.0, "lane 4 came back within the limit");
    expect_up[0] = 1;
  endtask

  // Skew one beyond the limit keeps the link down; at the limit it runs at full rate
  task automatic test_skew();
    real lowest;
    real share;

    // Put channel 0's lanes on one phase
    for (int lane = 0; lane < LANES; lane++)
      lane_phase_ps[lane] = 0;
    plan_skew(0, SKEW_LIMIT + 1);
    for (int channel = 1; channel < CHANNELS; channel++)
      plan_skew(channel, SKEW_LIMIT);
    full_mix('1);
    bring_up(8'b1111_1110);
    expect_up = 8'b1111_1110;
    traffic_on(8'b1111_1110);
    note($sformatf("skew: channel 0 lanes skewed by %0d words, the rest by %0d", SKEW_LIMIT + 1, SKEW_LIMIT));
    queue_check(0, REG_STATUS, 32'h0000_0008, 32'h0000_000F, "STATUS with skew beyond the limit");
    queue_check(0, REG_SKEW, SKEW_LIMIT + 1, 32'h0000_001F, "SKEW beyond the limit");
    queue_check(3, REG_STATUS, STATUS_UP, '1, "STATUS at the skew limit");
    queue_check(3, REG_SKEW, SKEW_LIMIT, 32'h0000_001F, "SKEW at the skew limit");
    fork
      begin
        #(150.0);
        measure(600.0, lowest, share);
        if (share < 0.99)
          fail($sformatf("skew: a channel at %0d words of skew ran at %0.1f%% of its line rate", SKEW_LIMIT, 100.0 * share));
      end
      run_checks();
    join
    if (sched_link_up[0] || partner_state[0] == STATE_UP)
      fail("channel 0: link came up with skew beyond the limit");

    note("skew: channel 0 skew brought back to the limit");
    plan_skew(0, SKEW_LIMIT);
    wait_links(8'b0000_0001, 1500.0, "the skew fell to the limit");
    expect_up = '1;
    traffic_on(8'b0000_0001);
    queue_check(0, REG_STATUS, 32'h0000_000E, '1, "STATUS after the link came up");
    queue_check(0, REG_SKEW, SKEW_LIMIT, 32'h0000_001F, "SKEW after the link came up");
    queue_write(0, REG_STATUS, 32'h0);
    queue_check(0, REG_STATUS, STATUS_UP, '1, "STATUS after a write");
    run_checks();
    skew_mark_case();
    drain('1, 2000.0);
  endtask

  // Tag reuse, duplicated and unexpected responses, back-pressure, on every
  // channel. Random traffic keeps off tag 31, which the error log checks use.
  task automatic test_tags();
    int limits [CHANNELS] = '{2, 1, 31, 4, 1, 31, 2, 8};
    int ready [CHANNELS] = '{100, 70, 30, 100, 50, 100, 80, 40};
    int latency [CHANNELS] = '{12, 200, 50, 0, 100, 12, 300, 30};
    int gaps [CHANNELS] = '{0, 0, 20, 0, 0, 40, 0, 0};
    logic [84:0] address [CHANNELS];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      plan_skew(channel, (channel * 3) % (SKEW_LIMIT + 1));
      tag_limit[channel] = limits[channel];
      read_percent[channel] = limits[channel] < 4 ? 90 : 60;
      burst_max[channel] = 2;
      latency_max_ns[channel] = latency[channel];
      gap_percent[channel] = gaps[channel];
      interleave_reads[channel] = channel % 2 == 0;
      shuffle_beats[channel] = channel % 3 != 0;
      address[channel] = {47'h0, 6'(channel + 40), 32'hC0DE_0000 + 32'(channel * 4099)};
    end
    bring_up('1);
    expect_up = '1;
    traffic_on('1);
    note("tags: tag reuse, duplicated responses and back-pressure on every channel");

    // Keep the partners replaying on their own
    replaying = 1;
    fork
      for (int round = 0; replaying; round++) begin
        #(100.0);
        for (int channel = 0; channel < CHANNELS; channel++)
          if ((round + channel) % 3 == 0)
            duplicate_replays[channel] = 1;
      end
    join_none

    // A duplicated last beat, held in the response buffer by back-pressure
    #(100.0);
    note("tags: read on tag 31 whose last beat the partner sends twice, on every channel");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic[channel] = 0;
      ready_percent[channel] = 0;
      duplicate_beat_tag[channel] = 5'd31;
      duplicate_beat_request[channel] = 1;
      directed[channel].push_back({OP_READ, 5'd31, 2'd0, address[channel], 32'h0});
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      wait (duplicate_beat_done[channel]);
    #(100.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      queue_check(channel, REG_ERRLOG_TAG, 32'h8000_0000 | (3 << 5) | 31, '1, "ERRLOG_TAG after a duplicated beat");
      queue_check(channel, REG_ERRLOG_ADDRESS, address[channel][31:0], '1, "ERRLOG_ADDRESS after a duplicated beat");
    end
    queue_check(2, REG_ERRLOG_ADDRESS_HIGH, 32'(address[2][37:32]), '1, "ERRLOG_ADDRESS_HIGH after a duplicated beat");
    queue_check(7, REG_ERRLOG_ADDRESS_HIGH, 32'(address[7][37:32]), '1, "ERRLOG_ADDRESS_HIGH after a duplicated beat");
    run_checks();
    for (int channel = 0; channel < CHANNELS; channel++)
      ready_percent[channel] = ready[channel];
    traffic_on('1);

    // A response to tag 31 once it is free again
    for (int channel = 0; channel < CHANNELS; channel++) begin
      realtime start;
      start = $realtime;
      while (models[channel].tag_outstanding[31] && $realtime - start < 1000.0)
        cycles(4);
      if (models[channel].tag_outstanding[31])
        fail($sformatf("channel %0d: tag 31 not freed", channel));
      stray_tag[channel] = 5'd31;
      stray_beat[channel] = 2'd1;
      stray_request[channel] = 1;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      wait (stray_done[channel]);
    #(100.0);
    note("tags: response to a free tag on every channel");
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_check(channel, REG_ERRLOG_TAG, 32'h8000_0000 | (1 << 5) | 31, '1, "ERRLOG_TAG after a stray response");
    for (int channel = 0; channel < CHANNELS; channel += 2) begin
      queue_write(channel, REG_ERRLOG_TAG, 32'hFFFF_FFFF);
      queue_check(channel, REG_ERRLOG_TAG, 32'h0, 32'h8000_0000, "ERRLOG_TAG valid after a write");
    end
    run_checks();
    replaying = 0;
    drain('1, 3000.0);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (partner_replays[channel] == 0)
        fail($sformatf("channel %0d: the partner never replayed on its own", channel));
  endtask

  // Ring access to every partition and a ring reset
  task automatic test_ring();
    logic [31:0] value;
    bit lost;
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_skew(channel, (channel * 7) % (SKEW_LIMIT + 1));
    bring_up('1);
    expect_up = '1;
    traffic_on('1);

    note("ring: back-to-back reads and writes on all eight partitions");
    queue_check(0, REG_CONTROL, 32'h0000_0400, '1, "CONTROL after reset");
    queue_check(7, REG_CONTROL, 32'h0000_0400, '1, "CONTROL after reset");
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_write(channel, REG_CONTROL, 32'h0000_0500 + channel);
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_check(channel, REG_CONTROL, 32'h0000_0500 + channel, '1, "CONTROL after a write");

    // Unused and read-only addresses, and a packet already served
    queue_check(3, 8'h0A, 32'h0, '1, "unused address 0x0a");
    queue_check(5, 8'hFF, 32'h0, '1, "unused address 0xff");
    queue_write(2, REG_SKEW, 32'h0000_001F);
    queue_skew_check(2, skew_plan[2]);
    queue_write(4, REG_ERRLOG_ADDRESS, 32'hFFFF_FFFF);
    queue_check(4, REG_ERRLOG_ADDRESS, 32'h0, '1, "ERRLOG_ADDRESS after a write");
    void'(u_ring.post(1, 4, REG_CONTROL, 32'h0000_1234, 1));
    queue_check(4, REG_CONTROL, 32'h0000_0504, '1, "CONTROL after a packet with done set passed");
    run_checks();

    note("ring: ring reset in the middle of a packet, then a read in the first ring_clk cycle after it");
    begin
      longint id;
      id = u_ring.post(0, 6, REG_CONTROL, 32'h0);
      @(negedge ring_clk);
      @(negedge ring_clk);
      @(negedge ring_clk);
      #(1.1);
      ring_rst_n = 0;
      #(23.0);
      id = u_ring.post(0, 6, REG_CONTROL, 32'h0);
      #(1.9);
      ring_rst_n = 1;
      u_ring.wait_for(id, value, lost);
      if (lost || value != 32'h0000_0506)
        fail($sformatf("channel 6: ring read in the first ring_clk cycle after the ring reset gave %08h", value));
      else
        note("ring: read in the first ring_clk cycle after the ring reset served");
    end

    // Registers keep their values and the links stay up through a ring reset
    for (int channel = 1; channel < CHANNELS; channel += 2)
      queue_check(channel, REG_CONTROL, 32'h0000_0500 + channel, '1, "CONTROL after the ring reset");
    run_checks();
    drain('1, 2000.0);
  endtask

  // Run capture cycles as a tester does, then leave scan mode through a full reset
  task automatic scan_capture();
    longint flags_before [CHANNELS];
    note("core_reset: scan mode entered from the functional mode");

    // Stop both clocks low before scan_mode moves, since the top's clock mux
    // and the partition gates must not see it change under a running clock.
    // Their generators run free, so a force holds them.
    expect_up = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reset_window[channel] = 1;
      garbage_window[channel] = 1;
    end
    @(negedge core_clk);
    force core_clk = 0;
    @(negedge scan_clk);
    force scan_clk = 0;
    #(2.0);
    scan_mode = 1;
    #(2.0);

    // Pulse scan_clk with scan_en held low, so that every flop captures its
    // functional input at RTL and gate level alike. A shift would drive
    // chain data out of every partition pin register into the top, which
    // takes it as traffic on the same clock.
    release scan_clk;
    note("core_reset: capture cycles with core_clk stopped and scan_clk at 10 ns");
    #(150.0);

    // Leave scan mode with every reset asserted, as at power-up, since the
    // capture cycles sample the lane and ring inputs against clocks that run
    // on, and leave the flops and the ring stream in any state. scan_mode
    // falls just after a falling ring_clk edge, so the partition's ring_clk
    // mux switches with ring_clk low.
    @(negedge scan_clk);
    force scan_clk = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      flags_before[channel] = block_reset_flags[channel];
    @(negedge ring_clk);
    ring_rst_n = 0;
    core_rst_n = 0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    scan_mode = 0;
    #(2.0);
    release core_clk;
    release scan_clk;
    note("core_reset: functional mode again, every reset asserted");
    bring_up('1);
    expect_up = '1;

    // Check the restart from scan mode. The ring reads that follow in the
    // run serve as its register check after the return.
    for (int channel = 0; channel < CHANNELS; channel++)
      if (block_reset_flags[channel] == flags_before[channel])
        fail($sformatf("channel %0d: no reset flag from the block after scan mode", channel));
  endtask

  // Length of the core reset that ring packets meet
  localparam int RING_RESET_MIN_NS = 650;
  localparam int RING_RESET_MAX_NS = 750;

  // Ring packets sent while core_rst_n is low must come back unserved, and a
  // write in the first ring_clk cycle after the release is either served
  // with its effect or unserved without one
  task automatic core_reset_ring();
    longint flags_before [CHANNELS];
    longint ids [4];
    int channels [4] = '{6, 4, 7, 0};
    string names [4] = '{"CONTROL write", "CONTROL read", "STATUS read", "CONTROL write"};
    logic [31:0] timeout_value;
    logic [31:0] first_value;
    logic [31:0] value;
    longint first_id;
    longint next_id;
    longint read_id;
    bit first_served;
    bit lost;
    realtime fell;
    int hold_ns;

    note("core_reset: ring packets while core_rst_n is low");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      flags_before[channel] = block_reset_flags[channel];
      reset_window[channel] = 1;
      garbage_window[channel] = 1;
    end
    expect_up = '0;
    hold_ns = rand_range(RING_RESET_MIN_NS, RING_RESET_MAX_NS);
    off_edge();
    core_rst_n = 0;
    fell = $realtime;

    // Send writes and reads back to back. The reads carry data, which an
    // unserved packet keeps.
    #(10.0);
    timeout_value = 32'h0000_0600 + 32'(rand_range(0, 255));
    ids[0] = u_ring.post(1, 6, REG_CONTROL, timeout_value);
    ids[1] = u_ring.post(0, 4, REG_CONTROL, 32'h5EED_0004);
    ids[2] = u_ring.post(0, 7, REG_STATUS, 32'h5EED_0007);
    ids[3] = u_ring.post(1, 0, REG_CONTROL, timeout_value ^ 32'h0000_0011);
    for (int index = 0; index < 4; index++) begin
      u_ring.wait_for(ids[index], value, lost);
      if (lost)
        fail($sformatf("channel %0d: ring %s sent in a core reset was lost", channels[index], names[index]));
      else if (u_ring.served(ids[index]))
        fail($sformatf("channel %0d: ring %s sent in a core reset came back with done set (data %08h)", channels[index],
                       names[index], value));
      else
        note($sformatf("core_reset: channel %0d %s came back unserved, data %08h", channels[index], names[index], value));
    end
    if ($realtime - fell > hold_ns - 15)
      fail($sformatf("core_reset: the ring packets took until %0.1f ns into a core reset of %0d ns", $realtime - fell, hold_ns));

    // Release core_rst_n just after the ring_clk falling edge at which the
    // agent drives a write's first byte, so that the byte is taken at the
    // first ring_clk rising edge after the release
    while ($realtime - fell < hold_ns - 10)
      @(negedge ring_clk);
    #(1.0);
    first_value = 32'h0000_0600 + 32'(rand_range(0, 255));
    first_id = u_ring.post(1, 0, REG_CONTROL, first_value);
    next_id = u_ring.post(1, 1, REG_CONTROL, first_value ^ 32'h0000_0001);
    @(negedge ring_clk);
    #(0.2 * rand_range(1, 9));
    core_rst_n = 1;
    if (u_ring.current.id != first_id || u_ring.current_byte != 1)
      fail("core_reset: the write's first byte was not on the ring as core_rst_n rose");
    note($sformatf("core_reset: core_rst_n released after %0.1f ns, with a write of CONTROL of channel 0 entering the ring",
                   $realtime - fell));

    // Read the registers once the links are up again: no register changed in
    // the reset, and the first write took effect only if it was served. The
    // ring keeps packet order at each node, so the read of channel 0 follows
    // the first write there.
    wait_links('1, 1500.0, "the core reset with ring packets");
    expect_up = '1;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (block_reset_flags[channel] == flags_before[channel])
        fail($sformatf("channel %0d: no reset flag from the block after a core reset", channel));
    read_id = u_ring.post(0, 0, REG_CONTROL, 32'h0);
    queue_check(6, REG_CONTROL, 32'h0000_0400, '1, "CONTROL after a write sent in a core reset");
    queue_check(1, REG_CONTROL, first_value ^ 32'h0000_0001, '1, "CONTROL after a write six ring_clk cycles after a core reset");
    queue_check(4, REG_CONTROL, 32'h0000_0400, '1, "CONTROL after a core reset");
    queue_check(7, REG_STATUS, STATUS_UP, 32'h0000_000F, "STATUS after a core reset");
    u_ring.wait_for(first_id, value, lost);
    first_served = !lost && u_ring.served(first_id);
    note($sformatf("core_reset: the write in the first ring_clk cycle after the release came back %s",
                   first_served ? "served" : "unserved"));

    // The write right behind it reaches its node well after the release
    u_ring.wait_for(next_id, value, lost);
    if (lost || !u_ring.served(next_id))
      fail("channel 1: ring write six ring_clk cycles after a core reset was not served");
    u_ring.wait_for(read_id, value, lost);
    if (lost || !u_ring.served(read_id))
      fail("channel 0: ring read of CONTROL after a core reset was not served");
    else if (first_served && value != first_value)
      fail($sformatf("channel 0: CONTROL reads %08h after a write served in the first ring_clk cycle after a core reset, expected %08h",
                     value, first_value));
    else if (!first_served && value != 32'h0000_0400)
      fail($sformatf("channel 0: CONTROL reads %08h after a write left unserved in the first ring_clk cycle after a core reset, expected 00000400",
                     value));
    run_checks();
  endtask

  // Scan capture and its return, a module reset on every channel, then a core
  // reset in mid-traffic
  task automatic test_core_reset();
    longint flags_before [CHANNELS];
    longint last_writes [CHANNELS];
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_skew(channel, (channel * 3 + 1) % (SKEW_LIMIT + 1));
    bring_up('1);
    expect_up = '1;
    scan_capture();
    traffic_on('1);
    #(100.0);

    note("core_reset: every module restarts with the reset flag");
    drain('1, 2000.0);
    expect_up = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reset_window[channel] = 1;
      module_reset_request[channel] = 1;
    end
    #(50.0);
    wait_links('1, 1500.0, "the module resets");
    expect_up = '1;
    traffic_on('1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      queue_check(channel, REG_STATUS, 32'h0000_1006, 32'h0000_100F, "STATUS after a module reset");
      queue_write(channel, REG_CONTROL, 32'h0000_0320 + channel);
      queue_check(channel, REG_CONTROL, 32'h0000_0320 + channel, '1, "CONTROL before the core reset");
    end

    // End on a write, the fourth request to each partition since the ring
    // reset, so that every handshake toggle is back at rest. A core side that
    // took the old request for a new one after the reset would write CONTROL
    // again.
    for (int channel = 0; channel < CHANNELS; channel++)
      last_writes[channel] = u_ring.post(1, channel, REG_CONTROL, 32'h0000_0320 + channel);
    run_checks();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [31:0] value;
      bit lost;
      u_ring.wait_for(last_writes[channel], value, lost);
      if (lost)
        fail($sformatf("channel %0d: ring write of CONTROL was lost", channel));
    end

    note("core_reset: core_rst_n asserted in mid-traffic, with replays under way");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      corrupt_rx_kind[channel] = KIND_SEQUENCED;
      corrupt_spacing[channel] = 8;
      corrupt_rx_left[channel] = 2;
    end
    #(30.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      corrupt_rx_left[channel] = 0;
      flags_before[channel] = block_reset_flags[channel];
      reset_window[channel] = 1;
      garbage_window[channel] = 1;
    end
    expect_up = '0;
    off_edge();
    core_rst_n = 0;
    #(20.0);
    for (int channel = 0; channel < CHANNELS; channel++)
      directed[channel].push_back({OP_WRITE, 7'h01, 85'(channel), 32'h0});
    off_edge();
    core_rst_n = 1;
    first_edge_attempt('1, "core_rst_n");
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_check(channel, REG_CONTROL, 32'h0000_0400, '1, "CONTROL read right after a core reset");
    queue_check(6, REG_STATUS, 32'h0, 32'h0000_1000, "STATUS module reset bit after a core reset");
    wait_links('1, 1500.0, "the core reset");
    expect_up = '1;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (block_reset_flags[channel] == flags_before[channel])
        fail($sformatf("channel %0d: no reset flag from the block after a core reset", channel));
    run_checks();
    drain('1, 2000.0);
    core_reset_ring();
    drain('1, 2000.0);
  endtask

  // Reset of one channel's lanes or transmit domain in mid-traffic
  task automatic channel_reset(bit lanes, int channel);
    longint flags_before;
    string what;
    int waited;
    what = lanes ? $sformatf("rx_rst_n_%0d", channel) : $sformatf("tx_rst_n_%0d", channel);
    #(60.0 * channel);
    flags_before = block_reset_flags[channel];
    reset_window[channel] = 1;
    garbage_window[channel] = !lanes;
    expect_up[channel] = 0;
    off_edge();
    if (lanes)
      rx_rst_n[channel] = 0;
    else
      tx_rst_n[channel] = 0;
    waited = 0;
    while (sched_link_up[channel] && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (sched_link_up[channel])
      fail($sformatf("channel %0d: sched_link_up still high 20 core cycles after %s fell", channel, what));
    drop_cycles[channel] = waited;
    repeat (25) begin
      cycles(1);
      if (sched_link_up[channel])
        fail($sformatf("channel %0d: sched_link_up high while %s is low", channel, what));
    end
    off_edge();
    if (lanes)
      rx_rst_n[channel] = 1;
    else
      tx_rst_n[channel] = 1;
    first_edge_attempt(8'(1 << channel), what);
    wait_links(8'(1 << channel), 1500.0, what);
    expect_up[channel] = 1;
    if (block_reset_flags[channel] != flags_before)
      fail($sformatf("channel %0d: the block restarted with the reset flag after %s", channel, what));
  endtask

  // Each channel's lanes or transmit domain reset in turn, in mid-traffic,
  // while the other channels must stay up
  task automatic test_channel_reset(bit lanes);
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_skew(channel, (channel * 7 + 6) % (SKEW_LIMIT + 1));
    bring_up('1);
    expect_up = '1;
    traffic_on('1);
    #(200.0);
    note($sformatf("%s of every channel in turn in mid-traffic", lanes ? "rx_rst_n" : "tx_rst_n"));
    running = CHANNELS;
    for (int channel = 0; channel < CHANNELS; channel++)
      fork
        automatic int index = channel;
        begin
          channel_reset(lanes, index);
          running--;
        end
      join_none
    wait (running == 0);

    // Every channel is the same partition behind the same column, so each
    // drops its link the same number of core cycles after its reset
    for (int channel = 1; channel < CHANNELS; channel++)
      if (drop_cycles[channel] != drop_cycles[0])
        fail($sformatf("channel %0d: sched_link_up fell %0d core cycles after its reset, channel 0 took %0d", channel,
                       drop_cycles[channel], drop_cycles[0]));
    note($sformatf("sched_link_up fell %0d core cycles after %s on channel 0", drop_cycles[0],
                   lanes ? "rx_rst_n" : "tx_rst_n"));

    for (int channel = 0; channel < CHANNELS; channel++) begin
      queue_check(channel, REG_STATUS, STATUS_UP, '1, "STATUS after its reset");
      queue_skew_check(channel, skew_plan[channel]);
    end
    run_checks();
    drain('1, 2000.0);
  endtask

  // Retrain request through CONTROL in mid-traffic, on every channel. The
  // writes follow each other on the ring, so each channel retrains at its own
  // moment in its traffic.
  task automatic test_retrain();
    longint flags_before [CHANNELS];
    logic [7:0] dropped;
    realtime start;
    // The latest lane trails every other by half the skew or more, so that
    // training reaches it last by several words
    for (int channel = 0; channel < CHANNELS; channel++) begin
      plan_skew(channel, (channel * 5 + 4) % (SKEW_LIMIT + 1));
      for (int lane = 0; lane < LANES; lane++)
        if (lane != widest_lane(channel) && skew[channel][lane] > skew_plan[channel] / 2)
          skew[channel][lane] = skew_plan[channel] / 2;
    end
    bring_up('1);
    expect_up = '1;
    traffic_on('1);
    #(100.0);
    // The partners start training only after the block has emptied its lane
    // buffers, so that the search is under way before training arrives
    note("retrain: request on every channel in mid-traffic, the partners starting training 100 line cycles late");
    for (int channel = 0; channel < CHANNELS; channel++)
      training_delay[channel] = 100;

    // The partners lose the block's first restart frames, so they keep
    // sending restart requests, and the block must wait for their confirm
    for (int channel = 0; channel < CHANNELS; channel++)
      restart_lost[channel] = 64;
    expect_up = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      flags_before[channel] = block_reset_flags[channel];
      queue_write(channel, REG_CONTROL, 32'h0001_0400);
    end
    dropped = '0;
    start = $realtime;
    while (dropped != '1 && $realtime - start < 800.0) begin
      cycles(1);
      dropped = dropped | ~sched_link_up;
    end
    if (dropped != '1)
      fail($sformatf("links %08b stayed up after a retrain request", ~dropped));
    wait_links('1, 1500.0, "the retrain requests");
    expect_up = '1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (block_reset_flags[channel] != flags_before[channel])
        fail($sformatf("channel %0d: the block restarted with the reset flag after a retrain request", channel));
      if (restart_lost[channel] != 0)
        fail($sformatf("channel %0d: the link came up with %0d restart frames still to lose", channel, restart_lost[channel]));
      queue_check(channel, REG_CONTROL, 32'h0000_0400, '1, "CONTROL after the retrain");
      queue_check(channel, REG_STATUS, STATUS_UP, '1, "STATUS after the retrain");
      queue_skew_check(channel, skew_plan[channel]);
    end
    run_checks();
    drain('1, 2000.0);
  endtask

  // Bounds far below the 4096-cycle restart timeout (3641 ns). In the restart
  // state the block goes up on the first good frame after its confirm has
  // gone out, and starts training on the first training word without the
  // lock flag. Either takes about as long as a NAK's replay, and 100 ns
  // leaves room for fillers and skew. Training again takes a deskew search
  // and a restart exchange, which the retrain run sees done in under 250 ns.
  localparam real FOLLOW_LIMIT_NS = 100.0;
  localparam real RETRAIN_LIMIT_NS = 1000.0;

  // Restart frames the partner loses while it holds the block in the restart state
  localparam int RESTART_HOLD = 100000;

  // The block has sent its confirm and the partner went up, but the
  // partner's only confirm is corrupted on the line
  task automatic confirm_lost_channel(int channel);
    realtime start;
    realtime took;
    start = $realtime;
    while (!confirm_corrupted[channel] && $realtime - start < 2000.0)
      cycles(4);
    if (!confirm_corrupted[channel]) begin
      fail($sformatf("channel %0d: no corrupted restart confirm from the partner within 2000 ns", channel));
      return;
    end

    // Wait for the block to come up on the partner's frames
    while (!sched_link_up[channel] && $realtime - partner_up_time[channel] <= FOLLOW_LIMIT_NS)
      cycles(1);
    took = $realtime - partner_up_time[channel];
    if (!sched_link_up[channel]) begin
      fail($sformatf("channel %0d: sched_link_up still low %0.1f ns after the partner went up behind a corrupted restart confirm",
                     channel, took));
      return;
    end
    if (partner_state[channel] != STATE_UP)
      fail($sformatf("channel %0d: the partner left the up state before the block came up", channel));
    expect_up[channel] = 1;
    note($sformatf("restart_confirm_lost: channel %0d up %0.1f ns after the partner", channel, took));
  endtask

  // The block is held in the restart state, and the partner goes back to
  // training
  task automatic retrain_channel(int channel);
    realtime start;
    logic [31:0] value;
    bit lost;
    longint id;

    // Hold the block in the restart state: the partner loses every restart
    // frame, so it never sends a confirm
    start = $realtime;
    while (!(partner_state[channel] == STATE_RESTART && restart_lost[channel] <= RESTART_HOLD - 16)
           && $realtime - start < 2000.0)
      cycles(4);
    if (partner_state[channel] != STATE_RESTART || restart_lost[channel] > RESTART_HOLD - 16) begin
      fail($sformatf("channel %0d: the partner did not hold the block in the restart state within 2000 ns (partner state %0d)",
                     channel, partner_state[channel]));
      return;
    end
    id = u_ring.post(0, channel, REG_STATUS, 32'h0);
    u_ring.wait_for(id, value, lost);
    if (lost || (value & 32'h0000_100F) != 32'h0000_0005)
      fail($sformatf("channel %0d: STATUS reads %08h with the block held in the restart state, expected 00000005 under mask 0000100f",
                     channel, value));

    // The partner trains again, then takes the block's restart frames again
    train_again[channel] = 1;
    start = $realtime;
    while (train_again[channel] && $realtime - start < 100.0)
      cycles(1);
    restart_lost[channel] = 0;
    start = train_again_time[channel];
    while (training_heard[channel] == 0.0 && $realtime - start <= FOLLOW_LIMIT_NS)
      cycles(1);
    if (training_heard[channel] == 0.0 || training_heard[channel] - start > FOLLOW_LIMIT_NS) begin
      fail($sformatf("channel %0d: no training word from the block within %0.1f ns of the partner training again from the restart state",
                     channel, FOLLOW_LIMIT_NS));
      return;
    end
    note($sformatf("restart_retrain: channel %0d block training %0.1f ns after the partner", channel,
                   training_heard[channel] - start));

    // Train and restart again
    while ((!sched_link_up[channel] || partner_state[channel] != STATE_UP) && $realtime - start <= RETRAIN_LIMIT_NS)
      cycles(4);
    if (!sched_link_up[channel] || partner_state[channel] != STATE_UP) begin
      fail($sformatf("channel %0d: link not up within %0.1f ns of the partner training again (sched_link_up %0b, partner state %0d)",
                     channel, RETRAIN_LIMIT_NS, sched_link_up[channel], partner_state[channel]));
      return;
    end
    expect_up[channel] = 1;
    note($sformatf("restart_retrain: channel %0d up %0.1f ns after the partner trained again", channel,
                   $realtime - start));
  endtask

  // Retrain request on every channel in mid-traffic, then a lost restart
  // confirm on the channels set in confirm_lost, and a partner that trains
  // again from the restart state on the others
  task automatic test_restart(logic [7:0] confirm_lost);
    longint flags_before [CHANNELS];
    longint trainings_before [CHANNELS];
    for (int channel = 0; channel < CHANNELS; channel++)
      plan_skew(channel, (channel * 3 + 2) % (SKEW_LIMIT + 1));
    bring_up('1);
    expect_up = '1;
    traffic_on('1);
    #(100.0);

    // Set up each partner's line faults, then request the retrains
    note($sformatf("restart: retrain request on every channel in mid-traffic, corrupted confirm on %08b, partner training again on %08b",
                   confirm_lost, ~confirm_lost));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      flags_before[channel] = block_reset_flags[channel];
      trainings_before[channel] = partner_trainings[channel];
      if (confirm_lost[channel]) begin
        requests_lost[channel] = 1;
        confirm_corrupt[channel] = 1;
      end else begin
        restart_lost[channel] = RESTART_HOLD;
      end
    end
    expect_up = '0;
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_write(channel, REG_CONTROL, 32'h0001_0400);

    // Run each channel's case
    running = CHANNELS;
    for (int channel = 0; channel < CHANNELS; channel++)
      fork
        automatic int index = channel;
        begin
          if (confirm_lost[index])
            confirm_lost_channel(index);
          else
            retrain_channel(index);
          running--;
        end
      join_none
    wait (running == 0);

    // No other training, no reset flag, every frame home
    for (int channel = 0; channel < CHANNELS; channel++) begin
      longint wanted;
      wanted = trainings_before[channel] + (confirm_lost[channel] ? 1 : 2);
      if (partner_trainings[channel] != wanted)
        fail($sformatf("channel %0d: the partner trained %0d times, expected %0d", channel,
                       partner_trainings[channel] - trainings_before[channel], wanted - trainings_before[channel]));
      if (block_reset_flags[channel] != flags_before[channel])
        fail($sformatf("channel %0d: the block restarted with the reset flag", channel));
      queue_check(channel, REG_CONTROL, 32'h0000_0400, '1, "CONTROL after the restart");
      queue_check(channel, REG_STATUS, STATUS_UP, '1, "STATUS after the restart");
      queue_skew_check(channel, skew_plan[channel]);
    end
    run_checks();
    drain('1, 2000.0);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (partner_trainings[channel] != trainings_before[channel] + (confirm_lost[channel] ? 1 : 2))
        fail($sformatf("channel %0d: the partner trained again after the link came up", channel));
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_counters(channel, corruptions_sent[channel], -1, -1, -1);
    run_checks();
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    verbose = $test$plusargs("verbose");
    crc_build();
    random_seed(seed);
    set_defaults();
    build();
    check_crc();
    plan_clocks();
    note($sformatf("test %s, seed %0d, core_clk %0d ps, EB_DEPTH %0d", test, seed, core_high_ps + core_low_ps,
                   llr_pkg::EB_DEPTH));
    case (test)
      "workload": test_workload();
      "crc_errors": test_crc_errors();
      "window": test_window();
      "timeout": test_timeout();
      "skew": test_skew();
      "tags": test_tags();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "rx_reset": test_channel_reset(1);
      "tx_reset": test_channel_reset(0);
      "retrain": test_retrain();
      "restart_confirm_lost": test_restart('1);
      "restart_retrain": test_restart('0);
      "restart": test_restart(8'b0101_0101);
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(10000.0);
    fail("watchdog: the run did not finish in 10 us");
    finish_run();
  end

endmodule
