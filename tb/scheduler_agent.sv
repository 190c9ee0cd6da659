// Scheduler-side agent

`timescale 1ns/1ps

module scheduler_agent #(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic         free_valid,
  input  logic [4:0]   free_tag,
  input  logic         link_up
);

  import llr_tb_pkg::*;
  import llr_ref_model::*;

  bit tag_busy [TAGS];
  int free_order [$];
  int write_data_left = 0;
  bit rx_held = 0;
  frame_t rx_held_data = '0;
  bit in_reset = 1;

  initial begin
    tx_valid = 0;
    tx_data = '0;
    rx_ready = 0;
    for (int tag = 0; tag < TAGS; tag++)
      tag_busy[tag] = 0;
  end

  function automatic logic [84:0] random_payload();
    return {21'(rand32()), rand32(), rand32()};
  endfunction

  // Pick a free tag below the limit, the most recently freed first
  function automatic int take_tag();
    foreach (free_order[index])
      if (free_order[index] < tag_limit[CHANNEL] && !tag_busy[free_order[index]]) begin
        int tag;
        tag = free_order[index];
        free_order.delete(index);
        tag_busy[tag] = 1;
        tags_busy[CHANNEL]++;
        return tag;
      end
    return -1;
  endfunction

  function automatic void claim_tag(int tag);
    if (tag_busy[tag])
      fail($sformatf("channel %0d: directed read uses busy tag %0d", CHANNEL, tag));
    tag_busy[tag] = 1;
    tags_busy[CHANNEL]++;
    foreach (free_order[index])
      if (free_order[index] == tag) begin
        free_order.delete(index);
        break;
      end
  endfunction

  function automatic void release_tag(int tag);
    if (!tag_busy[tag])
      return;
    tag_busy[tag] = 0;
    tags_busy[CHANNEL]--;
    free_order.push_front(tag);
  endfunction

  function automatic void release_all();
    free_order.delete();
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      tag_busy[tag] = 0;
      free_order.push_front(tag);
    end
    tags_busy[CHANNEL] = 0;
  endfunction

  initial
    release_all();

  // Next frame from the directed queue or from random traffic
  function automatic bit next_frame(output frame_t frame);
    int roll;
    frame = '0;
    if (directed[CHANNEL].size() > 0) begin
      frame = directed[CHANNEL].pop_front();
      if (frame[OPCODE_MSB:OPCODE_LSB] == OP_READ)
        claim_tag(frame[TAG_MSB:TAG_LSB]);
      return 1;
    end
    if (!traffic[CHANNEL] || rand_range(0, 99) < gap_percent[CHANNEL])
      return 0;
    if (write_data_left > 0) begin
      write_data_left--;
      frame[OPCODE_MSB:OPCODE_LSB] = OP_WRITE_DATA;
      frame[123:117] = 7'(rand32());
      frame[116:32] = random_payload();
      return 1;
    end
    roll = rand_range(0, 99);
    if (roll < discard_percent[CHANNEL]) begin
      logic [3:0] opcode;
      opcode = 4'(rand_range(4, 15));
      if (rand_range(0, 3) == 0)
        opcode = OP_IDLE;
      frame[OPCODE_MSB:OPCODE_LSB] = opcode;
      frame[123:117] = 7'(rand32());
      frame[116:32] = DISCARD_MARK;
      return 1;
    end
    if (roll < discard_percent[CHANNEL] + read_percent[CHANNEL]) begin
      int tag;
      tag = take_tag();
      if (tag >= 0) begin
        frame[OPCODE_MSB:OPCODE_LSB] = OP_READ;
        frame[TAG_MSB:TAG_LSB] = 5'(tag);
        frame[116:32] = random_payload();
        return 1;
      end
    end
    frame[OPCODE_MSB:OPCODE_LSB] = OP_WRITE;
    frame[123:117] = 7'(rand32());
    frame[116:32] = random_payload();
    write_data_left = rand_range(1, burst_max[CHANNEL]);
    return 1;
  endfunction

  // Asynchronous reset gating at the ports
  always @(negedge core_rst_n)
    if ($realtime > 5.0) begin
      models[CHANNEL].core_reset();
      #(0.001);
      if (tx_ready || rx_valid || free_valid || link_up)
        fail($sformatf("channel %0d: scheduler ports not gated as core_rst_n falls (tx_ready %0b rx_valid %0b tag_free %0b link_up %0b)",
                       CHANNEL, tx_ready, rx_valid, free_valid, link_up));
    end

  always @(posedge core_clk) begin
    frame_t frame;

    // Transfers at this edge
    if (!core_rst_n) begin
      if ((tx_ready || rx_valid || free_valid || link_up) && $realtime > 5.0)
        fail($sformatf("channel %0d: scheduler port active during core reset", CHANNEL));
    end else begin
      if (tx_ready && !link_up)
        fail($sformatf("channel %0d: sched_tx_ready high while sched_link_up is low", CHANNEL));
      if (tx_valid && tx_ready) begin
        models[CHANNEL].tx_accepted(tx_data);
        frames_accepted[CHANNEL]++;
      end
      if (rx_held && !rx_valid)
        fail($sformatf("channel %0d: sched_rx_valid dropped before its transfer", CHANNEL));
      else if (rx_held && rx_data != rx_held_data)
        fail($sformatf("channel %0d: sched_rx_data changed before its transfer", CHANNEL));
      if (rx_valid && rx_ready) begin
        models[CHANNEL].rx_beat(rx_data);
        beats_received[CHANNEL]++;
      end
      if (free_valid) begin
        models[CHANNEL].tag_free(free_tag);
        release_tag(free_tag);
        tags_freed[CHANNEL]++;
      end
    end
    rx_held = core_rst_n && rx_valid && !rx_ready;
    rx_held_data = rx_data;

    // The block forgets every read at a core reset
    if (!core_rst_n && !in_reset) begin
      release_all();
      if (tx_valid && tx_data[OPCODE_MSB:OPCODE_LSB] == OP_READ)
        claim_tag(tx_data[TAG_MSB:TAG_LSB]);
    end
    in_reset = !core_rst_n;

    // Next frame, held until it is taken
    if (!tx_valid || (core_rst_n && tx_ready)) begin
      bit more;
      more = next_frame(frame);
      tx_valid <= more;
      if (more)
        tx_data <= frame;
      tx_pending[CHANNEL] = more;
    end
    rx_ready <= rand_range(0, 99) < ready_percent[CHANNEL];
  end

endmodule
