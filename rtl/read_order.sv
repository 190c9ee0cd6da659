// Read ordering

module read_order
  import llr_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          bank_frame_valid,
  input  logic [3:0]    bank_opcode,
  input  logic [4:0]    bank_tag,
  input  logic [37:0]   bank_address,
  input  logic [7:0]    bank_sequence,

  input  logic          rxq_valid,
  input  logic          rxq_duplicate,
  // Acknowledge, sequence and CRC of read data are not returned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  rxq_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          acked_valid,
  input  logic [7:0]    acked_seq,
  output logic          errlog_valid,
  output logic [4:0]    errlog_tag,
  output logic [1:0]    errlog_beat,
  output logic [37:0]   errlog_address,

  output logic          response_valid,
  output logic [127:32] response_data,
  input  logic          response_taken,
  input  logic          response_sent,

  output logic          tag_free_valid,
  output logic [4:0]    tag_free_tag
);

  // Partition outputs, registered next to the pins

  logic          rxq_valid_q;
  logic          rxq_duplicate_q;
  logic [127:32] rxq_data_q;
  logic          acked_valid_q;
  logic [7:0]    acked_seq_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rxq_valid_q   <= 1'b0;
      acked_valid_q <= 1'b0;
    end else begin
      rxq_valid_q   <= rxq_valid;
      acked_valid_q <= acked_valid;
    end
  end

  always_ff @(posedge clk) begin
    rxq_duplicate_q <= rxq_duplicate;
    rxq_data_q      <= rxq_data[127:32];
    acked_seq_q     <= acked_seq;
  end

  // Acknowledge window

  logic [7:0] far_ack;
  logic [7:0] last_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      far_ack   <= 8'hFF;
      last_seen <= 8'hFF;
    end else begin
      if (acked_valid_q) begin
        far_ack <= acked_seq_q;
      end
      if (bank_frame_valid) begin
        last_seen <= bank_sequence;
      end
    end
  end

  // Read commands from the bank register

  logic command;

  assign command = bank_frame_valid && (bank_opcode == OP_READ);

  // Issue queue of tags, newest in place 0. The next tag to fetch and the
  // oldest unreleased tag are kept as places, -1 when there is none.

  logic       queue_clock;
  logic [4:0] order_tag [32];
  logic [5:0] fetch_place;
  logic [5:0] release_place;
  logic [5:0] transferred_count;

  clock_gate u_clock_gate_queue (
    .clk       (clk),
    .enable    (command),
    .scan_en   (scan_en),
    .gated_clk (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    order_tag[0] <= bank_tag;
    for (int place = 1; place < 32; place++) begin
      order_tag[place] <= order_tag[place - 1];
    end
  end

  // Tag table

  logic        release_now;
  logic [4:0]  release_tag_q;
  logic        fetch_sequence;
  logic [4:0]  fetch_queue_tag;
  logic [4:0]  release_queue_tag;
  logic        errlog_read;
  logic [4:0]  errlog_pending_tag_q;
  logic        table_read;
  logic [4:0]  table_read_tag;
  logic [45:0] table_row;

  assign table_read     = fetch_sequence | errlog_read;
  assign table_read_tag = fetch_sequence ? release_queue_tag : errlog_pending_tag_q;

  regfile_32x46 u_tag_table (
    .clk           (clk),
    .read_enable   (table_read),
    .read_address  (table_read_tag),
    .read_data     (table_row),
    .write_enable  (command),
    .write_address (bank_tag),
    .write_data    ({bank_sequence, bank_address})
  );

  // Outstanding tags and received beats

  logic [31:0]   outstanding;
  logic [3:0]    beat_valid [32];
  logic          fill;
  logic          unexpected;
  logic [31:0]   response_tag_hit_q;
  logic [4:0]    response_tag_q;
  logic [1:0]    response_beat_q;
  logic          response_frame_q;

  // A command clears the beats of its tag before any of them is looked at,
  // so the beat bits need no reset. A response marks its beat whether or
  // not the beat is valid already, so that the mark needs no look-up. Since
  // a tag is reused only once it is free, a command never meets a response
  // that marks its tag.
  logic [31:0] command_hit;
  logic [31:0] release_hit;
  logic [31:0] mark_tag_hit;
  logic [3:0]  mark_beat_hit;

  always_comb begin
    for (int tag = 0; tag < 32; tag++) begin
      command_hit[tag]  = command && (bank_tag == 5'(tag));
      release_hit[tag]  = release_now && (release_tag_q == 5'(tag));
      mark_tag_hit[tag] = response_frame_q && response_tag_hit_q[tag] && outstanding[tag];
    end
    for (int beat = 0; beat < 4; beat++) begin
      mark_beat_hit[beat] = (response_beat_q == 2'(beat));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 32'd0;
    end else begin
      outstanding <= command_hit | (outstanding & ~release_hit);
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 32; tag++) begin
      beat_valid[tag] <= ({4{mark_tag_hit[tag]}} & mark_beat_hit) |
                         (beat_valid[tag] & {4{!command_hit[tag]}});
    end
  end

  // Response check, one cycle after the rxq_ register, with the tag held
  // one-hot for the look-up. The beat is written into the response buffer
  // in the cycle that marks it valid.

  logic          response_frame;
  logic          response_clock;
  logic [127:32] response_data_q;
  logic [3:0]    tag_beats;
  logic          tag_outstanding;

  assign response_frame = rxq_valid_q && !rxq_duplicate_q &&
                          (rxq_data_q[OPCODE_MSB:OPCODE_LSB] == OP_READ_DATA);

  always_ff @(posedge clk) begin
    if (reset) begin
      response_frame_q <= 1'b0;
    end else begin
      response_frame_q <= response_frame;
    end
  end

  clock_gate u_clock_gate_response (
    .clk       (clk),
    .enable    (response_frame),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data_q <= rxq_data_q;
    response_tag_q  <= rxq_data_q[TAG_MSB:TAG_LSB];
    response_beat_q <= rxq_data_q[BEAT_MSB:BEAT_LSB];
    for (int tag = 0; tag < 32; tag++) begin
      response_tag_hit_q[tag] <= (rxq_data_q[TAG_MSB:TAG_LSB] == 5'(tag));
    end
  end

  // Look up the tag's state
  always_comb begin
    tag_beats       = 4'b0000;
    tag_outstanding = 1'b0;
    for (int tag = 0; tag < 32; tag++) begin
      tag_beats       = tag_beats | (beat_valid[tag] & {4{response_tag_hit_q[tag]}});
      tag_outstanding = tag_outstanding | (outstanding[tag] & response_tag_hit_q[tag]);
    end
  end

  assign fill       = response_frame_q && tag_outstanding && !tag_beats[response_beat_q];
  assign unexpected = response_frame_q && !fill;

  // Queue reads for the prefetch, or else for the release. Each place has
  // its own read, so that the late fetch decision only enables.

  logic fetch_tag;
  logic fetch_wanted;
  logic release_wanted;

  assign fetch_tag         = fetch_wanted;
  assign fetch_sequence    = release_wanted && !fetch_wanted;
  assign fetch_queue_tag   = order_tag[fetch_place[4:0]];
  assign release_queue_tag = order_tag[release_place[4:0]];

  // Delivery positions count beats from slot 0 beat 0 to slot 1 beat 3

  logic [1:0] slot_count;
  logic [4:0] slot_tag [2];
  logic [1:0] committed_beat;
  logic [2:0] committed;
  logic       slot_done;
  logic       landing_q;
  logic [2:0] landing_position_q;
  logic       landing_expected;
  logic [2:0] issue_position;
  logic       issue;
  logic [3:0] slot_beats_q;
  logic [1:0] next_slot_beats_q;
  logic [7:0] beats_ready;
  logic [4:0] issue_tag;
  logic [1:0] fill_position;

  assign beats_ready = {2'b00,
                        next_slot_beats_q & {2{slot_count == 2'd2}},
                        slot_beats_q & {4{slot_count != 2'd0}}};

  // Work out the next read both for a taken and for a refused landing, so
  // that response_taken, which comes from the north edge, only selects.
  // A landing is expected when it holds the committed beat. Read ahead of
  // an expected landing, otherwise read again from the committed beat.
  logic [2:0] committed_if [2];
  logic       expected_if [2];
  logic [2:0] position_if [2];
  logic       issue_if [2];

  for (genvar taken = 0; taken < 2; taken++) begin : g_taken
    assign committed_if[taken] = {1'b0, committed_beat} + 3'(taken);
    assign expected_if[taken]  = landing_q && (landing_position_q == committed_if[taken]);
    assign position_if[taken]  = expected_if[taken] ? landing_position_q + 3'd1 : committed_if[taken];
    assign issue_if[taken]     = beats_ready[position_if[taken]];
  end

  assign committed        = response_taken ? committed_if[1] : committed_if[0];
  assign slot_done        = committed[2];
  assign landing_expected = response_taken ? expected_if[1] : expected_if[0];
  assign response_valid   = landing_expected;
  assign issue_position   = response_taken ? position_if[1] : position_if[0];
  assign issue            = response_taken ? issue_if[1] : issue_if[0];
  assign issue_tag        = issue_position[2] ? slot_tag[1] : slot_tag[0];

  assign fetch_wanted  = !fetch_place[5] &&
                         ((slot_count != 2'd2) || slot_done);
  assign fill_position = slot_count - {1'b0, slot_done};

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_place    <= 6'h3F;
      slot_count     <= 2'd0;
      committed_beat <= 2'd0;
      landing_q      <= 1'b0;
    end else begin
      fetch_place    <= fetch_place + {5'd0, command} - {5'd0, fetch_tag};
      slot_count     <= fill_position + {1'b0, fetch_tag};
      committed_beat <= committed[1:0];
      landing_q      <= issue;
    end
  end

  // Positions move down by four when slot 0 is done
  always_ff @(posedge clk) begin
    landing_position_q <= issue_position - {slot_done, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (fetch_tag && fill_position == 2'd0) begin
      slot_tag[0] <= fetch_queue_tag;
    end else if (slot_done) begin
      slot_tag[0] <= slot_tag[1];
    end
    if (fetch_tag && fill_position == 2'd1) begin
      slot_tag[1] <= fetch_queue_tag;
    end
  end

  // Beat valid bits of the two slots, one cycle behind. The delivery reads
  // at most two beats ahead, so slot 1 keeps beats 0 and 1. A slot that is
  // filled or moved up shows no beats for one cycle, which costs nothing in
  // steady flow since slot 1 is needed only from slot 0 beat 2 on.
  // Look up both slots ahead of slot_done, which comes late.
  logic [3:0] slot_beats [2];

  assign slot_beats[0] = beat_valid[slot_tag[0]];
  assign slot_beats[1] = beat_valid[slot_tag[1]];

  always_ff @(posedge clk) begin
    if (fetch_tag && fill_position == 2'd0) begin
      slot_beats_q <= 4'b0000;
    end else begin
      slot_beats_q <= slot_done ? slot_beats[1] : slot_beats[0];
    end
    if (slot_done || (fetch_tag && fill_position == 2'd1)) begin
      next_slot_beats_q <= 2'b00;
    end else begin
      next_slot_beats_q <= slot_beats[1][1:0];
    end
  end

  // Response buffer, two macros side by side at tag*4+beat

  logic [63:0]  buffer_read_high;
  // Bits 31:0 are written as zero and not returned
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  buffer_read_low;
  /* verilator lint_on UNUSEDSIGNAL */

  regfile_128x64 u_response_low (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  ({issue_tag, issue_position[1:0]}),
    .read_data     (buffer_read_low),
    .write_enable  (fill),
    .write_address ({response_tag_q, response_beat_q}),
    .write_data    ({response_data_q[63:32], 32'h0000_0000})
  );

  regfile_128x64 u_response_high (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  ({issue_tag, issue_position[1:0]}),
    .read_data     (buffer_read_high),
    .write_enable  (fill),
    .write_address ({response_tag_q, response_beat_q}),
    .write_data    (response_data_q[127:64])
  );

  assign response_data = {buffer_read_high, buffer_read_low[63:32]};

  // Count beats transferred on the scheduler port, four per tag

  logic [1:0] sent_beat;
  logic       tag_transferred;

  assign tag_transferred = response_sent && (sent_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_beat         <= 2'd0;
      transferred_count <= 6'd0;
    end else begin
      sent_beat         <= sent_beat + {1'b0, response_sent};
      transferred_count <= transferred_count + {5'd0, tag_transferred} - {5'd0, release_now};
    end
  end

  // Release in order once transferred and acknowledged

  logic       sequence_pending_q;
  logic       have_sequence_q;
  logic [7:0] release_sequence_q;
  logic [7:0] ack_distance;
  logic [7:0] ack_window;
  logic       in_window;
  logic       acked_q;

  assign release_wanted = !release_place[5] &&
                          !sequence_pending_q && !have_sequence_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_pending_q <= 1'b0;
      have_sequence_q    <= 1'b0;
    end else begin
      sequence_pending_q <= fetch_sequence;
      if (release_now) begin
        have_sequence_q <= 1'b0;
      end else if (sequence_pending_q) begin
        have_sequence_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_sequence) begin
      release_tag_q <= release_queue_tag;
    end
    if (sequence_pending_q) begin
      release_sequence_q <= table_row[45:38];
    end
  end

  // Unacknowledged means between far ack + 1 and the last sequence seen
  assign ack_distance = release_sequence_q - far_ack;
  assign ack_window   = last_seen - far_ack;
  assign in_window    = (ack_distance != 8'd0) && (ack_distance <= ack_window);

  always_ff @(posedge clk) begin
    if (reset) begin
      acked_q <= 1'b0;
    end else begin
      acked_q <= have_sequence_q && !release_now && !in_window;
    end
  end

  assign release_now = acked_q && (transferred_count != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_place <= 6'h3F;
    end else begin
      release_place <= release_place + {5'd0, command} - {5'd0, release_now};
    end
  end

  assign tag_free_valid = release_now;
  assign tag_free_tag   = release_tag_q;

  // Error log of unexpected responses. A newer one replaces one whose row
  // has not been read yet.

  logic       errlog_pending_q;
  logic [1:0] errlog_pending_beat_q;
  logic       errlog_reading_q;
  logic [4:0] errlog_reading_tag_q;
  logic [1:0] errlog_reading_beat_q;
  logic       errlog_valid_q;
  logic [4:0] errlog_tag_q;
  logic [1:0] errlog_beat_q;
  logic [37:0] errlog_address_q;

  assign errlog_read = errlog_pending_q && !fetch_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      errlog_pending_q <= 1'b0;
      errlog_reading_q <= 1'b0;
      errlog_valid_q   <= 1'b0;
    end else begin
      errlog_pending_q <= unexpected || (errlog_pending_q && !errlog_read);
      errlog_reading_q <= errlog_read;
      errlog_valid_q   <= errlog_reading_q;
    end
  end

  always_ff @(posedge clk) begin
    if (unexpected) begin
      errlog_pending_tag_q  <= response_tag_q;
      errlog_pending_beat_q <= response_beat_q;
    end
  end

  // The partition takes tag, beat and address only with errlog_valid
  always_ff @(posedge clk) begin
    errlog_reading_tag_q  <= errlog_pending_tag_q;
    errlog_reading_beat_q <= errlog_pending_beat_q;
    errlog_tag_q          <= errlog_reading_tag_q;
    errlog_beat_q         <= errlog_reading_beat_q;
    errlog_address_q      <= table_row[37:0];
  end

  assign errlog_valid   = errlog_valid_q;
  assign errlog_tag     = errlog_tag_q;
  assign errlog_beat    = errlog_beat_q;
  assign errlog_address = errlog_address_q;

  // Check tag use by the scheduler
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(command && outstanding[bank_tag]))
        else $error("read_order: read tag %0d reused before it was freed", bank_tag);
      assert (!(command && release_place == 6'd31))
        else $error("read_order: issue queue overflow");
    end
  end

endmodule
