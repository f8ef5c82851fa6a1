// Pipelined maximum tree, built as the reduce tree of the reference document
// Hardware Generators (section 10.6, Hardware Generation with Functional
// Programming). Each instance compares pairs over LEVELS_PER_STAGE
// levels, registers the partial maxima and hands them to a smaller copy of
// itself until one value is left. Leaves past LEAVES, up to the next power of
// two, hold the most negative value.
module nlu_max_tree #(
  parameter int WIDTH = 16,
  parameter int LEAVES = 8,
  parameter int LEVELS_PER_STAGE = 3
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic signed [LEAVES*WIDTH-1:0] in_data,
  output logic out_valid,
  output logic signed [WIDTH-1:0] out_max
);

  localparam int LEVELS = $clog2(LEAVES);
  localparam int STAGES = (LEVELS == 0) ? 1 : (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int STAGE_LEVELS = (LEVELS < LEVELS_PER_STAGE) ? LEVELS : LEVELS_PER_STAGE;
  localparam int NODES = 1 << LEVELS;
  localparam int GROUPS = NODES >> STAGE_LEVELS;

  // leaves, then pairwise maxima level by level
  for (genvar level = 0; level <= STAGE_LEVELS; level++) begin : g_level
    logic signed [WIDTH-1:0] node [NODES >> level];
    for (genvar index = 0; index < (NODES >> level); index++) begin : g_node
      if (level > 0) begin : g_compare
        logic signed [WIDTH-1:0] left;
        logic signed [WIDTH-1:0] right;
        assign left = g_level[level-1].node[2*index];
        assign right = g_level[level-1].node[2*index+1];
        assign node[index] = (left > right) ? left : right;
      end else if (index >= LEAVES) begin : g_pad
        assign node[index] = {1'b1, {(WIDTH-1){1'b0}}};
      end else begin : g_data
        assign node[index] = in_data[index*WIDTH +: WIDTH];
      end
    end
  end

  // stage register
  logic stage_valid;
  logic stage_clk;
  logic [GROUPS*WIDTH-1:0] stage_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  nlu_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_register
    always_ff @(posedge stage_clk) begin
      stage_max[group*WIDTH +: WIDTH] <= g_level[STAGE_LEVELS].node[group];
    end
  end

  // the remaining levels
  if (GROUPS == 1) begin : g_last
    assign out_valid = stage_valid;
    assign out_max = stage_max;
  end else begin : g_next
    nlu_max_tree #(
      .WIDTH(WIDTH),
      .LEAVES(GROUPS),
      .LEVELS_PER_STAGE(LEVELS_PER_STAGE)
    ) u_tree (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(stage_valid),
      .in_data(stage_max),
      .out_valid(out_valid),
      .out_max(out_max)
    );
  end

endmodule
