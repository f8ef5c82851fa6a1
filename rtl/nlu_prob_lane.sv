// Softmax probability lane: the exponential times the reciprocal of the sum,
// shifted right by k + 8 with rounding half up and saturated to UINT8
module nlu_prob_lane (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic [15:0] in_e,
  input logic [15:0] recip_y,
  input logic [4:0] recip_k,
  output logic out_valid,
  output logic [7:0] out_p
);

  localparam int STAGES = nlu_pkg::PROB_LANE_STAGES;

  // valid bits and stage clocks
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign stage_enable = {valid[STAGES-2:0], in_valid} | {STAGES{!rst_n}};
  assign out_valid = valid[STAGES-1];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    nlu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // local copy of the reciprocal
  (* keep *) logic [15:0] recip_y_copy;
  (* keep *) logic [4:0] recip_k_copy;

  always_ff @(posedge clk) begin
    recip_y_copy <= recip_y;
    recip_k_copy <= recip_k;
  end

  // 1 and 2: exponential times reciprocal
  logic [23:0] product_low_1;
  logic [23:0] product_high_1;
  logic [31:0] product_2;

  always_ff @(posedge stage_clk[0]) begin
    product_low_1 <= in_e * recip_y_copy[7:0];
    product_high_1 <= in_e * recip_y_copy[15:8];
  end

  always_ff @(posedge stage_clk[1]) begin
    product_2 <= 32'(product_low_1) + {product_high_1, 8'b0};
  end

  // 3: round half up at bit k + 8 and saturate
  // The fixed part of the shift (7) is wired, so only k goes through the
  // shifter, and the lowest bit left is the rounding bit.
  logic [24:0] shifted;
  logic [24:0] rounded;

  assign shifted = 25'(product_2 >> 7) >> recip_k_copy;
  assign rounded = (shifted + 25'd1) >> 1;

  always_ff @(posedge stage_clk[2]) begin
    out_p <= (rounded[24:8] != '0) ? 8'd255 : rounded[7:0];
  end

endmodule
