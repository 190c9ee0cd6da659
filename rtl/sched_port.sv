// Scheduler port

module sched_port
  import llr_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          sched_tx_valid,
  output logic          sched_tx_ready,
  // Bits 31:0 of a scheduler frame are filled in by the partition
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  sched_tx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          sched_rx_valid,
  input  logic          sched_rx_ready,
  output logic [127:0]  sched_rx_data,
  output logic          sched_tag_free_valid,
  output logic [4:0]    sched_tag_free_tag,
  output logic          sched_link_up,

  input  logic          link_up,

  output logic          frame_valid,
  output logic [127:32] frame_data,
  input  logic          frame_take,

  input  logic          response_valid,
  input  logic [127:32] response_data,
  output logic          response_taken,
  output logic          response_sent,

  input  logic          tag_free_valid,
  input  logic [4:0]    tag_free_tag
);

  // Link and tag release at the pins

  logic       link_up_q;
  logic       tag_free_valid_q;
  logic [4:0] tag_free_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_q        <= 1'b0;
      tag_free_valid_q <= 1'b0;
    end else begin
      link_up_q        <= link_up;
      tag_free_valid_q <= tag_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_free_tag_q <= tag_free_tag;
  end

  // Reset gates every valid and ready without waiting for a clock edge
  assign sched_link_up        = link_up_q & ~reset;
  assign sched_tag_free_valid = tag_free_valid_q & ~reset;
  assign sched_tag_free_tag   = tag_free_tag_q;

  // Transmit capture register, loaded only in cycles that offer ready

  logic          tx_ready_q;
  logic          capture_clock;
  logic          capture_valid_q;
  logic [127:32] capture_q;

  assign sched_tx_ready = tx_ready_q & ~reset;

  clock_gate u_clock_gate_capture (
    .clk       (clk),
    .enable    (sched_tx_ready),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_valid_q <= sched_tx_valid;
    capture_q       <= sched_tx_data[127:32];
  end

  // Frames in the capture register and the skid register. A frame with an
  // opcode other than 0x1 to 0x3 is never live, so it is dropped.

  logic          capture_present_q;
  logic          capture_live;
  logic          skid_live_q;
  logic          skid_clock;
  logic [127:32] skid_q;
  logic          take_capture;
  logic          take_skid;
  logic          move_to_skid;
  logic          capture_held;

  assign capture_live = capture_present_q && capture_valid_q &&
                        (capture_q[OPCODE_MSB:OPCODE_MSB-1] == 2'b00) &&
                        (capture_q[OPCODE_MSB-2:OPCODE_LSB] != 2'b00);

  assign frame_valid  = skid_live_q | capture_live;
  assign frame_data   = skid_live_q ? skid_q : capture_q;
  assign take_skid    = frame_take & skid_live_q;
  assign take_capture = frame_take & !skid_live_q;

  // A reload pushes a frame not taken into the skid register
  assign move_to_skid = tx_ready_q && capture_live && !take_capture;
  assign capture_held = !tx_ready_q && capture_live && !take_capture;

  // The skid register is loaded in every reload cycle with a live frame, also
  // when the frame is taken: take_capture needs an empty skid register, which
  // then stays empty, and an empty skid register's content is never read. The
  // gate's enable therefore leaves out frame_take, which comes late from the
  // replay bank, since a clock gate is clocked about 210 ps ahead of its
  // registers (sign-off's timing of run T15: -11.5 ps at this enable).
  clock_gate u_clock_gate_skid (
    .clk       (clk),
    .enable    (tx_ready_q && capture_live),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_q <= capture_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_present_q <= 1'b0;
      skid_live_q       <= 1'b0;
    end else begin
      capture_present_q <= tx_ready_q | capture_held;
      skid_live_q       <= move_to_skid | (skid_live_q & !take_skid);
    end
  end

  // Offer ready only if a frame that arrives now and one that arrives next
  // cycle both fit into the two registers. Ready follows the next link
  // value so that it falls together with sched_link_up. It is worked out
  // for a taken and for a kept frame, so that frame_take, which comes late
  // from the replay bank, only selects.
  function automatic logic ready_after(input logic taken);
    logic       kept_capture;
    logic       kept_skid;
    logic [1:0] frames_known;
    kept_capture = capture_live && !(taken && !skid_live_q);
    kept_skid    = skid_live_q && !taken;
    frames_known = {1'b0, (tx_ready_q && kept_capture) || kept_skid} +
                   {1'b0, !tx_ready_q && kept_capture};
    return link_up && ({1'b0, frames_known} + {2'd0, tx_ready_q} <= 3'd1);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_ready_q <= 1'b0;
    end else begin
      tx_ready_q <= frame_take ? ready_after(1'b1) : ready_after(1'b0);
    end
  end

  // Receive output register, loaded from the response buffer read

  logic          rx_valid_q;
  logic          rx_clock;
  logic [127:32] rx_data_q;
  logic          rx_transfer;
  logic          rx_accept;

  assign sched_rx_valid = rx_valid_q & ~reset;
  assign sched_rx_data  = {rx_data_q, 32'h0000_0000};

  assign rx_transfer = sched_rx_valid & sched_rx_ready;
  assign rx_accept   = response_valid && (!rx_valid_q || rx_transfer);

  // The gate opens whenever a response is offered, and rx_accept selects
  // between the new beat and the kept one. With rx_accept as its enable,
  // sched_rx_ready ran into a clock gate clocked about 210 ps ahead of its
  // registers, through the hold buffers that the registers behind it need,
  // and missed setup by 45.7 ps at global route (run T18; T17: -19.9 ps).
  clock_gate u_clock_gate_rx (
    .clk       (clk),
    .enable    (response_valid),
    .scan_en   (scan_en),
    .gated_clk (rx_clock)
  );

  always_ff @(posedge rx_clock) begin
    rx_data_q <= rx_accept ? response_data : rx_data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q     <= 1'b0;
      response_taken <= 1'b0;
      response_sent  <= 1'b0;
    end else begin
      rx_valid_q     <= rx_accept | (rx_valid_q & !rx_transfer);
      response_taken <= rx_accept;
      response_sent  <= rx_transfer;
    end
  end

  // Every register behind the reset gating is still low in the first cycle
  // after the release, so the gates need the released reset only one cycle
  // later. This supports a two-cycle path from the column's reset synchronizer to the
  // sched_* valid, ready and link outputs.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Check the transmit registers and the reset release
  always @(posedge clk) begin
    if (reset_q && !reset) begin
      assert (!tx_ready_q && !rx_valid_q && !tag_free_valid_q && !link_up_q)
        else $error("sched_port: port register high in the first cycle after reset");
    end
    if (!reset) begin
      assert (!(move_to_skid && skid_live_q && !take_skid))
        else $error("sched_port: transmit skid register overwritten");
      assert (!(frame_take && !frame_valid))
        else $error("sched_port: frame taken while none is offered");
    end
  end

endmodule
