// Register ring agent

`timescale 1ns/1ps

module ring_agent (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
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

  // Compare a packet leaving the east port with the oldest one sent
  function automatic void match_packet();
    packet_t packet;
    logic [7:0] header;
    if (flight.size() == 0) begin
      fail($sformatf("ring packet %02h %02h ... left the east port but none was sent", collected[0], collected[1]));
      return;
    end
    packet = flight.pop_front();
    header = packet.done ? packet_byte(packet, 0) : {packet.write, 1'b1, 6'b000000};
    if (collected_start - packet.start_cycle != NODES * NODE_DELAY)
      fail($sformatf("ring packet %0d took %0d ring_clk cycles, expected %0d", packet.id,
                     collected_start - packet.start_cycle, NODES * NODE_DELAY));
    if (collected[0] != header || collected[1] != packet.address)
      fail($sformatf("ring packet %0d came back with header %02h address %02h, expected %02h %02h", packet.id,
                     collected[0], collected[1], header, packet.address));
    if ((packet.write || packet.done) && {collected[5], collected[4], collected[3], collected[2]} != packet.data)
      fail($sformatf("ring packet %0d changed its data to %02h%02h%02h%02h", packet.id,
                     collected[5], collected[4], collected[3], collected[2]));
    result_data[packet.id] = {collected[5], collected[4], collected[3], collected[2]};
  endfunction

  always @(negedge ring_clk) begin
    cycle++;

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
