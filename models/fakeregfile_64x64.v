// Behavioural model of the kit macro fakeregfile_64x64, with the pins of its LEF
// The kit ships a single-port model with other pin names. A read returns the stored word after
// the read clock edge and holds until the next read; a read of the address being written in
// the same cycle returns the old word.
module fakeregfile_64x64 (
  input              wclk,
  input              wen_in,
  input  [5:0]       waddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in,
  input              rclk,
  input              ren_in,
  input  [5:0]       raddr_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
