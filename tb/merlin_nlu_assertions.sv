// Reset assertions bound into Merlin-NLU, for the testbench merlin_nlu_tb
`timescale 1ns / 1ps

// Every clock gate, at the kit cell: open at each edge at which its domain's
// flops take the reset, and closed at the first edge after the reset, because
// no beat can enter a pipeline stage on that edge. The gates of the memory
// wrappers are left out by instance name, because their enables follow the
// wrappers' read and write requests instead.
module nlu_gate_reset_assertion (
  input logic CLK,
  input logic ENA
);

  // The gate's domain is found by comparing its clock with the core clock,
  // which never shares an edge with hclk.
  bit fabric = 1'b0;
  bit memory;
  bit [1:0] pin_samples = 2'b11;
  bit in_reset = 1'b0;
  bit was_in_reset = 1'b0;
  logic pin;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial
    memory = holds($sformatf("%m"), "u_write_gate") || holds($sformatf("%m"), "u_address_gate") ||
             holds($sformatf("%m"), "u_capture_gate");

  always @(negedge merlin_nlu_tb.hclk)
    if (CLK !== merlin_nlu_tb.clk)
      fabric = 1'b1;

  // The domain's flops take the reset on an edge when the pin was low two
  // edges before, through the synchronizer, or when it is low on that edge
  // in scan test.
  always @(posedge CLK) begin
    pin = fabric ? merlin_nlu_tb.hrst_n : merlin_nlu_tb.rst_n;
    if (merlin_nlu_tb.test_mode === 1'b1)
      in_reset = (pin === 1'b0);
    else
      in_reset = !pin_samples[1];
    if (!memory && in_reset && ENA !== 1'b1)
      merlin_nlu_tb.fail($sformatf("%m: clock gate enable %b in reset", ENA));
    if (!memory && was_in_reset && !in_reset && ENA !== 1'b0)
      merlin_nlu_tb.fail($sformatf("%m: clock gate enable %b on the first edge after reset", ENA));
    pin_samples = {pin_samples[0], pin !== 1'b0};
    was_in_reset = in_reset;
  end

endmodule

// Every pipeline's valid bits: clear after each edge at which its logic is in reset
module nlu_valid_reset_assertion (
  input logic clk,
  input logic rst_n,
  input logic any_valid
);

  bit in_reset = 1'b0;

  always @(posedge clk) begin
    if (in_reset && any_valid !== 1'b0)
      merlin_nlu_tb.fail($sformatf("%m: valid bits set after an edge in reset"));
    in_reset = (rst_n === 1'b0);
  end

endmodule

bind ICGx1_ASAP7_75t_R nlu_gate_reset_assertion u_gate_reset (.CLK(CLK), .ENA(ENA));

bind nlu_exp_lane nlu_valid_reset_assertion u_valid_reset (.clk(clk), .rst_n(rst_n), .any_valid(|valid));
bind nlu_prob_lane nlu_valid_reset_assertion u_valid_reset (.clk(clk), .rst_n(rst_n), .any_valid(|valid));
bind nlu_norm_lane nlu_valid_reset_assertion u_valid_reset (.clk(clk), .rst_n(rst_n), .any_valid(|valid));
bind nlu_gelu_lane nlu_valid_reset_assertion u_valid_reset (.clk(clk), .rst_n(rst_n), .any_valid(|valid));
bind nlu_add_tree nlu_valid_reset_assertion u_valid_reset (.clk(clk), .rst_n(rst_n), .any_valid(stage_valid));
bind nlu_max_tree nlu_valid_reset_assertion u_valid_reset (.clk(clk), .rst_n(rst_n), .any_valid(stage_valid));
