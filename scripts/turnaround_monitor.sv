// Replay turnaround monitor

module turnaround_monitor (
  input logic       clk,
  input logic       reset,
  input logic       replay_start,
  input logic [3:0] turnaround,
  input logic       fifo_write_valid,
  input logic       crc_first
);

  int longest = 0;
  int replays = 0;
  int requests = 0;

  // Track the longest count and each first replayed write
  always @(posedge clk) begin
    if (!reset && replay_start) requests++;
    if (!reset && turnaround != 4'd0) begin
      if (int'(turnaround) > longest) longest = int'(turnaround);
      if (fifo_write_valid && crc_first) replays++;
    end
  end

  // Report in cycles, counting the request cycle too
  final $display("turnaround: %m %0d cycles at most over %0d replays of %0d requests", replays ? longest + 1 : 0,
                 replays, requests);

endmodule

bind tx_framer turnaround_monitor u_turnaround_monitor (
  .clk              (clk),
  .reset            (reset),
  .replay_start     (replay_start),
  .turnaround       (turnaround),
  .fifo_write_valid (fifo_write_valid),
  .crc_first        (crc_first)
);
