// Output ports of an eight-lane top, one line a clock cycle, for comparing two builds run for run
`timescale 1ns / 1ps

// The core outputs are written at every clk edge from the first edge that sees rst_n released, and the
// fabric outputs at every hclk edge from the first that sees hrst_n released. Each line holds the values
// just before the edge, the ones that the receiving logic captures, so the trace does not depend on how
// the two builds order their events within a time step.
module nlu_port_trace (
  input logic clk,
  input logic rst_n,
  input logic hclk,
  input logic hrst_n,
  input logic in_ready,
  input logic out_valid,
  input logic [63:0] out_data,
  input logic out_last,
  input logic ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic ahb_hresp
);

  int core_file = 0;
  int fabric_file = 0;
  longint core_cycle = -1;
  longint fabric_cycle = -1;

  initial begin
    string name;
    if ($value$plusargs("port_trace=%s", name)) begin
      core_file = $fopen(name, "w");
      if (core_file == 0)
        $fatal(1, "port trace: cannot open %s", name);
    end
    if ($value$plusargs("fabric_trace=%s", name)) begin
      fabric_file = $fopen(name, "w");
      if (fabric_file == 0)
        $fatal(1, "port trace: cannot open %s", name);
    end
  end

  // core clock
  always @(posedge clk) begin
    if (core_cycle < 0 && rst_n === 1'b1)
      core_cycle = 0;
    if (core_cycle >= 0) begin
      if (core_file != 0)
        $fdisplay(core_file, "%0d %b %b %h %b", core_cycle, in_ready, out_valid, out_data, out_last);
      core_cycle++;
    end
  end

  // fabric clock
  always @(posedge hclk) begin
    if (fabric_cycle < 0 && hrst_n === 1'b1)
      fabric_cycle = 0;
    if (fabric_cycle >= 0) begin
      if (fabric_file != 0)
        $fdisplay(fabric_file, "%0d %b %h %b", fabric_cycle, ahb_hreadyout, ahb_hrdata, ahb_hresp);
      fabric_cycle++;
    end
  end

  final begin
    if (core_file != 0)
      $fclose(core_file);
    if (fabric_file != 0)
      $fclose(fabric_file);
  end

endmodule

// The top is chosen when the bench is built, since a bind to a module that is not there only warns.
`ifndef PORT_TRACE_TOP
`define PORT_TRACE_TOP merlin_nlu_x8_1100
`endif

bind `PORT_TRACE_TOP nlu_port_trace u_port_trace (
  .clk(clk),
  .rst_n(rst_n),
  .hclk(hclk),
  .hrst_n(hrst_n),
  .in_ready(in_ready),
  .out_valid(out_valid),
  .out_data(out_data),
  .out_last(out_last),
  .ahb_hreadyout(ahb_hreadyout),
  .ahb_hrdata(ahb_hrdata),
  .ahb_hresp(ahb_hresp)
);
