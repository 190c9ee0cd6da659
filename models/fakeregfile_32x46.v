// Behavioural model of fakeregfile_32x46

module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] mem [0:31];
  integer row;

  // Write the bits selected by wmask_in; an unknown write enable or
  // address makes the whole array unknown.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (row = 0; row < 32; row = row + 1) begin
        mem[row] <= {46{1'bx}};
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
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
