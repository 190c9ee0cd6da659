// Frame checker

module frame_checker (
  input  logic         clk,
  input  logic         reset,
  input  logic         frame_valid,
  input  logic [127:0] frame_data,
  output logic         check_valid,
  output logic [127:0] check_frame,
  output logic         check_good,
  output logic         check_filler,
  output logic         check_training,
  output logic         check_sequenced,
  output logic         check_read_data,
  output logic         check_nak,
  output logic         check_restart_request,
  output logic         check_restart_confirm
);

  import llr_pkg::*;

  localparam int CHUNKS     = 4;
  localparam int CHUNK_BITS = 28;

  // Bit 112*i+j is set when frame bit j+16 enters CRC bit i
  function automatic logic [16*112-1:0] crc_masks();
    logic [16*112-1:0] masks;
    logic [15:0]       column;
    masks = '0;
    for (int j = 0; j < 112; j++) begin
      column = crc16(112'(1) << j) ^ crc16('0);
      for (int i = 0; i < 16; i++) begin
        masks = masks | ((16*112)'(column[i]) << (112*i + j));
      end
    end
    return masks;
  endfunction

  localparam logic [16*112-1:0] CRC_MASK = crc_masks();
  localparam logic [15:0] CRC_ZERO = crc16('0);

  // Compute partial CRCs and decode

  logic [CHUNKS-1:0][15:0] partial_crc;
  logic [CHUNKS-1:0]       partial_zero;
  logic [127:0]            first_frame;
  logic                    first_valid;
  logic                    first_training;
  logic [15:0]             opcode_hot;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= frame_valid;
    end
  end

  logic [CHUNKS-1:0][15:0] chunk_crc;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign chunk_crc[c][i] = ^(frame_data[16 + CHUNK_BITS*c +: CHUNK_BITS]
                                 & CRC_MASK[112*i + CHUNK_BITS*c +: CHUNK_BITS]);
    end
  end

  // Valid bits qualify both stages, so the registers load every cycle
  always_ff @(posedge clk) begin
    first_frame    <= frame_data;
    first_training <= (frame_data[127:121] == TRAINING_MARK);
    partial_crc    <= chunk_crc;
    for (int op = 0; op < 16; op++) begin
      opcode_hot[op] <= (frame_data[OPCODE_MSB:OPCODE_LSB] == 4'(op));
    end
    for (int c = 0; c < CHUNKS; c++) begin
      partial_zero[c] <= (frame_data[31*c +: 31] == '0);
    end
  end

  // Compare the CRC and classify the frame

  logic [15:0] crc_value;

  always_comb begin
    crc_value = CRC_ZERO;
    for (int c = 0; c < CHUNKS; c++) begin
      crc_value = crc_value ^ partial_crc[c];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_frame           <= first_frame;
    check_training        <= first_training;
    check_filler          <= opcode_hot[OP_FILLER] && (&partial_zero);
    check_good            <= (crc_value == first_frame[CRC_MSB:CRC_LSB]) && (|opcode_hot[7:0]);
    check_sequenced       <= |opcode_hot[OP_READ_DATA:OP_READ];
    check_read_data       <= opcode_hot[OP_READ_DATA];
    check_nak             <= opcode_hot[OP_NAK];
    check_restart_request <= opcode_hot[OP_RESTART_REQUEST];
    check_restart_confirm <= opcode_hot[OP_RESTART_CONFIRM];
  end

endmodule

