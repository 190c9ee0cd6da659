// Receive lane

module rx_lane #(
  parameter int EB_DEPTH = 16
) (
  input  logic        rx_clk,
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] phy_word,
  input  logic        lane_hold,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_word,
  output logic        overflow
);

  localparam int SLOT_BITS    = $clog2(EB_DEPTH);
  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);

  typedef logic [SLOT_BITS-1:0]    slot_t;
  typedef logic [POINTER_BITS-1:0] gray_t;

  // Pointers are {lap, slot}. The Gray code takes the first and the last
  // EB_DEPTH codes of the reflected code, so it stays cyclic with one bit
  // changing at every step, the wrap included, for any depth.
  function automatic gray_t gray_code(input logic lap, input slot_t slot);
    gray_t value;
    value = gray_t'(slot);
    if (lap) begin
      value = value + gray_t'((1 << POINTER_BITS) - EB_DEPTH);
    end
    return value ^ (value >> 1);
  endfunction

  function automatic slot_t next_slot(input slot_t slot);
    return (slot == slot_t'(EB_DEPTH - 1)) ? '0 : slot + slot_t'(1);
  endfunction

  // Select and reset the lane clock

  logic lane_clock;
  logic lane_reset_n;
  logic lane_reset;

  clock_mux u_clock_mux_rx (
    .clk       (rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock)
  );

  reset_sync u_reset_sync_rx (
    .clk        (lane_clock),
    .reset_in_n (~lane_hold),
    .scan_mode  (scan_mode),
    .reset_n    (lane_reset_n)
  );

  assign lane_reset = ~lane_reset_n;

  // Register the pins

  logic [15:0] input_word;

  always_ff @(posedge lane_clock) begin
    input_word <= phy_word;
  end

  // Advance the write pointer

  logic  write_lap;
  slot_t write_slot;
  gray_t write_gray;
  gray_t write_full_gray;
  gray_t read_gray_synced;
  logic  buffer_full;
  logic  write_enable;

  assign buffer_full  = (read_gray_synced == write_full_gray);
  assign write_enable = ~lane_reset & ~buffer_full;

  always_ff @(posedge lane_clock) begin
    if (lane_reset) begin
      write_lap       <= 1'b0;
      write_slot      <= '0;
      write_gray      <= gray_code(1'b0, '0);
      write_full_gray <= gray_code(1'b1, '0);
    end else if (write_enable) begin
      write_slot      <= next_slot(write_slot);
      write_gray      <= gray_code(write_lap ^ (write_slot == slot_t'(EB_DEPTH - 1)), next_slot(write_slot));
      write_full_gray <= gray_code(~write_lap ^ (write_slot == slot_t'(EB_DEPTH - 1)), next_slot(write_slot));
      if (write_slot == slot_t'(EB_DEPTH - 1)) begin
        write_lap <= ~write_lap;
      end
    end
  end

  // Write each slot on its own gated clock

  logic [15:0] slot_word [EB_DEPTH];

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_slot
    logic        slot_clock;
    logic [15:0] stored_word;

    clock_gate u_clock_gate_slot (
      .clk       (lane_clock),
      .enable    (write_enable && (write_slot == slot_t'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored_word <= input_word;
    end

    assign slot_word[i] = stored_word;
  end

  // Stretch the overflow flag so that the core clock sees it
  logic [1:0] overflow_stretch;
  logic       overflow_level;

  always_ff @(posedge lane_clock) begin
    if (lane_reset) begin
      overflow_stretch <= '0;
      overflow_level   <= 1'b0;
    end else begin
      if (buffer_full) begin
        overflow_stretch <= 2'd3;
      end else if (overflow_stretch != 2'd0) begin
        overflow_stretch <= overflow_stretch - 2'd1;
      end
      overflow_level <= buffer_full || (overflow_stretch != 2'd0);
    end
  end

  // Cross the pointers

  gray_t read_gray;
  gray_t write_gray_synced;

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_sync_read_pointer (
    .clk      (lane_clock),
    .clear    (lane_reset),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_sync_write_pointer (
    .clk      (core_clk),
    .clear    (lane_hold),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  sync_cell u_sync_overflow (
    .clk      (core_clk),
    .clear    (lane_hold),
    .data_in  (overflow_level),
    .data_out (overflow)
  );

  // Read in the core clock

  logic  read_lap;
  slot_t read_slot;
  logic  buffer_empty;
  logic  head_load;

  assign buffer_empty = (read_gray == write_gray_synced);
  assign head_load    = (~head_valid | pop) & ~buffer_empty;

  always_ff @(posedge core_clk) begin
    if (lane_hold) begin
      read_lap  <= 1'b0;
      read_slot <= '0;
      read_gray <= gray_code(1'b0, '0);
    end else if (head_load) begin
      read_slot <= next_slot(read_slot);
      read_gray <= gray_code(read_lap ^ (read_slot == slot_t'(EB_DEPTH - 1)), next_slot(read_slot));
      if (read_slot == slot_t'(EB_DEPTH - 1)) begin
        read_lap <= ~read_lap;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_hold) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // Load the head word, stable since before its write pointer crossed
  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_word <= slot_word[read_slot];
    end
  end

endmodule
