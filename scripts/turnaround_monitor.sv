// Replay turnaround monitor

module turnaround_monitor (
  input logic       clk,
  input logic       reset,
  input logic       link_up,
  input logic       nak_checked,
  input logic       replay_arm,
  input logic       replay_start,
  input logic       replay_first_write
);

  int nak_waiting = 0;
  int nak_replaying = 0;
  bit nak_tracked = 0;
  bit replay_armed = 0;
  bit recorded_replay = 0;
  int longest = 0;
  int replays = 0;
  int naks = 0;
  int recorded = 0;
  int recorded_longest = 0;
  int idle_longest = 0;
  int late = 0;

  // Count from the checker register that holds the NAK to the framer's first
  // replayed FIFO write, both end cycles included. A NAK that reaches the
  // tracker while a replay is armed, requested or in progress is recorded
  // there, and is timed to the replay that follows.
  always @(posedge clk) begin
    int waiting_now;
    waiting_now = (nak_waiting != 0) ? nak_waiting : (nak_tracked ? 2 : 0);
    if (reset || !link_up) begin
      nak_waiting = 0;
      nak_replaying = 0;
    end else begin
      if (replay_start && nak_replaying != 0) recorded_replay = (nak_replaying > 4);
      if (nak_replaying != 0 && replay_first_write) begin
        replays++;
        if (nak_replaying > longest) longest = nak_replaying;
        if (nak_replaying > 11) late++;
        if (recorded_replay) begin
          recorded++;
          if (nak_replaying > recorded_longest) recorded_longest = nak_replaying;
        end else if (nak_replaying > idle_longest) begin
          idle_longest = nak_replaying;
        end
      end
      if (replay_arm) begin
        nak_replaying = (nak_waiting != 0) ? nak_waiting + 1 : 0;
        nak_waiting = nak_tracked ? 3 : 0;
      end else begin
        nak_waiting = (waiting_now != 0) ? waiting_now + 1 : 0;
        if (replay_first_write || (replay_armed && !replay_start)) begin
          nak_replaying = 0;
        end else if (nak_replaying != 0) begin
          nak_replaying++;
        end
      end
    end
    if (!reset && nak_checked) naks++;
    nak_tracked = nak_checked;
    replay_armed = replay_arm;
  end

  final $display("turnaround: %m %0d cycles at most over %0d NAK replays of %0d NAKs, %0d over 11, %0d at most from NAKs that found the replay logic idle, %0d recorded during a replay (longest %0d)",
                 longest, replays, naks, late, idle_longest, recorded, recorded_longest);

endmodule

bind llr_channel turnaround_monitor u_turnaround_monitor (
  .clk                (core_clock),
  .reset              (core_reset),
  .link_up            (link_state == llr_pkg::LINK_UP),
  .nak_checked        (check_valid && !check_training && !check_filler && check_good && check_nak),
  .replay_arm         (replay_arm),
  .replay_start       (replay_valid_register),
  .replay_first_write (fifo_write_valid && u_framer.crc_first)
);
