// Exponential lane against the reference model's vectors
module tb_exp_lane #(
  parameter bit CONFIG_COPY = 1'b0
);

  localparam int STAGES = nlu_pkg::EXP_LANE_STAGES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [15:0] in_x = '0;
  logic signed [15:0] row_max = '0;
  logic [15:0] sm_scale = '0;
  logic out_valid;
  logic [15:0] out_e;

  always #5 clk = !clk;

  nlu_exp_lane #(
    .CONFIG_COPY(CONFIG_COPY)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_x(in_x),
    .row_max(row_max),
    .sm_scale(sm_scale),
    .out_valid(out_valid),
    .out_e(out_e)
  );

  // scoreboard and latency check
  logic [15:0] expected [$];
  logic [STAGES-1:0] sent = '0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      expected.delete();
    end else begin
      sent <= {sent[STAGES-2:0], in_valid};
      if (out_valid !== sent[STAGES-1]) begin
        if (errors < 10) $display("ERROR out_valid %b, expected %b", out_valid, sent[STAGES-1]);
        errors++;
      end
      if (out_valid === 1'b1) begin
        if (out_e !== expected[0]) begin
          if (errors < 10) $display("ERROR result %0d: out_e %h, expected %h", checked, out_e, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
        checked++;
      end
    end
  end

  // stimulus
  int file;
  int fields;
  int sent_count = 0;
  int group;
  int current_group = -1;
  logic [15:0] maximum;
  logic [15:0] scale;
  logic [15:0] x;
  logic [15:0] e;
  string path;

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_x = 16'($urandom);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "exp.vec";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    idle(4);
    rst_n = 1'b1;
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h\n", group, maximum, scale, x, e);
      if (fields != 5) break;
      if (group != current_group) begin
        idle(STAGES + 1);
        row_max = maximum;
        sm_scale = scale;
        current_group = group;
      end
      if ($urandom_range(3) == 0) idle($urandom_range(2, 1));
      @(negedge clk);
      in_valid = 1'b1;
      in_x = x;
      expected.push_back(e);
      sent_count++;
      if (sent_count == 1000) begin
        // reset with beats in flight, then go on with the next vector
        @(negedge clk);
        in_valid = 1'b0;
        rst_n = 1'b0;
        idle(2);
        rst_n = 1'b1;
      end
    end
    idle(STAGES + 2);
    $fclose(file);
    if (errors == 0 && checked > 0 && expected.size() == 0) begin
      $display("PASS tb_exp_lane: %0d results checked", checked);
    end else begin
      $fatal(1, "FAIL tb_exp_lane: %0d errors, %0d checked, %0d missing", errors, checked, expected.size());
    end
    $finish;
  end

endmodule
