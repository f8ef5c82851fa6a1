// Reset synchronizer for one clock domain
module nlu_reset_sync (
  input logic clk,
  input logic rst_n_in,
  input logic test_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  // Assertion is synchronized as well as release, so every flop and every
  // clock-gate enable in the domain changes on a clock edge. The reset must
  // therefore stay low for several cycles with the clock running.
  nlu_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(rst_n_synced)
  );

  // scan test takes the reset pin straight
  assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule
