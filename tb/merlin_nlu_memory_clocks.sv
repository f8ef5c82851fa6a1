// Memory clock checker bound into Merlin-NLU, for the testbench merlin_nlu_tb
`timescale 1ns / 1ps

// Every memory macro: a rising rclk only with ren_in set, and a rising wclk
// only with wen_in set, outside scan shift
module nlu_memory_clock_assertion (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  // The requests come from flops on the ungated clocks, so they change in the
  // time step of the macro's own edge. We read them as they stood 1 ps earlier,
  // which is what the macro samples, whatever order the simulator takes.
  logic read_request;
  logic write_request;

  initial begin
    read_request = ren_in;
    write_request = wen_in;
  end

  always @(ren_in)
    read_request <= #1ps ren_in;

  always @(wen_in)
    write_request <= #1ps wen_in;

  always @(posedge rclk)
    if (rclk === 1'b1 && merlin_nlu_tb.scan_en === 1'b0 && read_request !== 1'b1)
      merlin_nlu_tb.fail($sformatf("%m: macro rclk edge with ren_in %b", read_request));

  always @(posedge wclk)
    if (wclk === 1'b1 && merlin_nlu_tb.scan_en === 1'b0 && write_request !== 1'b1)
      merlin_nlu_tb.fail($sformatf("%m: macro wclk edge with wen_in %b", write_request));

endmodule

bind fakeregfile_128x64 nlu_memory_clock_assertion u_memory_clocks (
  .rclk(rclk),
  .ren_in(ren_in),
  .wclk(wclk),
  .wen_in(wen_in)
);
