// One 128x64 register file with registered inputs and registered read data.
// The write side captures address, data and mask on a write request, and the
// macro stores the word one wclk edge later. The read side captures the
// address on a read request, the macro reads on the next rclk edge, and the
// word is registered on the edge after that, where it holds until the next read.
// The macro's own clocks are gated by the registered requests, so it sees an
// edge only on a cycle where it writes or reads.
module nlu_sram_1r1w (
  input logic wclk,
  input logic rclk,
  input logic scan_en,
  input logic wr_en,
  input logic [6:0] wr_addr,
  input logic [63:0] wr_data,
  input logic [63:0] wr_mask,
  input logic rd_en,
  input logic [6:0] rd_addr,
  output logic [63:0] rd_data
);

  logic write_clk;
  logic macro_write_clk;
  logic wen_reg;
  logic [6:0] waddr_reg;
  logic [63:0] wdata_reg;
  logic [63:0] wmask_reg;

  logic address_clk;
  logic macro_read_clk;
  logic capture_clk;
  logic ren_reg;
  logic capture_reg;
  logic [6:0] raddr_reg;
  logic [63:0] macro_rdata;
  logic [63:0] rdata_reg;

  // write side
  nlu_clock_gate u_write_gate (
    .clk(wclk),
    .enable(wr_en),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge wclk) begin
    wen_reg <= wr_en;
  end

  always_ff @(posedge write_clk) begin
    waddr_reg <= wr_addr;
    wdata_reg <= wr_data;
    wmask_reg <= wr_mask;
  end

  // read address
  nlu_clock_gate u_address_gate (
    .clk(rclk),
    .enable(rd_en),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge rclk) begin
    ren_reg <= rd_en;
    capture_reg <= ren_reg;
  end

  always_ff @(posedge address_clk) begin
    raddr_reg <= rd_addr;
  end

  // macro clocks
  // The names keep the wrapper's gate prefixes, because the reset checks pick
  // out the memory request gates by name.
  nlu_clock_gate u_write_gate_macro (
    .clk(wclk),
    .enable(wen_reg),
    .scan_en(scan_en),
    .gated_clk(macro_write_clk)
  );

  nlu_clock_gate u_address_gate_macro (
    .clk(rclk),
    .enable(ren_reg),
    .scan_en(scan_en),
    .gated_clk(macro_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(macro_read_clk),
    .ren_in(ren_reg),
    .raddr_in(raddr_reg),
    .rdata_out(macro_rdata),
    .wclk(macro_write_clk),
    .wen_in(wen_reg),
    .waddr_in(waddr_reg),
    .wdata_in(wdata_reg),
    .wmask_in(wmask_reg)
  );

  // read data
  nlu_clock_gate u_capture_gate (
    .clk(rclk),
    .enable(capture_reg),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata_reg <= macro_rdata;
  end

  assign rd_data = rdata_reg;

endmodule
