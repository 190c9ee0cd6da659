// Register ring agent

`timescale 1ns/1ps

module ring_agent (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,
  output logic [7:0] in_data,
  output logic       in_valid,
  input  logic [7:0] out_data,
  input  logic       out_valid
);

  import llr_tb_pkg::*;

  localparam int NODES = 8;
  localparam int NODE_DELAY = 8;

  typedef struct {
    longint id;
    bit write;
    bit done;
    int hop;
    logic [7:0] address;
    logic [31:0] data;
    longint start_cycle;
  } packet_t;

  packet_t waiting [$];
  packet_t flight [$];
  packet_t current;
  int current_byte = 6;
  longint next_id = 0;
  longint cycle = 0;
  logic [7:0] collected [6];
  int collected_count = 0;
  longint collected_start = 0;
  bit was_in_reset = 0;

  logic [31:0] result_data [longint];
  bit result_lost [longint];
  bit result_served [longint];

  // Ring cycles in which core_rst_n was low or fell
  bit core_reset_cycle [longint];
  bit core_reset_fell = 0;

  initial begin
    in_data = '0;
    in_valid = 0;
    for (int index = 0; index < 6; index++)
      collected[index] = '0;
  end

  function automatic logic [7:0] packet_byte(packet_t packet, int index);
    case (index)
      0: return {packet.write, packet.done, 3'(packet.hop), 3'b000};
      1: return packet.address;
      default: return packet.data[8*(index-2) +: 8];
    endcase
  endfunction

  // Queue a packet and return its id
  function automatic longint post(bit write, int hop, logic [7:0] address, logic [31:0] data, bit done = 0);
    packet_t packet;
    packet.id = next_id++;
    packet.write = write;
    packet.done = done;
    packet.hop = hop;
    packet.address = address;
    packet.data = data;
    packet.start_cycle = 0;
    waiting.push_back(packet);
    return packet.id;
  endfunction

  // Wait for a packet to come round: the bytes queued ahead of it, the
  // ring's latency and 32 cycles of margin
  task automatic wait_for(longint id, output logic [31:0] value, output bit lost);
    longint limit;
    limit = cycle + 6 * (waiting.size() + 1) + NODES * NODE_DELAY + 32;
    while (!result_data.exists(id) && !result_lost.exists(id) && cycle < limit)
      @(negedge ring_clk);
    lost = !result_data.exists(id);
    value = lost ? 32'h0 : result_data[id];
    if (!result_data.exists(id) && !result_lost.exists(id))
      fail($sformatf("ring packet %0d did not come back", id));
  endtask

  // Whether core_rst_n was low or fell in any ring cycle of first..last,
  // and in every one of them
  function automatic bit core_reset_any(longint first, longint last);
    for (longint index = first; index <= last; index++)
      if (core_reset_cycle.exists(index))
        return 1;
    return 0;
  endfunction

  function automatic bit core_reset_all(longint first, longint last);
    for (longint index = first; index <= last; index++)
      if (!core_reset_cycle.exists(index))
        return 0;
    return 1;
  endfunction

  // Outcome at the serving node: 1 served, 0 not served, -1 either. A node
  // holds the header for eight ring cycles, and its copy of the core reset
  // releases two ring_clk edges after core_rst_n, so a margin of a few
  // cycles on each side leaves either outcome open.
  function automatic int serve_outcome(packet_t packet);
    longint arrival;
    arrival = packet.start_cycle + NODE_DELAY * packet.hop;
    if (packet.done)
      return 0;
    if (!core_reset_any(arrival - 4, arrival + NODE_DELAY + 1))
      return 1;
    if (core_reset_all(arrival - 1, arrival + NODE_DELAY + 1))
      return 0;
    return -1;
  endfunction

  // Compare a packet leaving the east port with the oldest one sent. A
  // packet that reaches its node while that partition's core logic is in
  // reset must leave as it entered, with done clear.
  function automatic void match_packet();
    packet_t packet;
    logic [7:0] header;
    logic [7:0] served_header;
    logic [7:0] entered_header;
    int outcome;
    bit was_served;
    if (flight.size() == 0) begin
      fail($sformatf("ring packet %02h %02h ... left the east port but none was sent", collected[0], collected[1]));
      return;
    end
    packet = flight.pop_front();
    entered_header = packet_byte(packet, 0);
    served_header = packet.done ? entered_header : {packet.write, 1'b1, 6'b000000};
    outcome = serve_outcome(packet);
    was_served = (collected[0] == served_header) && !packet.done;
    header = (outcome == 0 || (outcome < 0 && !was_served)) ? entered_header : served_header;
    if (collected_start - packet.start_cycle != NODES * NODE_DELAY)
      fail($sformatf("ring packet %0d took %0d ring_clk cycles, expected %0d", packet.id,
                     collected_start - packet.start_cycle, NODES * NODE_DELAY));
    if (collected[0] != header || collected[1] != packet.address)
      fail($sformatf("ring packet %0d came back with header %02h address %02h, expected %02h %02h%s", packet.id,
                     collected[0], collected[1], header, packet.address,
                     (outcome == 0 && !packet.done) ? " (not served, core logic in reset)" : ""));
    if ((packet.write || packet.done || !was_served) && {collected[5], collected[4], collected[3], collected[2]} != packet.data)
      fail($sformatf("ring packet %0d changed its data to %02h%02h%02h%02h", packet.id,
                     collected[5], collected[4], collected[3], collected[2]));
    if (!was_served && !packet.done)
      detail($sformatf("ring packet %0d came back with done clear, header %02h", packet.id, collected[0]));
    result_data[packet.id] = {collected[5], collected[4], collected[3], collected[2]};
    result_served[packet.id] = was_served;
  endfunction

  // Whether a packet that came back was served
  function automatic bit served(longint id);
    return result_served.exists(id) && result_served[id];
  endfunction

  always @(negedge core_rst_n)
    core_reset_fell = 1;

  always @(negedge ring_clk) begin
    cycle++;
    if (!core_rst_n || core_reset_fell)
      core_reset_cycle[cycle] = 1;
    core_reset_fell = 0;

    // Collect the east port
    if (!ring_rst_n) begin
      if (out_valid && $realtime > 5.0)
        fail("ring_out_valid high during ring reset");
      collected_count = 0;
    end else if (out_valid) begin
      if (collected_count == 0)
        collected_start = cycle;
      collected[collected_count] = out_data;
      collected_count++;
      if (collected_count == 6) begin
        match_packet();
        collected_count = 0;
      end
    end

    // Lose every packet in flight at a ring reset
    if (!ring_rst_n) begin
      if (!was_in_reset) begin
        foreach (flight[index])
          result_lost[flight[index].id] = 1;
        flight.delete();
        if (current_byte < 6)
          result_lost[current.id] = 1;
        current_byte = 6;
      end
      in_valid = 0;
      in_data = '0;
    end else begin
      if (current_byte == 6 && waiting.size() > 0) begin
        current = waiting.pop_front();
        current.start_cycle = cycle;
        current_byte = 0;
        flight.push_back(current);
      end
      if (current_byte < 6) begin
        in_valid = 1;
        in_data = packet_byte(current, current_byte);
        current_byte++;
      end else begin
        in_valid = 0;
        in_data = '0;
      end
    end
    was_in_reset = !ring_rst_n;
  end

  // Output gated as soon as the ring reset asserts
  always @(negedge ring_rst_n)
    if ($realtime > 5.0) begin
      #(0.001);
      if (out_valid)
        fail("ring_out_valid not gated as ring_rst_n falls");
    end

endmodule
