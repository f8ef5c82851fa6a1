// Exponential buffer. Pass one writes a row's exponentials in beat order from
// the lanes' output registers, so the write address is a counter, cleared when
// the pass starts. Pass two reads it at the sequencer's address. Lanes 0 to 3
// sit in u_sram_lo and lanes 4 to 7 in u_sram_hi.
module nlu_exp_buffer #(
  parameter int LANES = 8
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic wr_start,
  input logic wr_valid,
  input logic [LANES*16-1:0] wr_data,

  input logic [1:0] rd_en,
  input logic [6:0] rd_addr,
  output logic [127:0] rd_data
);

  localparam int SLOT_BITS = (LANES == 4) ? 8 : 7;

  logic [SLOT_BITS-1:0] slot;
  logic high;
  logic [1:0] wr_en;
  logic [127:0] wr_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (wr_start) begin
      slot <= '0;
    end else if (wr_valid) begin
      slot <= slot + 1'b1;
    end
  end

  // with four lanes the low slot bit picks the macro
  assign high = (LANES == 4) && slot[0];
  assign wr_en = !wr_valid ? 2'b00 : (LANES == 8) ? 2'b11 : high ? 2'b10 : 2'b01;
  assign wr_pair = {(8 / LANES){wr_data}};

  nlu_sram_1r1w u_sram_lo (
    .wclk(clk),
    .rclk(clk),
    .scan_en(scan_en),
    .wr_en(wr_en[0]),
    .wr_addr(slot[SLOT_BITS-1 -: 7]),
    .wr_data(wr_pair[63:0]),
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
    .wr_addr(slot[SLOT_BITS-1 -: 7]),
    .wr_data(wr_pair[127:64]),
    .wr_mask({64{1'b1}}),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr),
    .rd_data(rd_data[127:64])
  );

endmodule
