// Sum of the exponentials of a softmax row, formed in pass one from the
// exponential lanes' outputs. It has its own lane tree, apart from the arrival
// trees, which take the next row at the same time. The row's last flag enters
// with the beat at the lanes' input and is delayed to meet the tree's result.
module nlu_exp_sum
  import nlu_pkg::*;
#(
  parameter int LANES = 8
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic tag_last,
  input logic in_valid,
  input logic [LANES*16-1:0] in_e,

  output logic sum_valid,
  output logic [25:0] sum
);

  localparam int LEVELS = $clog2(LANES);
  localparam int LEVELS_PER_STAGE = 3;
  localparam int TREE_STAGES = (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int DEPTH = EXP_LANE_STAGES + TREE_STAGES;

  logic [DEPTH-1:0] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else begin
      last <= {last[DEPTH-2:0], tag_last};
    end
  end

  // tree
  logic tree_valid;
  logic [15+LEVELS:0] tree_sum;

  nlu_add_tree #(
    .WIDTH(16),
    .LEAVES(LANES),
    .LEVELS_PER_STAGE(LEVELS_PER_STAGE),
    .SIGNED(0)
  ) u_tree (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_e),
    .out_valid(tree_valid),
    .out_sum(tree_sum)
  );

  // accumulator
  logic accumulate;
  logic accumulate_clk;
  logic fresh;

  assign accumulate = tree_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      sum_valid <= 1'b0;
    end else begin
      if (accumulate) begin
        fresh <= last[DEPTH-1];
      end
      sum_valid <= accumulate & last[DEPTH-1];
    end
  end

  nlu_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate | !rst_n),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sum <= (fresh ? 26'd0 : sum) + 26'(tree_sum);
  end

endmodule
