// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer row;

  // The Liberty and LEF give no rule for reading the word that is being
  // written. The model returns the word's old contents on a write cycle.
  // After an edge without ce_in, rd_out is unknown, so that logic which
  // relies on a held output fails in simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {128{1'bx}};
        end
      end
    end else begin
      rd_out <= {128{1'bx}};
      if (ce_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {128{1'bx}};
        end
      end
    end
  end

endmodule
