// Transmit FIFO

module tx_fifo (
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         tx_hold,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic [3:0]   read_pointer,
  output logic [127:0] phy_tx_data
);

  import llr_pkg::*;

  localparam int DEPTH = 8;

  localparam logic [127:0] FILLER = {OP_FILLER, 124'd0};

  function automatic logic [3:0] gray_code(input logic [3:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [3:0] gray_index(input logic [3:0] code);
    logic [3:0] index;
    index[3] = code[3];
    for (int b = 2; b >= 0; b--) begin
      index[b] = index[b+1] ^ code[b];
    end
    return index;
  endfunction

  // Select and reset the transmit clock

  logic tx_clock;
  logic tx_reset_n;
  logic tx_reset;

  clock_mux u_clock_mux_tx (
    .clk       (tx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clock)
  );

  reset_sync u_reset_sync_tx (
    .clk        (tx_clock),
    .reset_in_n (~tx_hold),
    .scan_mode  (scan_mode),
    .reset_n    (tx_reset_n)
  );

  assign tx_reset = ~tx_reset_n;

  // Declare the pointers

  logic [3:0] write_index;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_index;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;

  // Write in the core clock

  always_ff @(posedge core_clk) begin
    if (tx_hold) begin
      write_index <= '0;
      write_gray  <= '0;
    end else if (write_valid) begin
      write_index <= write_index + 4'd1;
      write_gray  <= gray_code(write_index + 4'd1);
    end
  end

  logic [127:0] slot_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic         slot_clock;
    logic [127:0] stored_data;

    clock_gate u_clock_gate_slot (
      .clk       (core_clk),
      .enable    (write_valid && (write_index[2:0] == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored_data <= write_data;
    end

    assign slot_data[i] = stored_data;
  end

  sync_cell #(
    .WIDTH (4)
  ) u_sync_read_pointer (
    .clk      (core_clk),
    .clear    (tx_hold),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // The framer counts its own stages against this pointer, which lags the
  // read side, so the FIFO is seen fuller than it is.
  assign read_pointer = gray_index(read_gray_synced);

  // Read in the transmit clock

  logic fifo_empty;

  sync_cell #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clk      (tx_clock),
    .clear    (tx_reset),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign fifo_empty = (read_gray == write_gray_synced);

  // Keep a one-hot copy of the read slot for a shallow multiplexer
  logic [DEPTH-1:0] read_select;
  logic [127:0]     read_data;

  always_ff @(posedge tx_clock) begin
    if (tx_reset) begin
      read_index  <= '0;
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (!fifo_empty) begin
      read_index  <= read_index + 4'd1;
      read_gray   <= gray_code(read_index + 4'd1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (slot_data[i] & {128{read_select[i]}});
    end
  end

  // Send filler when empty. A slot is read only after its pointer has crossed.
  always_ff @(posedge tx_clock) begin
    if (tx_reset || fifo_empty) begin
      phy_tx_data <= FILLER;
    end else begin
      phy_tx_data <= read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!tx_hold) begin
      assert (!(write_valid && (write_index - read_pointer) == 4'(DEPTH)))
        else $error("transmit FIFO written while seen full");
    end
  end

endmodule
