// GELU lane. The distance of |x| below the clip point is squared into the
// second-order erf term, which takes the sign of x and gets one added. x times
// that gain times the programmed output scale is rounded half up and saturated
// to INT8. The pipeline never stalls, and every stage has its own clock gate
// opened by that stage's valid bit.
module nlu_gelu_lane #(
  parameter bit CONFIG_COPY = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic in_valid,
  input logic signed [15:0] in_x,
  input logic [14:0] gelu_clip,
  input logic [15:0] gelu_c,
  input logic [15:0] gelu_one,
  input logic [15:0] gelu_mult,
  input logic [5:0] gelu_shift,
  output logic out_valid,
  output logic signed [7:0] out_y
);

  localparam int STAGES = nlu_pkg::GELU_LANE_STAGES;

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

  // configuration fields, local copies at eight lanes
  logic [14:0] clip;
  logic [15:0] erf_c;
  logic [15:0] one;
  logic [15:0] mult;
  logic [5:0] shift;

  // The copies load a cycle after the active set. A commit is applied only
  // while no beat is in flight, and the first beat after it reaches the lane
  // at least two cycles later, so no beat meets a stale copy.
  if (CONFIG_COPY) begin : g_config_copy
    (* keep *) logic [14:0] clip_copy;
    (* keep *) logic [15:0] erf_c_copy;
    (* keep *) logic [15:0] one_copy;
    (* keep *) logic [15:0] mult_copy;
    (* keep *) logic [5:0] shift_copy;

    always_ff @(posedge clk) begin
      clip_copy <= gelu_clip;
      erf_c_copy <= gelu_c;
      one_copy <= gelu_one;
      mult_copy <= gelu_mult;
      shift_copy <= gelu_shift;
    end

    assign clip = clip_copy;
    assign erf_c = erf_c_copy;
    assign one = one_copy;
    assign mult = mult_copy;
    assign shift = shift_copy;
  end else begin : g_config
    assign clip = gelu_clip;
    assign erf_c = gelu_c;
    assign one = gelu_one;
    assign mult = gelu_mult;
    assign shift = gelu_shift;
  end

  // 1: distance below the clip point, clip - min(|x|, clip)
  logic signed [15:0] below_positive;
  logic signed [15:0] below_negative;
  logic signed [15:0] below;
  logic [14:0] distance_1;
  logic signed [15:0] x_1;

  assign below_positive = $signed({1'b0, clip}) - in_x;
  assign below_negative = $signed({1'b0, clip}) + in_x;
  assign below = in_x[15] ? below_negative : below_positive;

  always_ff @(posedge stage_clk[0]) begin
    x_1 <= in_x;
    distance_1 <= below[15] ? '0 : below[14:0];
  end

  // 2 and 3: square of the distance, rounded to Q15
  logic [29:0] square_2;
  logic signed [15:0] x_2;
  logic [14:0] square_3;
  logic signed [15:0] x_3;

  always_ff @(posedge stage_clk[1]) begin
    x_2 <= x_1;
    square_2 <= distance_1 * distance_1;
  end

  always_ff @(posedge stage_clk[2]) begin
    x_3 <= x_2;
    square_3 <= 15'((square_2 + 30'd16384) >> 15);
  end

  // 4: erf term with the sign of x, plus one
  logic signed [17:0] erf;
  logic signed [17:0] gain;
  logic signed [17:0] gain_4;
  logic signed [15:0] x_4;

  assign erf = $signed({2'b00, erf_c}) - $signed({3'b000, square_3});
  assign gain = x_3[15] ? $signed({2'b00, one}) - erf : $signed({2'b00, one}) + erf;

  always_ff @(posedge stage_clk[3]) begin
    x_4 <= x_3;
    gain_4 <= gain;
  end

  // 5 and 6: x times gain
  logic signed [25:0] scaled_low_5;
  logic signed [24:0] scaled_high_5;
  logic signed [33:0] scaled_6;

  always_ff @(posedge stage_clk[4]) begin
    scaled_low_5 <= x_4 * $signed({1'b0, gain_4[8:0]});
    scaled_high_5 <= x_4 * $signed(gain_4[17:9]);
  end

  always_ff @(posedge stage_clk[5]) begin
    scaled_6 <= 34'(scaled_low_5) + (34'(scaled_high_5) <<< 9);
  end

  // 7 and 8: times the output scale
  logic signed [42:0] product_low_7;
  logic signed [42:0] product_high_7;
  logic signed [50:0] product_8;

  always_ff @(posedge stage_clk[6]) begin
    product_low_7 <= scaled_6 * $signed({1'b0, mult[7:0]});
    product_high_7 <= scaled_6 * $signed({1'b0, mult[15:8]});
  end

  always_ff @(posedge stage_clk[7]) begin
    product_8 <= 51'(product_low_7) + (51'(product_high_7) <<< 8);
  end

  // 9: round half up and saturate
  // The product is doubled before the shift, so that a shift of 0 keeps it and
  // the lowest bit left is the rounding bit.
  logic signed [51:0] shifted;
  logic signed [51:0] rounded;
  logic saturate_high;
  logic saturate_low;

  assign shifted = $signed({product_8, 1'b0}) >>> shift;
  assign rounded = (shifted + 52'sd1) >>> 1;
  assign saturate_high = !rounded[51] && (rounded[50:7] != '0);
  assign saturate_low = rounded[51] && (rounded[50:7] != '1);

  always_ff @(posedge stage_clk[8]) begin
    if (saturate_high) begin
      out_y <= 8'sd127;
    end else if (saturate_low) begin
      out_y <= 8'sh80;
    end else begin
      out_y <= rounded[7:0];
    end
  end

endmodule
