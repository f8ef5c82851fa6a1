// Configuration copies of the eight-lane lanes, checked against the active set for the testbench merlin_nlu_tb
`timescale 1ns / 1ps

// One lane's copies. Whenever a beat enters the lane or is inside it, every
// copy must equal the field that the active set drives. The checker also
// reports the shortest distance seen from a change of the active set to the
// next beat that enters the lane.
module nlu_config_copy_check #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic entering,
  input logic busy,
  input logic [WIDTH-1:0] copy,
  input logic [WIDTH-1:0] field
);

  longint cycle = 0;
  longint changed_at = -1;
  longint nearest = -1;
  logic [WIDTH-1:0] last_field;

  always @(posedge clk) begin
    cycle++;
    if (field !== last_field)
      changed_at = cycle;
    if ((entering === 1'b1 || busy === 1'b1) && copy !== field)
      merlin_nlu_tb.fail($sformatf("%m: copy %h with a beat in the lane, active set %h", copy, field));
    if (entering === 1'b1 && changed_at >= 0 && (nearest < 0 || cycle - changed_at < nearest)) begin
      nearest = cycle - changed_at;
      $display("%m: a beat entered %0d cycles after the active set changed", nearest);
    end
    last_field = field;
  end

endmodule

bind nlu_gelu_lane nlu_config_copy_check #(
  .WIDTH(69)
) u_config_copy_check (
  .clk(clk),
  .entering(in_valid),
  .busy(|valid),
  .copy({clip, erf_c, one, mult, shift}),
  .field({gelu_clip, gelu_c, gelu_one, gelu_mult, gelu_shift})
);

bind nlu_norm_lane nlu_config_copy_check #(
  .WIDTH(4)
) u_config_copy_check (
  .clk(clk),
  .entering(in_valid),
  .busy(|valid),
  .copy(shift),
  .field(ln_shift)
);

bind nlu_exp_lane nlu_config_copy_check #(
  .WIDTH(16)
) u_config_copy_check (
  .clk(clk),
  .entering(in_valid),
  .busy(|valid),
  .copy(scale),
  .field(sm_scale)
);
