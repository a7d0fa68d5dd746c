// Behavioural model of the kit macro fakeram7_256x32, with the pins of its LEF
// A write stores the word (the kit's model ORs it into the old one). A read returns the
// stored word after the clock edge, and the output holds until the next read.
module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [31:0]      wd_in,
  output reg [31:0]  rd_out
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
