// Scalar unit against the reference model's vectors
module tb_scalar #(
  parameter bit EXTRA_STAGES = 1'b0
);

  // The eight-lane schedule spaces every dependent step a cycle further, and
  // its limits are exactly its own latencies.
  localparam int RECIP_LATENCY_LIMIT = EXTRA_STAGES ? 16 : 14;
  localparam int LAYERNORM_LATENCY_LIMIT = EXTRA_STAGES ? 37 : 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic req_kind = 1'b0;
  logic [25:0] req_sum = '0;
  logic signed [26:0] req_s1 = '0;
  logic [40:0] req_s2 = '0;
  logic [10:0] ln_len = '0;
  logic [23:0] ln_recip = '0;
  logic resp_valid;
  logic resp_kind;
  logic [15:0] recip_y;
  logic [4:0] recip_k;
  logic signed [15:0] mean;
  logic [15:0] rstd_y;
  logic [4:0] rstd_e;

  always #5 clk = !clk;

  nlu_scalar #(
    .EXTRA_STAGES(EXTRA_STAGES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_kind(req_kind),
    .req_sum(req_sum),
    .req_s1(req_s1),
    .req_s2(req_s2),
    .ln_len(ln_len),
    .ln_recip(ln_recip),
    .resp_valid(resp_valid),
    .resp_kind(resp_kind),
    .recip_y(recip_y),
    .recip_k(recip_k),
    .mean(mean),
    .rstd_y(rstd_y),
    .rstd_e(rstd_e)
  );

  // expected response of the request in flight
  typedef struct {
    logic kind;
    logic [15:0] recip_y;
    logic [4:0] recip_k;
    logic [15:0] mean;
    logic [15:0] rstd_y;
    logic [4:0] rstd_e;
  } response_t;

  response_t offered;
  response_t pending [$];
  response_t last_recip;
  response_t last_layernorm;
  logic seen_recip = 1'b0;
  logic seen_layernorm = 1'b0;
  int cycle = 0;
  int accepted_at = 0;
  int latency;
  int recip_latency = 0;
  int layernorm_latency = 0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // the output registers load while the reset holds the clock gates open
      pending.delete();
      seen_recip = 1'b0;
      seen_layernorm = 1'b0;
    end else begin
      // response fields and latency
      if (resp_valid === 1'b1) begin
        latency = cycle - 1 - accepted_at;
        if (pending.size() == 0) begin
          if (errors < 10) $display("ERROR response without a request");
          errors++;
        end else if (resp_kind !== pending[0].kind) begin
          if (errors < 10) $display("ERROR resp_kind %b, expected %b", resp_kind, pending[0].kind);
          errors++;
        end else if (pending[0].kind == 1'b0) begin
          if (recip_y !== pending[0].recip_y || recip_k !== pending[0].recip_k) begin
            if (errors < 10) $display("ERROR response %0d: y %h k %0d, expected %h %0d", checked, recip_y, recip_k, pending[0].recip_y, pending[0].recip_k);
            errors++;
          end
          if (latency > RECIP_LATENCY_LIMIT) begin
            if (errors < 10) $display("ERROR reciprocal latency %0d", latency);
            errors++;
          end
          if (latency > recip_latency) recip_latency = latency;
          last_recip = pending[0];
          seen_recip = 1'b1;
        end else begin
          if (mean !== pending[0].mean || rstd_y !== pending[0].rstd_y || rstd_e !== pending[0].rstd_e) begin
            if (errors < 10) $display("ERROR response %0d: mean %h y %h e %0d, expected %h %h %0d", checked, mean, rstd_y, rstd_e, pending[0].mean, pending[0].rstd_y, pending[0].rstd_e);
            errors++;
          end
          if (latency > LAYERNORM_LATENCY_LIMIT) begin
            if (errors < 10) $display("ERROR layer-norm latency %0d", latency);
            errors++;
          end
          if (latency > layernorm_latency) layernorm_latency = latency;
          last_layernorm = pending[0];
          seen_layernorm = 1'b1;
        end
        if (pending.size() != 0) void'(pending.pop_front());
        checked++;
      end

      // one request at a time
      if (pending.size() != 0 && req_ready === 1'b1) begin
        if (errors < 10) $display("ERROR req_ready high with a request in flight");
        errors++;
      end
      if (req_valid && req_ready) begin
        if (pending.size() != 0) begin
          if (errors < 10) $display("ERROR request accepted while one is in flight");
          errors++;
        end
        pending.push_back(offered);
        accepted_at <= cycle;
      end

      // outputs hold between responses
      if (seen_recip && !resp_valid && (recip_y !== last_recip.recip_y || recip_k !== last_recip.recip_k)) begin
        if (errors < 10) $display("ERROR reciprocal outputs changed between responses");
        errors++;
      end
      if (seen_layernorm && !resp_valid && (mean !== last_layernorm.mean || rstd_y !== last_layernorm.rstd_y || rstd_e !== last_layernorm.rstd_e)) begin
        if (errors < 10) $display("ERROR layer-norm outputs changed between responses");
        errors++;
      end
    end
  end

  // stimulus
  int file;
  int fields;
  int requests = 0;
  logic kind;
  logic [25:0] sum;
  logic [26:0] s1;
  logic [40:0] s2;
  logic [10:0] n;
  logic [23:0] recip;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "scalar.vec";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", kind, sum, s1, s2, n, recip,
                       offered.recip_y, offered.recip_k, offered.mean, offered.rstd_y, offered.rstd_e);
      if (fields != 11) break;
      offered.kind = kind;
      if ($urandom_range(1) == 0) begin
        req_valid = 1'b0;
        repeat ($urandom_range(3, 1)) @(negedge clk);
      end
      req_valid = 1'b1;
      req_kind = kind;
      req_sum = sum;
      req_s1 = s1;
      req_s2 = s2;
      ln_len = n;
      ln_recip = recip;
      while (!req_ready) @(negedge clk);
      @(negedge clk);
      requests++;
      if (requests == 100) begin
        // reset with a request in flight
        req_valid = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end
      req_valid = 1'b0;
      req_kind = 1'($urandom);
      req_sum = 26'($urandom);
      req_s1 = 27'($urandom);
      req_s2 = 41'({$urandom, $urandom});
    end
    while (pending.size() != 0) @(negedge clk);
    repeat (4) @(negedge clk);
    $fclose(file);
    if (errors == 0 && checked > 0) begin
      $display("PASS tb_scalar: %0d responses checked, latency %0d reciprocal, %0d layer norm", checked, recip_latency, layernorm_latency);
    end else begin
      $fatal(1, "FAIL tb_scalar: %0d errors, %0d checked", errors, checked);
    end
    $finish;
  end

endmodule
