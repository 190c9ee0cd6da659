// Replay bank

module replay_bank
  import llr_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  output logic          txq_valid,
  output logic          txq_replay,
  output logic [127:0]  txq_data,
  input  logic          txq_ready,
  input  logic          txq_replay_ready,
  input  logic          bank_valid,
  // Acknowledge and CRC fields are filled in again on a replay
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  bank_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          replay_valid,
  input  logic [7:0]    replay_first,
  input  logic [7:0]    replay_last,
  input  logic          link_up,

  output logic          link_up_register,

  input  logic          frame_valid,
  input  logic [127:32] frame_data,
  output logic          frame_take,

  output logic          bank_frame_valid,
  output logic [3:0]    bank_opcode,
  output logic [4:0]    bank_tag,
  output logic [37:0]   bank_address,
  output logic [7:0]    bank_sequence
);

  // Partition outputs, registered next to the pins

  logic          txq_ready_q;
  logic          replay_ready_q;
  logic          replay_valid_q;
  logic [7:0]    replay_first_q;
  logic [7:0]    replay_last_q;
  logic          link_up_q;
  logic          bank_valid_q;
  logic [127:32] bank_data_q;
  logic [7:0]    bank_sequence_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      txq_ready_q    <= 1'b0;
      replay_ready_q <= 1'b0;
      replay_valid_q <= 1'b0;
      link_up_q      <= 1'b0;
      bank_valid_q   <= 1'b0;
    end else begin
      txq_ready_q    <= txq_ready;
      replay_ready_q <= txq_replay_ready;
      replay_valid_q <= replay_valid;
      link_up_q      <= link_up;
      bank_valid_q   <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    replay_first_q  <= replay_first;
    replay_last_q   <= replay_last;
    bank_data_q     <= bank_data[127:32];
    bank_sequence_q <= bank_data[SEQ_MSB:SEQ_LSB];
  end

  assign link_up_register = link_up_q;
  assign bank_frame_valid = bank_valid_q;
  assign bank_opcode      = bank_data_q[OPCODE_MSB:OPCODE_LSB];
  assign bank_tag         = bank_data_q[TAG_MSB:TAG_LSB];
  assign bank_address     = bank_data_q[69:32];
  assign bank_sequence    = bank_sequence_q;

  // Replay read sequencer

  logic       replay_start;
  logic       replay_active;
  logic       read_issue;
  logic [7:0] read_sequence;
  logic [7:0] read_last;
  logic [7:0] next_sequence;
  logic [7:0] last_sequence;

  // The read decision ignores link_up_q, whose fanout is too slow for the
  // sequence select. A read issued in the cycle that the link falls is not
  // sent, and the replay stops one cycle later.
  assign replay_start  = replay_valid_q;
  assign read_issue    = replay_ready_q & (replay_start | replay_active);
  assign read_sequence = replay_start ? replay_first_q : next_sequence;
  assign read_last     = replay_start ? replay_last_q : last_sequence;

  // Stop at the last sequence, or drop the replay when the link goes down
  always_ff @(posedge clk) begin
    if (reset || !link_up_q) begin
      replay_active <= 1'b0;
    end else if (read_issue) begin
      replay_active <= (read_sequence != read_last);
    end else if (replay_start) begin
      replay_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start || read_issue) begin
      next_sequence <= read_sequence + {7'd0, read_issue};
    end
    if (replay_start) begin
      last_sequence <= replay_last_q;
    end
  end

  // Write buffer, four entries in a ring

  logic         buffer_push;
  logic         port_write;
  logic [2:0]   buffer_count;
  logic [1:0]   buffer_head;
  logic [1:0]   buffer_tail;
  logic [127:32] buffer_data [4];
  logic [7:0]   buffer_sequence [4];
  logic [3:0]   entry_full;
  logic [3:0]   start_match;
  logic [3:0]   next_match;

  assign buffer_push = bank_valid_q;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic          entry_clock;
    logic [127:32] data_q;
    logic [7:0]    sequence_q;

    clock_gate u_clock_gate_entry (
      .clk       (clk),
      .enable    (buffer_push && buffer_tail == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q     <= bank_data_q;
      sequence_q <= bank_sequence_q;
    end

    assign buffer_data[entry]     = data_q;
    assign buffer_sequence[entry] = sequence_q;
    assign start_match[entry]     = entry_full[entry] && (sequence_q == replay_first_q);
    assign next_match[entry]      = entry_full[entry] && (sequence_q == next_sequence);
  end

  // Buffer search. Nothing leaves the buffer in a read cycle, so the
  // entries that the read meets when the bank returns data are the present
  // ones and the frame now in the bank register. Compare them in the read
  // cycle against both candidate sequences, so that the sequence select
  // only picks a result, and keep a one-hot pick of the newest match.

  logic          search_valid;
  logic [7:0]   search_sequence;
  logic         start_incoming;
  logic [3:0]   start_pick;
  logic [3:0]   next_pick;
  logic [3:0]   search_pick;
  logic         search_hit;
  logic [1:0]   next_head;
  logic [3:0]   entry_pick_q;
  logic         buffer_hit_q;
  logic [127:32] entry_data;
  logic [7:0]   entry_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    search_sequence <= read_sequence;
  end

  // Newest match: the frame in the bank register, or else the matching
  // entry that sits furthest from the head
  function automatic logic [3:0] newest_pick(input logic [3:0] match, input logic incoming,
                                             input logic [1:0] head, input logic [1:0] tail);
    logic [3:0] pick;
    pick = 4'b0000;
    for (int age = 0; age < 4; age++) begin
      if (match[2'(head + 2'(age))]) begin
        pick = 4'b0001 << 2'(head + 2'(age));
      end
    end
    if (incoming) begin
      pick = 4'b0001 << tail;
    end
    return pick;
  endfunction

  // Only the first read can meet its frame in the bank register, since no
  // frame is numbered from the arm on.
  assign start_incoming = bank_valid_q && (bank_sequence_q == replay_first_q);
  assign start_pick     = newest_pick(start_match, start_incoming, buffer_head, buffer_tail);
  assign next_pick      = newest_pick(next_match, 1'b0, buffer_head, buffer_tail);
  assign search_pick    = replay_start ? start_pick : next_pick;
  assign search_hit     = replay_start ? (start_incoming || start_match != 4'b0000) :
                                         (next_match != 4'b0000);
  assign next_head      = buffer_head + {1'b0, port_write};

  // Pick the match for a search, or else the head for the next write
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (read_issue) begin
        entry_pick_q[entry] <= search_pick[entry];
      end else begin
        entry_pick_q[entry] <= (next_head == 2'(entry));
      end
    end
    buffer_hit_q <= read_issue && search_hit;
  end

  // The entry multiplexer serves the search or else the bank write, so a
  // write also waits in the cycle in which read data returns.
  always_comb begin
    entry_data     = '0;
    entry_sequence = '0;
    for (int entry = 0; entry < 4; entry++) begin
      entry_data     = entry_data | (buffer_data[entry] & {96{entry_pick_q[entry]}});
      entry_sequence = entry_sequence | (buffer_sequence[entry] & {8{entry_pick_q[entry]}});
    end
  end

  assign port_write = !read_issue && !search_valid && (buffer_count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 3'd0;
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      entry_full   <= 4'b0000;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (buffer_push && buffer_tail == 2'(entry)) begin
          entry_full[entry] <= 1'b1;
        end else if (port_write && buffer_head == 2'(entry)) begin
          entry_full[entry] <= 1'b0;
        end
      end
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, port_write};
      buffer_head  <= buffer_head + {1'b0, port_write};
      buffer_tail  <= buffer_tail + {1'b0, buffer_push};
    end
  end

  // Bank port, reads first

  logic         ram_enable;
  logic [7:0]   ram_address;
  // Bits 31:0 of a row are rebuilt from the read sequence
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_enable  = read_issue | port_write;
  assign ram_address = read_issue ? read_sequence : entry_sequence;

  sram_256x128 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (port_write),
    .address    (ram_address),
    .write_data ({entry_data, 8'h00, entry_sequence, 16'h0000}),
    .read_data  (ram_read_data)
  );

  // Transmit register driving the txq pins

  logic          send_replay;
  logic          replay_busy;
  logic          txq_valid_q;
  logic          txq_replay_q;
  logic          txq_clock;
  logic [127:32] txq_frame_q;
  logic [7:0]    txq_sequence_q;

  assign send_replay = search_valid & link_up_q;
  assign replay_busy = replay_valid_q | replay_active | search_valid;
  assign frame_take  = frame_valid & txq_ready_q & !replay_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      txq_valid_q  <= 1'b0;
      txq_replay_q <= 1'b0;
    end else begin
      txq_valid_q  <= send_replay | frame_take;
      txq_replay_q <= send_replay;
    end
  end

  clock_gate u_clock_gate_txq (
    .clk       (clk),
    .enable    (send_replay | frame_take),
    .scan_en   (scan_en),
    .gated_clk (txq_clock)
  );

  // One-hot select of the new frame, the buffer entry or the bank data
  logic pick_frame;
  logic pick_entry;
  logic pick_ram;

  assign pick_frame = !send_replay;
  assign pick_entry = send_replay & buffer_hit_q;
  assign pick_ram   = send_replay & !buffer_hit_q;

  always_ff @(posedge txq_clock) begin
    txq_frame_q    <= (frame_data & {96{pick_frame}}) |
                      (entry_data & {96{pick_entry}}) |
                      (ram_read_data[127:32] & {96{pick_ram}});
    txq_sequence_q <= search_sequence & {8{send_replay}};
  end

  assign txq_valid  = txq_valid_q;
  assign txq_replay = txq_replay_q;
  assign txq_data   = {txq_frame_q, 8'h00, txq_sequence_q, 16'h0000};

  // Newest sequence that has reached the write buffer
  logic [7:0] newest_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_sequence <= 8'hFF;
    end else if (buffer_push) begin
      newest_sequence <= bank_sequence_q;
    end
  end

  // Check the write buffer and the replay range
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(buffer_push && !port_write && buffer_count == 3'd4))
        else $error("replay_bank: write buffer overflow");
      assert (!(replay_valid_q && (replay_active || search_valid)))
        else $error("replay_bank: replay request while a replay is active");
      assert (!(replay_valid_q && (8'(replay_last_q - replay_first_q) == 8'hFF)))
        else $error("replay_bank: replay range of 256 sequences");
      assert (!(search_valid && 8'(last_sequence - newest_sequence) > 8'(last_sequence - search_sequence)))
        else $error("replay_bank: replayed sequence %0d not yet written", search_sequence);
    end
  end

endmodule
