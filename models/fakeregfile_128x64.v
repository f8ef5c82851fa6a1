// Simulation model of the ASAP7 fakeregfile_128x64 register file, from its Liberty view
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output reg [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] memory [0:127];

  // read, held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // write, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
