// Layer-norm output lane. The distance from the mean is multiplied by the
// inverse root mantissa and shifted by 3 + e to INT16, then multiplied by
// gamma, shifted by the programmed output shift and added to beta, with
// rounding half up and saturation at both steps. Every stage has its own clock
// gate opened by that stage's valid bit.
module nlu_norm_lane #(
  parameter bit CONFIG_COPY = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic signed [15:0] in_x,
  input logic signed [7:0] in_gamma,
  input logic signed [7:0] in_beta,
  input logic signed [15:0] mean,
  input logic [15:0] rstd_y,
  input logic [4:0] rstd_e,
  input logic [3:0] ln_shift,
  output logic out_valid,
  output logic signed [7:0] out_y
);

  localparam int STAGES = nlu_pkg::NORM_LANE_STAGES;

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

  // local copies of the row scalars
  (* keep *) logic signed [15:0] mean_copy;
  (* keep *) logic [15:0] rstd_y_copy;
  (* keep *) logic [4:0] rstd_e_copy;

  always_ff @(posedge clk) begin
    mean_copy <= mean;
    rstd_y_copy <= rstd_y;
    rstd_e_copy <= rstd_e;
  end

  // output shift, a local copy at eight lanes
  logic [3:0] shift;

  if (CONFIG_COPY) begin : g_config_copy
    (* keep *) logic [3:0] shift_copy;

    always_ff @(posedge clk) begin
      shift_copy <= ln_shift;
    end

    assign shift = shift_copy;
  end else begin : g_config
    assign shift = ln_shift;
  end

  // gamma and beta ride along
  logic signed [7:0] gamma_1;
  logic signed [7:0] gamma_2;
  logic signed [7:0] gamma_3;
  logic signed [7:0] gamma_4;
  logic signed [7:0] beta_1;
  logic signed [7:0] beta_2;
  logic signed [7:0] beta_3;
  logic signed [7:0] beta_4;
  logic signed [7:0] beta_5;

  // 1: distance from the mean
  logic signed [16:0] centered_1;

  always_ff @(posedge stage_clk[0]) begin
    centered_1 <= in_x - mean_copy;
    gamma_1 <= in_gamma;
    beta_1 <= in_beta;
  end

  // 2 and 3: times the inverse root mantissa
  logic signed [25:0] product_low_2;
  logic signed [25:0] product_high_2;
  logic signed [33:0] product_3;

  always_ff @(posedge stage_clk[1]) begin
    product_low_2 <= centered_1 * $signed({1'b0, rstd_y_copy[7:0]});
    product_high_2 <= centered_1 * $signed({1'b0, rstd_y_copy[15:8]});
    gamma_2 <= gamma_1;
    beta_2 <= beta_1;
  end

  always_ff @(posedge stage_clk[2]) begin
    product_3 <= 34'(product_low_2) + (34'(product_high_2) <<< 8);
    gamma_3 <= gamma_2;
    beta_3 <= beta_2;
  end

  // 4: round half up at bit 3 + e, saturate to INT16
  // Two bits of the fixed shift of 3 are wired, so only e goes through the
  // shifter, and the lowest bit left is the rounding bit.
  logic signed [31:0] normal_shifted;
  logic signed [31:0] normal_rounded;
  logic signed [15:0] normal_4;

  assign normal_shifted = 32'(product_3 >>> 2) >>> rstd_e_copy;
  assign normal_rounded = (normal_shifted + 32'sd1) >>> 1;

  always_ff @(posedge stage_clk[3]) begin
    if (!normal_rounded[31] && normal_rounded[30:15] != '0) begin
      normal_4 <= 16'sh7fff;
    end else if (normal_rounded[31] && normal_rounded[30:15] != '1) begin
      normal_4 <= 16'sh8000;
    end else begin
      normal_4 <= normal_rounded[15:0];
    end
    gamma_4 <= gamma_3;
    beta_4 <= beta_3;
  end

  // 5: times gamma
  logic signed [23:0] weighted_5;

  always_ff @(posedge stage_clk[4]) begin
    weighted_5 <= normal_4 * gamma_4;
    beta_5 <= beta_4;
  end

  // 6: round half up at the output shift, add beta, saturate to INT8
  // The rounding half and beta are added in one sum at twice the scale.
  logic signed [24:0] weighted_shifted;
  logic signed [25:0] biased;
  logic signed [24:0] result;

  assign weighted_shifted = $signed({weighted_5, 1'b0}) >>> shift;
  assign biased = 26'(weighted_shifted) + 26'sd1 + (26'(beta_5) <<< 1);
  assign result = 25'(biased >>> 1);

  always_ff @(posedge stage_clk[5]) begin
    if (!result[24] && result[23:7] != '0) begin
      out_y <= 8'sd127;
    end else if (result[24] && result[23:7] != '1) begin
      out_y <= 8'sh80;
    end else begin
      out_y <= result[7:0];
    end
  end

endmodule
