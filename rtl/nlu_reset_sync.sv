// Reset synchronizer for one clock domain
module nlu_reset_sync #(
  parameter bit CELL_BYPASS = 1'b0
) (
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

  // Scan test takes the reset pin straight. At 8 lanes synthesis folded this
  // mux into a gate whose redundant term kept the raw reset live with
  // test_mode held at 0, so there it is built of kit cells, which keep the
  // reset pin behind a gate that test_mode closes.
  if (CELL_BYPASS) begin : g_cell_bypass
    logic test_mode_n;
    logic test_path_n;
    logic sync_path_n;

    INVx1_ASAP7_75t_R u_test_mode_n (
      .A(test_mode),
      .Y(test_mode_n)
    );

    NAND2x1_ASAP7_75t_R u_test_path (
      .A(test_mode),
      .B(rst_n_in),
      .Y(test_path_n)
    );

    NAND2x1_ASAP7_75t_R u_sync_path (
      .A(test_mode_n),
      .B(rst_n_synced),
      .Y(sync_path_n)
    );

    NAND2x1_ASAP7_75t_R u_select (
      .A(test_path_n),
      .B(sync_path_n),
      .Y(rst_n_out)
    );
  end else begin : g_bypass
    assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;
  end

endmodule
