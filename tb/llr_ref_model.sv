// Reference model and scoreboard

`timescale 1ns/1ps

package llr_ref_model;

  import llr_tb_pkg::*;

  class read_entry;
    logic [4:0] tag;
    logic [84:0] address;
    int line_seq = -1;
    bit acked = 0;
    int beats = 0;
    realtime issued_at;
    realtime line_at;
    realtime first_beat_at;
    realtime done_at;

    function new(logic [4:0] tag, logic [84:0] address);
      this.tag = tag;
      this.address = address;
      issued_at = $realtime;
    endfunction

    function frame_t beat_frame(int beat);
      return read_data_frame(tag, 2'(beat), read_payload(address, tag, 2'(beat)));
    endfunction
  endclass

  class sent_entry;
    longint id;
    frame_t frame;
    read_entry read;
  endclass

  class channel_model;
    int channel;

    // Frames accepted on sched_tx and not yet delivered to the partner
    sent_entry expected [$];
    longint next_id = 0;
    longint flush_below = -1;
    bit reset_flag_allowed = 1;
    int delivered_seq = 0;

    // Reads in issue order, then in free order, then awaiting the line acknowledge
    read_entry issued [$];
    read_entry finished [$];
    read_entry unacked [$];
    logic [7:0] line_ack = 8'hFF;

    // Read latency by stage, summed over freed reads
    real stage_sum [4] = '{0.0, 0.0, 0.0, 0.0};
    longint stage_count = 0;

    // Last read address per tag, as the tag table row holds it
    logic [84:0] tag_address [TAGS];
    bit tag_address_known [TAGS];
    bit tag_outstanding [TAGS];

    function new(int channel);
      this.channel = channel;
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_address[tag] = '0;
        tag_address_known[tag] = 0;
        tag_outstanding[tag] = 0;
      end
    endfunction

    function string name();
      return $sformatf("channel %0d", channel);
    endfunction

    // Scheduler transfer into the block
    function void tx_accepted(frame_t frame);
      logic [3:0] opcode;
      sent_entry entry;
      opcode = frame[OPCODE_MSB:OPCODE_LSB];
      if (opcode != OP_READ && opcode != OP_WRITE && opcode != OP_WRITE_DATA)
        return;
      entry = new();
      entry.id = next_id++;
      entry.frame = frame;
      entry.read = null;
      if (opcode == OP_READ) begin
        logic [4:0] tag;
        tag = frame[TAG_MSB:TAG_LSB];
        if (tag_outstanding[tag])
          fail($sformatf("%s: scheduler reused tag %0d before it was freed", name(), tag));
        tag_outstanding[tag] = 1;
        entry.read = new(tag, frame[116:32]);
        issued.push_back(entry.read);
        tag_address[tag] = frame[116:32];
        tag_address_known[tag] = 1;
      end
      expected.push_back(entry);
    endfunction

    // Frame accepted in order by the link partner
    function void tx_delivered(frame_t frame);
      sent_entry entry;
      if (frame[SEQ_MSB:SEQ_LSB] != 8'(delivered_seq))
        fail($sformatf("%s: partner accepted sequence %0d where %0d was next", name(),
                       frame[SEQ_MSB:SEQ_LSB], delivered_seq));
      delivered_seq = (frame[SEQ_MSB:SEQ_LSB] + 1) % 256;
      while (expected.size() > 0 && expected[0].id < flush_below && expected[0].frame[127:32] != frame[127:32])
        void'(expected.pop_front());
      if (expected.size() == 0) begin
        fail($sformatf("%s: frame %032h reached the partner but was never accepted from the scheduler", name(), frame));
        return;
      end
      entry = expected.pop_front();
      if (entry.frame[127:32] != frame[127:32]) begin
        fail($sformatf("%s: frame %0d reached the partner as %032h, expected bits 127:32 of %032h", name(),
                       entry.id, frame, entry.frame));
        return;
      end
      if (entry.read != null) begin
        entry.read.line_seq = frame[SEQ_MSB:SEQ_LSB];
        entry.read.line_at = $realtime;
        unacked.push_back(entry.read);
      end
    endfunction

    // Acknowledge the partner put on the line
    function void partner_ack_sent(logic [7:0] ack);
      while (unacked.size() > 0) begin
        logic [7:0] distance;
        logic [7:0] span;
        distance = 8'(unacked[0].line_seq) - line_ack - 8'd1;
        span = ack - line_ack - 8'd1;
        if (ack == line_ack || distance > span)
          break;
        unacked[0].acked = 1;
        void'(unacked.pop_front());
      end
      line_ack = ack;
    endfunction

    // Read data transferred on sched_rx
    function void rx_beat(frame_t frame);
      read_entry read;
      frame_t wanted;
      if (issued.size() == 0) begin
        fail($sformatf("%s: read data %032h on sched_rx with no read outstanding", name(), frame));
        return;
      end
      read = issued[0];
      wanted = read.beat_frame(read.beats);
      if (frame != wanted) begin
        fail($sformatf("%s: sched_rx gave %032h, expected tag %0d beat %0d as %032h", name(),
                       frame, read.tag, read.beats, wanted));
      end
      if (read.beats == 0)
        read.first_beat_at = $realtime;
      read.beats++;
      if (read.beats == 4) begin
        read.done_at = $realtime;
        void'(issued.pop_front());
        finished.push_back(read);
      end
    endfunction

    // Tag returned on sched_tag_free
    function void tag_free(logic [4:0] tag);
      read_entry read;
      if (finished.size() == 0 || finished[0].tag != tag) begin
        string where;
        where = "not waiting to be freed";
        foreach (issued[index])
          if (issued[index].tag == tag)
            where = $sformatf("still waiting for beat %0d", issued[index].beats);
        foreach (finished[index])
          if (finished[index].tag == tag && index > 0)
            where = $sformatf("freed ahead of %0d older reads", index);
        fail($sformatf("%s: tag %0d freed but it is %s", name(), tag, where));
        return;
      end
      read = finished.pop_front();
      if (!read.acked)
        fail($sformatf("%s: tag %0d freed before the partner acknowledged its read command (sequence %0d)",
                       name(), tag, read.line_seq));
      tag_outstanding[tag] = 0;
      stage_sum[0] += read.line_at - read.issued_at;
      stage_sum[1] += read.first_beat_at - read.line_at;
      stage_sum[2] += read.done_at - read.first_beat_at;
      stage_sum[3] += $realtime - read.done_at;
      stage_count++;
    endfunction

    function string latency_report();
      if (stage_count == 0)
        return $sformatf("%s: no read completed", name());
      return $sformatf("%s: read latency %0.1f ns to the partner, %0.1f ns to the first beat, %0.1f ns to the last beat, %0.1f ns to the tag free",
                       name(), stage_sum[0] / stage_count, stage_sum[1] / stage_count, stage_sum[2] / stage_count,
                       stage_sum[3] / stage_count);
    endfunction

    // The block forgets every read and frame at a core reset
    function void core_reset();
      issued.delete();
      finished.delete();
      unacked.delete();
      for (int tag = 0; tag < TAGS; tag++)
        tag_outstanding[tag] = 0;
      flush_below = next_id;
      reset_flag_allowed = 1;
    endfunction

    // The block's restart frame carried the reset flag
    function void block_reset_flag();
      if (!reset_flag_allowed) begin
        fail($sformatf("%s: the block sent the reset flag without a core reset", name()));
        reset_flag_allowed = 1;
      end
      while (expected.size() > 0 && expected[0].id < flush_below)
        void'(expected.pop_front());
      delivered_seq = 0;
      line_ack = 8'hFF;
      unacked.delete();
    endfunction

    // The partner itself restarted its sequences
    function void module_reset();
      if (expected.size() != 0 || issued.size() != 0 || finished.size() != 0)
        fail($sformatf("%s: module reset injected with traffic outstanding", name()));
      delivered_seq = 0;
      line_ack = 8'hFF;
      unacked.delete();
    endfunction

    function void partner_up();
      reset_flag_allowed = 0;
    endfunction

    function bit idle();
      return expected.size() == 0 && issued.size() == 0 && finished.size() == 0;
    endfunction

    function string summary();
      return $sformatf("%s: %0d frames not delivered, %0d reads without all beats, %0d tags not freed, %0d commands unacknowledged",
                       name(), expected.size(), issued.size(), finished.size(), unacked.size());
    endfunction
  endclass

  channel_model models [CHANNELS];

  function automatic void build();
    for (int channel = 0; channel < CHANNELS; channel++)
      models[channel] = new(channel);
  endfunction

endpackage
