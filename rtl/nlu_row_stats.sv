// Row statistics on arrival. Each beat of a buffered row feeds a max tree, a
// sum tree and, behind a two-stage squarer in each lane, a tree of squares.
// The tree results are lined up and folded into the running max, sum and sum
// of squares, so each single-cycle loop holds one comparison or one add.
module nlu_row_stats #(
  parameter int LANES = 8
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic in_valid,
  input logic in_last,
  input logic in_buffer,
  input logic [LANES*16-1:0] in_x,

  output logic stats_valid,
  output logic stats_buffer,
  output logic signed [15:0] row_max,
  output logic signed [26:0] row_sum,
  output logic [40:0] row_square_sum
);

  localparam int LEVELS = $clog2(LANES);
  localparam int LEVELS_PER_STAGE = 3;
  localparam int TREE_STAGES = (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int SQUARE_STAGES = 2;
  localparam int DEPTH = SQUARE_STAGES + TREE_STAGES;
  localparam int SUM_WIDTH = 16 + LEVELS;
  localparam int SQUARE_WIDTH = 31;
  localparam int SQUARE_SUM_WIDTH = SQUARE_WIDTH + LEVELS;

  // beat tags
  logic [SQUARE_STAGES-1:0] square_valid;
  logic [DEPTH-1:0] tag_last;
  logic [DEPTH-1:0] tag_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= '0;
      tag_last <= '0;
      tag_buffer <= '0;
    end else begin
      square_valid <= {square_valid[SQUARE_STAGES-2:0], in_valid};
      tag_last <= {tag_last[DEPTH-2:0], in_valid & in_last};
      tag_buffer <= {tag_buffer[DEPTH-2:0], in_buffer};
    end
  end

  // max and sum trees
  logic max_tree_valid;
  logic signed [15:0] max_tree_out;
  logic sum_tree_valid;
  logic [SUM_WIDTH-1:0] sum_tree_out;

  nlu_max_tree #(
    .WIDTH(16),
    .LEAVES(LANES),
    .LEVELS_PER_STAGE(LEVELS_PER_STAGE)
  ) u_max_tree (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_x),
    .out_valid(max_tree_valid),
    .out_max(max_tree_out)
  );

  nlu_add_tree #(
    .WIDTH(16),
    .LEAVES(LANES),
    .LEVELS_PER_STAGE(LEVELS_PER_STAGE),
    .SIGNED(1)
  ) u_sum_tree (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_x),
    .out_valid(sum_tree_valid),
    .out_sum(sum_tree_out)
  );

  // Both trees finish two cycles ahead of the squares, so their results wait
  // in two registers to meet them at the accumulators.
  logic max_held;
  logic sum_held;
  logic max_delay_1_clk;
  logic max_delay_2_clk;
  logic sum_delay_1_clk;
  logic sum_delay_2_clk;
  logic signed [15:0] max_delay_1;
  logic signed [15:0] max_delay_2;
  logic [SUM_WIDTH-1:0] sum_delay_1;
  logic [SUM_WIDTH-1:0] sum_delay_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_held <= 1'b0;
      sum_held <= 1'b0;
    end else begin
      max_held <= max_tree_valid;
      sum_held <= sum_tree_valid;
    end
  end

  nlu_clock_gate u_max_delay_1_gate (
    .clk(clk),
    .enable(max_tree_valid | !rst_n),
    .scan_en(scan_en),
    .gated_clk(max_delay_1_clk)
  );

  nlu_clock_gate u_max_delay_2_gate (
    .clk(clk),
    .enable(max_held | !rst_n),
    .scan_en(scan_en),
    .gated_clk(max_delay_2_clk)
  );

  nlu_clock_gate u_sum_delay_1_gate (
    .clk(clk),
    .enable(sum_tree_valid | !rst_n),
    .scan_en(scan_en),
    .gated_clk(sum_delay_1_clk)
  );

  nlu_clock_gate u_sum_delay_2_gate (
    .clk(clk),
    .enable(sum_held | !rst_n),
    .scan_en(scan_en),
    .gated_clk(sum_delay_2_clk)
  );

  always_ff @(posedge max_delay_1_clk) begin
    max_delay_1 <= max_tree_out;
  end

  always_ff @(posedge max_delay_2_clk) begin
    max_delay_2 <= max_delay_1;
  end

  always_ff @(posedge sum_delay_1_clk) begin
    sum_delay_1 <= sum_tree_out;
  end

  always_ff @(posedge sum_delay_2_clk) begin
    sum_delay_2 <= sum_delay_1;
  end

  // squarers, split on the high byte so each stage holds one 8-bit product
  logic product_clk;
  logic square_clk;
  logic [LANES*SQUARE_WIDTH-1:0] squares;

  nlu_clock_gate u_product_gate (
    .clk(clk),
    .enable(in_valid | !rst_n),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  nlu_clock_gate u_square_gate (
    .clk(clk),
    .enable(square_valid[0] | !rst_n),
    .scan_en(scan_en),
    .gated_clk(square_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_square
    logic signed [7:0] high;
    logic [7:0] low;
    logic signed [15:0] high_high;
    logic signed [16:0] high_low;
    logic [15:0] low_low;
    logic [SQUARE_WIDTH-1:0] square;

    assign high = in_x[16*lane+8 +: 8];
    assign low = in_x[16*lane +: 8];

    always_ff @(posedge product_clk) begin
      high_high <= high * high;
      high_low <= high * $signed({1'b0, low});
      low_low <= low * low;
    end

    assign square = SQUARE_WIDTH'((32'(high_high) <<< 16) + (32'(high_low) <<< 9) + $signed({16'd0, low_low}));

    always_ff @(posedge square_clk) begin
      squares[SQUARE_WIDTH*lane +: SQUARE_WIDTH] <= square;
    end
  end

  logic square_tree_valid;
  logic [SQUARE_SUM_WIDTH-1:0] square_tree_out;

  nlu_add_tree #(
    .WIDTH(SQUARE_WIDTH),
    .LEAVES(LANES),
    .LEVELS_PER_STAGE(LEVELS_PER_STAGE),
    .SIGNED(0)
  ) u_square_tree (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(square_valid[SQUARE_STAGES-1]),
    .in_data(squares),
    .out_valid(square_tree_valid),
    .out_sum(square_tree_out)
  );

  // accumulators
  logic accumulate;
  logic accumulate_clk;
  logic fresh;

  assign accumulate = square_tree_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      stats_valid <= 1'b0;
      stats_buffer <= 1'b0;
    end else begin
      if (accumulate) begin
        fresh <= tag_last[DEPTH-1];
      end
      stats_valid <= accumulate & tag_last[DEPTH-1];
      stats_buffer <= tag_buffer[DEPTH-1];
    end
  end

  nlu_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate | !rst_n),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (fresh || max_delay_2 > row_max) begin
      row_max <= max_delay_2;
    end
    row_sum <= (fresh ? 27'sd0 : row_sum) + 27'($signed(sum_delay_2));
    row_square_sum <= (fresh ? 41'd0 : row_square_sum) + 41'(square_tree_out);
  end

endmodule
