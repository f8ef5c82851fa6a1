// Maximum and adder trees against sums and maxima formed here
module tb_trees #(
  parameter int WIDTH = 16,
  parameter int LEAVES = 8,
  parameter int LEVELS_PER_STAGE = 3,
  parameter bit SIGNED = 1,
  parameter int BEATS = 5000
);

  localparam int LEVELS = $clog2(LEAVES);
  localparam int STAGES = (LEVELS == 0) ? 1 : (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int SUM_WIDTH = WIDTH + LEVELS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [LEAVES*WIDTH-1:0] in_data = '0;
  logic max_valid;
  logic signed [WIDTH-1:0] out_max;
  logic sum_valid;
  logic [SUM_WIDTH-1:0] out_sum;

  always #5 clk = !clk;

  nlu_max_tree #(
    .WIDTH(WIDTH),
    .LEAVES(LEAVES),
    .LEVELS_PER_STAGE(LEVELS_PER_STAGE)
  ) u_max (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(max_valid),
    .out_max(out_max)
  );

  nlu_add_tree #(
    .WIDTH(WIDTH),
    .LEAVES(LEAVES),
    .LEVELS_PER_STAGE(LEVELS_PER_STAGE),
    .SIGNED(SIGNED)
  ) u_add (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(sum_valid),
    .out_sum(out_sum)
  );

  // reference maximum and sum of one beat
  function automatic logic signed [WIDTH-1:0] maximum(logic [LEAVES*WIDTH-1:0] data);
    logic signed [WIDTH-1:0] result;
    result = data[WIDTH-1:0];
    for (int leaf = 1; leaf < LEAVES; leaf++) begin
      if ($signed(data[leaf*WIDTH +: WIDTH]) > result) result = data[leaf*WIDTH +: WIDTH];
    end
    return result;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] total(logic [LEAVES*WIDTH-1:0] data);
    logic [SUM_WIDTH-1:0] result;
    result = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (SIGNED) begin
        result = result + SUM_WIDTH'($signed(data[leaf*WIDTH +: WIDTH]));
      end else begin
        result = result + SUM_WIDTH'(data[leaf*WIDTH +: WIDTH]);
      end
    end
    return result;
  endfunction

  // scoreboard and latency check
  logic [WIDTH-1:0] expected_max [$];
  logic [SUM_WIDTH-1:0] expected_sum [$];
  logic [STAGES-1:0] sent = '0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      sent <= STAGES'({sent, in_valid});
      if (max_valid !== sent[STAGES-1] || sum_valid !== sent[STAGES-1]) begin
        if (errors < 10) $display("ERROR valid %b %b, expected %b", max_valid, sum_valid, sent[STAGES-1]);
        errors++;
      end
      if (max_valid === 1'b1) begin
        if (out_max !== expected_max[0] || out_sum !== expected_sum[0]) begin
          if (errors < 10) $display("ERROR beat %0d: max %h sum %h, expected %h %h", checked, out_max, out_sum, expected_max[0], expected_sum[0]);
          errors++;
        end
        void'(expected_max.pop_front());
        void'(expected_sum.pop_front());
        checked++;
      end
    end
  end

  // random beats with extreme leaves mixed in
  function automatic logic [WIDTH-1:0] leaf_value();
    case ($urandom_range(5))
      0: return {1'b1, {(WIDTH-1){1'b0}}};
      1: return {1'b0, {(WIDTH-1){1'b1}}};
      2: return '1;
      default: return WIDTH'({$urandom, $urandom});
    endcase
  endfunction

  initial begin
    if (u_max.STAGES != STAGES || u_add.STAGES != STAGES) $fatal(1, "STAGES %0d %0d, expected %0d", u_max.STAGES, u_add.STAGES, STAGES);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      in_valid = ($urandom_range(3) != 0);
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        in_data[leaf*WIDTH +: WIDTH] = leaf_value();
      end
      if (in_valid) begin
        expected_max.push_back(maximum(in_data));
        expected_sum.push_back(total(in_data));
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (STAGES + 2) @(negedge clk);
    if (errors == 0 && checked > 0 && expected_max.size() == 0) begin
      $display("PASS tb_trees WIDTH=%0d LEAVES=%0d LEVELS_PER_STAGE=%0d SIGNED=%0d: %0d beats, %0d stages", WIDTH, LEAVES, LEVELS_PER_STAGE, SIGNED, checked, STAGES);
    end else begin
      $fatal(1, "FAIL tb_trees: %0d errors, %0d checked, %0d missing", errors, checked, expected_max.size());
    end
    $finish;
  end

endmodule
