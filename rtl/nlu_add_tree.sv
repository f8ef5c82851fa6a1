// Pipelined adder tree, built as the reduce tree of the reference document
// Hardware Generators (section 10.6, Hardware Generation with Functional
// Programming). Each instance adds pairs over LEVELS_PER_STAGE
// levels, registers the partial sums and hands them to a smaller copy of itself
// until one sum is left. Sums grow by one bit a level, and leaves past LEAVES,
// up to the next power of two, are zero.
module nlu_add_tree #(
  parameter int WIDTH = 16,
  parameter int LEAVES = 8,
  parameter int LEVELS_PER_STAGE = 3,
  parameter bit SIGNED = 1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic [LEAVES*WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH+$clog2(LEAVES)-1:0] out_sum
);

  localparam int LEVELS = $clog2(LEAVES);
  localparam int STAGES = (LEVELS == 0) ? 1 : (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int STAGE_LEVELS = (LEVELS < LEVELS_PER_STAGE) ? LEVELS : LEVELS_PER_STAGE;
  localparam int NODES = 1 << LEVELS;
  localparam int GROUPS = NODES >> STAGE_LEVELS;
  localparam int STAGE_WIDTH = WIDTH + STAGE_LEVELS;

  // leaves widened to the stage width, then pairwise sums level by level
  for (genvar level = 0; level <= STAGE_LEVELS; level++) begin : g_level
    logic [STAGE_WIDTH-1:0] node [NODES >> level];
    for (genvar index = 0; index < (NODES >> level); index++) begin : g_node
      if (level > 0) begin : g_sum
        assign node[index] = g_level[level-1].node[2*index] + g_level[level-1].node[2*index+1];
      end else if (index >= LEAVES) begin : g_pad
        assign node[index] = '0;
      end else if (SIGNED) begin : g_signed
        assign node[index] = STAGE_WIDTH'($signed(in_data[index*WIDTH +: WIDTH]));
      end else begin : g_unsigned
        assign node[index] = STAGE_WIDTH'(in_data[index*WIDTH +: WIDTH]);
      end
    end
  end

  // stage register
  logic stage_valid;
  logic stage_clk;
  logic [GROUPS*STAGE_WIDTH-1:0] stage_sum;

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
      stage_sum[group*STAGE_WIDTH +: STAGE_WIDTH] <= g_level[STAGE_LEVELS].node[group];
    end
  end

  // the remaining levels
  if (GROUPS == 1) begin : g_last
    assign out_valid = stage_valid;
    assign out_sum = stage_sum;
  end else begin : g_next
    nlu_add_tree #(
      .WIDTH(STAGE_WIDTH),
      .LEAVES(GROUPS),
      .LEVELS_PER_STAGE(LEVELS_PER_STAGE),
      .SIGNED(SIGNED)
    ) u_tree (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(stage_valid),
      .in_data(stage_sum),
      .out_valid(out_valid),
      .out_sum(out_sum)
    );
  end

endmodule
