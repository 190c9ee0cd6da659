// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] mem [0:127];
  integer row;

  // Write the bits selected by wmask_in; an unknown write enable or
  // address makes the whole array unknown.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (row = 0; row < 128; row = row + 1) begin
        mem[row] <= {64{1'bx}};
      end
    end
  end

  // The Liberty and LEF give no rule for a read and a write of one row at
  // one edge. With rclk and wclk on one clock the read returns the row's
  // old contents. After an edge without ren_in, rdata_out is unknown.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
