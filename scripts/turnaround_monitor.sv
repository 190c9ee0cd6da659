// Replay turnaround monitor

module turnaround_monitor (
  input logic        clk,
  input logic        reset,
  input logic        replay_start,
  input logic        nak_tracked,
  input logic [15:0] nak_replaying,
  input logic        replay_first_write
);

  int longest = 0;
  int replays = 0;
  int naks = 0;
  int recorded = 0;
  int recorded_longest = 0;
  int idle_longest = 0;
  int late = 0;
  bit recorded_replay = 0;

  // Take the count at each first replayed write, both end cycles included.
  // A NAK that finds the replay logic idle arms its replay two cycles after
  // the checker, so a count above 4 at the request marks a recorded NAK.
  always @(posedge clk) begin
    if (!reset && nak_tracked) naks++;
    if (!reset && replay_start && nak_replaying != 16'd0) recorded_replay = (nak_replaying > 16'd4);
    if (!reset && nak_replaying != 16'd0 && replay_first_write) begin
      replays++;
      if (int'(nak_replaying) > longest) longest = int'(nak_replaying);
      if (nak_replaying > 16'd11) late++;
      if (recorded_replay) begin
        recorded++;
        if (int'(nak_replaying) > recorded_longest) recorded_longest = int'(nak_replaying);
      end else if (int'(nak_replaying) > idle_longest) begin
        idle_longest = int'(nak_replaying);
      end
    end
  end

  final $display("turnaround: %m %0d cycles at most over %0d NAK replays of %0d NAKs, %0d over 11, %0d at most from NAKs that found the replay logic idle, %0d recorded during a replay (longest %0d)",
                 longest, replays, naks, late, idle_longest, recorded, recorded_longest);

endmodule

bind llr_channel turnaround_monitor u_turnaround_monitor (
  .clk                (core_clock),
  .reset              (core_reset),
  .replay_start       (replay_valid_register),
  .nak_tracked        (nak_tracked),
  .nak_replaying      (nak_replaying),
  .replay_first_write (replay_first_write)
);
