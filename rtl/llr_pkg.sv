// Lebrija-LLR shared definitions

package llr_pkg;

  // elastic buffer depth in words, 12 to 24, set from the measured cell count
  localparam int EB_DEPTH = 17;

  // frame opcodes
  localparam logic [3:0] OP_IDLE            = 4'h0;
  localparam logic [3:0] OP_READ            = 4'h1;
  localparam logic [3:0] OP_WRITE           = 4'h2;
  localparam logic [3:0] OP_WRITE_DATA      = 4'h3;
  localparam logic [3:0] OP_READ_DATA       = 4'h4;
  localparam logic [3:0] OP_NAK             = 4'h5;
  localparam logic [3:0] OP_RESTART_REQUEST = 4'h6;
  localparam logic [3:0] OP_RESTART_CONFIRM = 4'h7;
  localparam logic [3:0] OP_FILLER          = 4'hF;

  // frame fields
  localparam int FRAME_BITS = 128;
  localparam int OPCODE_MSB = 127;
  localparam int OPCODE_LSB = 124;
  localparam int TAG_MSB    = 123;
  localparam int TAG_LSB    = 119;
  localparam int BEAT_MSB   = 118;
  localparam int BEAT_LSB   = 117;
  localparam int RESET_FLAG = 116;
  localparam int LOCK_FLAG  = 115;
  localparam int ACK_MSB    = 31;
  localparam int ACK_LSB    = 24;
  localparam int SEQ_MSB    = 23;
  localparam int SEQ_LSB    = 16;
  localparam int CRC_MSB    = 15;
  localparam int CRC_LSB    = 0;

  // training words carry 8'hBC, or 8'hBD once the sender's lanes are aligned
  localparam logic [6:0] TRAINING_MARK = 7'b1011110;

  // link states as STATUS shows them
  localparam logic [1:0] LINK_TRAINING = 2'd0;
  localparam logic [1:0] LINK_RESTART  = 2'd1;
  localparam logic [1:0] LINK_UP       = 2'd2;

  // CRC-16/CCITT of frame bits 127:16, bit 127 first, initial value 0xFFFF
  function automatic logic [15:0] crc16(input logic [111:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

endpackage
