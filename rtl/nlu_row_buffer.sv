// One input row buffer: lanes 0 to 3 in u_sram_lo, lanes 4 to 7 in u_sram_hi, one word a beat
module nlu_row_buffer (
  input logic clk,
  input logic scan_en,

  input logic [1:0] wr_en,
  input logic [6:0] wr_addr,
  input logic [127:0] wr_data,

  input logic [1:0] rd_en,
  input logic [6:0] rd_addr,
  output logic [127:0] rd_data
);

  nlu_sram_1r1w u_sram_lo (
    .wclk(clk),
    .rclk(clk),
    .scan_en(scan_en),
    .wr_en(wr_en[0]),
    .wr_addr(wr_addr),
    .wr_data(wr_data[63:0]),
    .wr_mask({64{1'b1}}),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr),
    .rd_data(rd_data[63:0])
  );

  nlu_sram_1r1w u_sram_hi (
    .wclk(clk),
    .rclk(clk),
    .scan_en(scan_en),
    .wr_en(wr_en[1]),
    .wr_addr(wr_addr),
    .wr_data(wr_data[127:64]),
    .wr_mask({64{1'b1}}),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr),
    .rd_data(rd_data[127:64])
  );

endmodule
