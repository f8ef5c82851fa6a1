// Gamma and beta memories, written from the fabric clock and read on the core clock
module nlu_gamma_beta (
  input logic hclk,
  input logic clk,
  input logic scan_en,
  input logic wr_en,
  input logic wr_beta,
  input logic [6:0] wr_word,
  input logic wr_half,
  input logic [31:0] wr_data,
  input logic rd_en,
  input logic [6:0] rd_word,
  output logic [63:0] rd_gamma,
  output logic [63:0] rd_beta
);

  logic [63:0] write_data;
  logic [63:0] write_mask;

  // half 0 is elements 0 to 3 of the word, in the low bytes
  assign write_data = {wr_data, wr_data};
  assign write_mask = wr_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  nlu_sram_1r1w u_sram_gamma (
    .wclk(hclk),
    .rclk(clk),
    .scan_en(scan_en),
    .wr_en(wr_en & ~wr_beta),
    .wr_addr(wr_word),
    .wr_data(write_data),
    .wr_mask(write_mask),
    .rd_en(rd_en),
    .rd_addr(rd_word),
    .rd_data(rd_gamma)
  );

  nlu_sram_1r1w u_sram_beta (
    .wclk(hclk),
    .rclk(clk),
    .scan_en(scan_en),
    .wr_en(wr_en & wr_beta),
    .wr_addr(wr_word),
    .wr_data(write_data),
    .wr_mask(write_mask),
    .rd_en(rd_en),
    .rd_addr(rd_word),
    .rd_data(rd_beta)
  );

endmodule
