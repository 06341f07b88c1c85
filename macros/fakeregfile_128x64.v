// Behavioural model of fakeregfile_128x64, with the pins of its LEF and Liberty

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input  [6:0]      raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input  [6:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in
);

  reg [63:0] mem [0:127];

  // Read before write when both ports meet on one row
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write the masked bits only
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
