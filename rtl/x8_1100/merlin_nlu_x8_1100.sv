// Merlin-NLU at eight lanes, 1.1 GHz grade: release 2.0's block under its own name, so both macros can sit in one library
module merlin_nlu_x8_1100 (
  input logic clk,
  input logic rst_n,
  input logic hclk,
  input logic hrst_n,

  input logic in_valid,
  output logic in_ready,
  input logic [127:0] in_data,
  input logic in_last,
  input logic [1:0] in_mode,

  output logic out_valid,
  input logic out_ready,
  output logic [63:0] out_data,
  output logic out_last,

  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input logic scan_en,
  input logic test_mode,
  input logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  merlin_nlu #(
    .LANES(8),
    .SCAN_CHAINS(32)
  ) u_nlu (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_mode(in_mode),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
