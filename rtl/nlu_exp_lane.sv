// Softmax exponential lane. The distance below the row max is scaled into an
// integer part z and a 12-bit fraction f, the fraction goes through the
// second-order polynomial for 2^-f, and the result is shifted right by z with
// rounding half up, giving exp(x - max) as UINT16. Every stage has its own
// clock gate opened by that stage's valid bit.
module nlu_exp_lane #(
  parameter bit CONFIG_COPY = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic signed [15:0] in_x,
  input logic signed [15:0] row_max,
  input logic [15:0] sm_scale,
  output logic out_valid,
  output logic [15:0] out_e
);

  localparam int STAGES = nlu_pkg::EXP_LANE_STAGES;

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

  // local copy of the row max
  (* keep *) logic signed [15:0] row_max_copy;

  always_ff @(posedge clk) begin
    row_max_copy <= row_max;
  end

  // scale, a local copy at eight lanes
  logic [15:0] scale;

  if (CONFIG_COPY) begin : g_config_copy
    (* keep *) logic [15:0] scale_copy;

    always_ff @(posedge clk) begin
      scale_copy <= sm_scale;
    end

    assign scale = scale_copy;
  end else begin : g_config
    assign scale = sm_scale;
  end

  // 1: distance below the row max, never negative
  logic [15:0] distance;
  logic [15:0] distance_1;

  assign distance = 16'(row_max_copy - in_x);

  always_ff @(posedge stage_clk[0]) begin
    distance_1 <= distance;
  end

  // 2 and 3: distance times the scale, split into z and f
  logic [23:0] scaled_low_2;
  logic [23:0] scaled_high_2;
  logic [31:0] scaled;
  logic underflow_3;
  logic [3:0] shift_3;
  logic [11:0] fraction_3;

  always_ff @(posedge stage_clk[1]) begin
    scaled_low_2 <= distance_1 * scale[7:0];
    scaled_high_2 <= distance_1 * scale[15:8];
  end

  assign scaled = 32'(scaled_low_2) + {scaled_high_2, 8'b0};

  always_ff @(posedge stage_clk[2]) begin
    underflow_3 <= scaled[31:20] != '0;
    shift_3 <= scaled[19:16];
    fraction_3 <= 12'(scaled >> 4);
  end

  // 4: first polynomial term, C1 + rhu(C2 f, 12)
  logic [24:0] linear;
  logic signed [15:0] slope_4;
  logic underflow_4;
  logic [3:0] shift_4;
  logic [11:0] fraction_4;

  assign linear = nlu_tables_pkg::EXP_C2 * fraction_3 + 25'd2048;

  always_ff @(posedge stage_clk[3]) begin
    slope_4 <= nlu_tables_pkg::EXP_C1 + $signed(16'(linear >> 12));
    underflow_4 <= underflow_3;
    shift_4 <= shift_3;
    fraction_4 <= fraction_3;
  end

  // 5: second term, slope times f
  logic signed [28:0] curve_5;
  logic underflow_5;
  logic [3:0] shift_5;

  always_ff @(posedge stage_clk[4]) begin
    curve_5 <= slope_4 * $signed({1'b0, fraction_4});
    underflow_5 <= underflow_4;
    shift_5 <= shift_4;
  end

  // 6: 2^-f in Q1.15, shifted right by z with rounding
  logic signed [15:0] curve_rounded;
  logic [15:0] power;
  logic [16:0] power_shifted;
  logic [15:0] exponential;

  // The rounded second term lies in -22019..0, so adding 32768 to it only
  // flips bit 15.
  assign curve_rounded = 16'((curve_5 + 29'sd2048) >>> 12);
  assign power = {!curve_rounded[15], curve_rounded[14:0]};
  assign power_shifted = {power, 1'b0} >> shift_5;
  assign exponential = 16'((power_shifted + 17'd1) >> 1);

  always_ff @(posedge stage_clk[5]) begin
    out_e <= underflow_5 ? '0 : exponential;
  end

endmodule
