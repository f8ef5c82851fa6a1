// Scalar unit. It takes one request at a time, either the Newton reciprocal of
// a softmax sum or the mean and Newton inverse root of a layer-norm row, and
// runs it as a fixed sequence of steps on one shared 28 by 28 bit multiplier
// of two stages. The second stage adds a rounding offset and, where a product
// is wider than the multiplier, the previous result, so wide products are
// formed exactly in two halves.
//
// With EXTRA_STAGES the steps are decoded a cycle ahead, the operands are
// registered in front of the multiplier, and y, the mean and the response are
// taken from the result register. Each dependent step then waits a cycle
// longer, so the schedule has its own table.
module nlu_scalar #(
  parameter bit EXTRA_STAGES = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic req_valid,
  output logic req_ready,
  input logic req_kind,
  input logic [25:0] req_sum,
  input logic signed [26:0] req_s1,
  input logic [40:0] req_s2,
  input logic [10:0] ln_len,
  input logic [23:0] ln_recip,
  output logic resp_valid,
  output logic resp_kind,
  output logic [15:0] recip_y,
  output logic [4:0] recip_k,
  output logic signed [15:0] mean,
  output logic [15:0] rstd_y,
  output logic [4:0] rstd_e
);

  localparam logic KIND_RECIP = 1'b0;
  localparam int SUM_WIDTH = 78;
  localparam int RESULT_WIDTH = 60;
  localparam int STEP_BITS = EXTRA_STAGES ? 6 : 5;

  typedef enum logic [2:0] {
    A_S1,
    A_S2_HIGH,
    A_S2_LOW,
    A_RESULT_HIGH,
    A_RESULT_LOW,
    A_Y,
    A_MANTISSA
  } operand_a_t;

  typedef enum logic [2:0] {
    B_RECIP,
    B_LENGTH,
    B_S1,
    B_Y,
    B_RESULT
  } operand_b_t;

  typedef enum logic [1:0] {
    ADD_NONE,
    ADD_RESULT,
    ADD_RESULT_26,
    ADD_RESULT_27
  } addend_t;

  typedef enum logic [2:0] {
    OFFSET_ZERO,
    OFFSET_TWO,
    OFFSET_BIT_14,
    OFFSET_BIT_15,
    OFFSET_BIT_23,
    OFFSET_RECIP,
    OFFSET_RSQRT
  } offset_t;

  typedef enum logic [2:0] {
    SHIFT_0,
    SHIFT_14,
    SHIFT_15,
    SHIFT_16,
    SHIFT_24
  } shift_t;

  // request
  logic busy;
  logic [STEP_BITS-1:0] step;
  logic accept;
  logic request_clk;
  logic kind;
  logic [25:0] sum;
  logic signed [26:0] s1;
  logic [40:0] s2;
  logic [10:0] length;
  logic [23:0] recip;

  assign req_ready = !busy;
  assign accept = req_valid && !busy;

  nlu_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    kind <= req_kind;
    sum <= req_sum;
    s1 <= req_s1;
    s2 <= req_s2;
    length <= ln_len;
    recip <= ln_recip;
  end

  // step sequence
  logic decode_busy;
  logic decode_kind;
  logic [STEP_BITS-1:0] decode_step;
  logic decoded_issue;
  logic decoded_finish;
  logic decoded_to_y;
  logic decoded_to_mean;
  operand_a_t decoded_operand_a;
  operand_b_t decoded_operand_b;
  logic decoded_negate;
  addend_t decoded_addend;
  offset_t decoded_offset;
  shift_t decoded_shift;
  logic decoded_clamp_half;
  logic decoded_normalize_sum;
  logic decoded_seed_recip;
  logic decoded_normalize_exponent;
  logic decoded_normalize_mantissa;
  logic decoded_seed_rsqrt;
  logic issue;
  logic issue_finish;
  logic issue_to_y;
  logic issue_to_mean;
  logic issue_negate;
  addend_t issue_addend;
  offset_t issue_offset;
  shift_t issue_shift;
  logic issue_clamp_half;
  logic normalize_sum;
  logic seed_recip;
  logic normalize_exponent;
  logic normalize_mantissa;
  logic seed_rsqrt;
  logic finish;

  // What each step issues. The early table runs the same operations, spaced
  // so that every operand sits in a register a cycle before its step, and
  // starts the layer-norm steps at 1 because the request registers load on
  // the accepting edge.
  if (EXTRA_STAGES) begin : g_early_schedule
    always_comb begin
      decoded_issue = 1'b0;
      decoded_finish = 1'b0;
      decoded_to_y = 1'b0;
      decoded_to_mean = 1'b0;
      decoded_operand_a = A_Y;
      decoded_operand_b = B_Y;
      decoded_negate = 1'b0;
      decoded_addend = ADD_NONE;
      decoded_offset = OFFSET_ZERO;
      decoded_shift = SHIFT_0;
      decoded_clamp_half = 1'b0;
      decoded_normalize_sum = 1'b0;
      decoded_seed_recip = 1'b0;
      decoded_normalize_exponent = 1'b0;
      decoded_normalize_mantissa = 1'b0;
      decoded_seed_rsqrt = 1'b0;
      if (decode_busy && decode_kind == KIND_RECIP) begin
        case (decode_step)
          // sum to k and mantissa M, then the seed
          6'd0: decoded_normalize_sum = 1'b1;
          6'd1: decoded_seed_recip = 1'b1;
          // q = rhu(2^32 - M y, 16)
          6'd3, 6'd10: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_MANTISSA;
            decoded_operand_b = B_Y;
            decoded_negate = 1'b1;
            decoded_offset = OFFSET_RECIP;
            decoded_shift = SHIFT_16;
          end
          // y = min(rhu(y q, 15), 0xFFFF)
          6'd6, 6'd13: begin
            decoded_issue = 1'b1;
            decoded_finish = (decode_step == 6'd13);
            decoded_to_y = 1'b1;
            decoded_operand_a = A_Y;
            decoded_operand_b = B_RESULT;
            decoded_offset = OFFSET_BIT_14;
            decoded_shift = SHIFT_15;
          end
          default: ;
        endcase
      end else if (decode_busy) begin
        case (decode_step)
          // mean = rhu(S1 r, 24), saturated
          6'd1: begin
            decoded_issue = 1'b1;
            decoded_to_mean = 1'b1;
            decoded_operand_a = A_S1;
            decoded_operand_b = B_RECIP;
            decoded_offset = OFFSET_BIT_23;
            decoded_shift = SHIFT_24;
          end
          // v = n S2 - S1 S1, with S2 in two halves
          6'd2: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_S2_HIGH;
            decoded_operand_b = B_LENGTH;
          end
          6'd3: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_S2_LOW;
            decoded_operand_b = B_LENGTH;
            decoded_addend = ADD_RESULT_27;
          end
          6'd4: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_S1;
            decoded_operand_b = B_S1;
            decoded_negate = 1'b1;
            decoded_addend = ADD_RESULT;
            decoded_offset = OFFSET_TWO;
          end
          // var_n = rhu(v r, 24), then var_q = rhu(var_n r, 16), each in two halves
          6'd7, 6'd11: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_RESULT_HIGH;
            decoded_operand_b = B_RECIP;
          end
          6'd8: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_RESULT_LOW;
            decoded_operand_b = B_RECIP;
            decoded_addend = ADD_RESULT_26;
            decoded_offset = OFFSET_BIT_23;
            decoded_shift = SHIFT_24;
          end
          6'd12: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_RESULT_LOW;
            decoded_operand_b = B_RECIP;
            decoded_addend = ADD_RESULT_26;
            decoded_offset = OFFSET_BIT_15;
            decoded_shift = SHIFT_16;
          end
          // e and mantissa of var_q, then the seed
          6'd14: decoded_normalize_exponent = 1'b1;
          6'd15: decoded_normalize_mantissa = 1'b1;
          6'd16: decoded_seed_rsqrt = 1'b1;
          // s = rhu(y y, 15)
          6'd18, 6'd28: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_Y;
            decoded_operand_b = B_Y;
            decoded_offset = OFFSET_BIT_14;
            decoded_shift = SHIFT_15;
          end
          // u = 3 * 32768 - rhu(m s, 14)
          6'd21, 6'd31: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_MANTISSA;
            decoded_operand_b = B_RESULT;
            decoded_negate = 1'b1;
            decoded_offset = OFFSET_RSQRT;
            decoded_shift = SHIFT_14;
          end
          // y = min(rhu(y u, 16), 32768)
          6'd24, 6'd34: begin
            decoded_issue = 1'b1;
            decoded_finish = (decode_step == 6'd34);
            decoded_to_y = 1'b1;
            decoded_operand_a = A_Y;
            decoded_operand_b = B_RESULT;
            decoded_offset = OFFSET_BIT_15;
            decoded_shift = SHIFT_16;
            decoded_clamp_half = 1'b1;
          end
          default: ;
        endcase
      end
    end
  end else begin : g_schedule
    always_comb begin
      decoded_issue = 1'b0;
      decoded_finish = 1'b0;
      decoded_to_y = 1'b0;
      decoded_to_mean = 1'b0;
      decoded_operand_a = A_Y;
      decoded_operand_b = B_Y;
      decoded_negate = 1'b0;
      decoded_addend = ADD_NONE;
      decoded_offset = OFFSET_ZERO;
      decoded_shift = SHIFT_0;
      decoded_clamp_half = 1'b0;
      decoded_normalize_sum = 1'b0;
      decoded_seed_recip = 1'b0;
      decoded_normalize_exponent = 1'b0;
      decoded_normalize_mantissa = 1'b0;
      decoded_seed_rsqrt = 1'b0;
      if (decode_busy && decode_kind == KIND_RECIP) begin
        case (decode_step)
          // sum to k and mantissa M, then the seed
          5'd0: decoded_normalize_sum = 1'b1;
          5'd1: decoded_seed_recip = 1'b1;
          // q = rhu(2^32 - M y, 16)
          5'd2, 5'd6: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_MANTISSA;
            decoded_operand_b = B_Y;
            decoded_negate = 1'b1;
            decoded_offset = OFFSET_RECIP;
            decoded_shift = SHIFT_16;
          end
          // y = min(rhu(y q, 15), 0xFFFF)
          5'd4, 5'd8: begin
            decoded_issue = 1'b1;
            decoded_finish = (decode_step == 5'd8);
            decoded_to_y = 1'b1;
            decoded_operand_a = A_Y;
            decoded_operand_b = B_RESULT;
            decoded_offset = OFFSET_BIT_14;
            decoded_shift = SHIFT_15;
          end
          default: ;
        endcase
      end else if (decode_busy) begin
        case (decode_step)
          // mean = rhu(S1 r, 24), saturated
          5'd0: begin
            decoded_issue = 1'b1;
            decoded_to_mean = 1'b1;
            decoded_operand_a = A_S1;
            decoded_operand_b = B_RECIP;
            decoded_offset = OFFSET_BIT_23;
            decoded_shift = SHIFT_24;
          end
          // v = n S2 - S1 S1, with S2 in two halves
          5'd1: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_S2_HIGH;
            decoded_operand_b = B_LENGTH;
          end
          5'd2: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_S2_LOW;
            decoded_operand_b = B_LENGTH;
            decoded_addend = ADD_RESULT_27;
          end
          5'd3: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_S1;
            decoded_operand_b = B_S1;
            decoded_negate = 1'b1;
            decoded_addend = ADD_RESULT;
            decoded_offset = OFFSET_TWO;
          end
          // var_n = rhu(v r, 24), then var_q = rhu(var_n r, 16), each in two halves
          5'd5, 5'd8: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_RESULT_HIGH;
            decoded_operand_b = B_RECIP;
          end
          5'd6: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_RESULT_LOW;
            decoded_operand_b = B_RECIP;
            decoded_addend = ADD_RESULT_26;
            decoded_offset = OFFSET_BIT_23;
            decoded_shift = SHIFT_24;
          end
          5'd9: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_RESULT_LOW;
            decoded_operand_b = B_RECIP;
            decoded_addend = ADD_RESULT_26;
            decoded_offset = OFFSET_BIT_15;
            decoded_shift = SHIFT_16;
          end
          // e and mantissa of var_q, then the seed
          5'd11: decoded_normalize_exponent = 1'b1;
          5'd12: decoded_normalize_mantissa = 1'b1;
          5'd13: decoded_seed_rsqrt = 1'b1;
          // s = rhu(y y, 15)
          5'd14, 5'd20: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_Y;
            decoded_operand_b = B_Y;
            decoded_offset = OFFSET_BIT_14;
            decoded_shift = SHIFT_15;
          end
          // u = 3 * 32768 - rhu(m s, 14)
          5'd16, 5'd22: begin
            decoded_issue = 1'b1;
            decoded_operand_a = A_MANTISSA;
            decoded_operand_b = B_RESULT;
            decoded_negate = 1'b1;
            decoded_offset = OFFSET_RSQRT;
            decoded_shift = SHIFT_14;
          end
          // y = min(rhu(y u, 16), 32768)
          5'd18, 5'd24: begin
            decoded_issue = 1'b1;
            decoded_finish = (decode_step == 5'd24);
            decoded_to_y = 1'b1;
            decoded_operand_a = A_Y;
            decoded_operand_b = B_RESULT;
            decoded_offset = OFFSET_BIT_15;
            decoded_shift = SHIFT_16;
            decoded_clamp_half = 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // The early decode looks at the step after this edge, and its outputs are
  // registered, so the multiplier's controls come straight from flops.
  if (EXTRA_STAGES) begin : g_early_decode
    assign decode_busy = rst_n && (accept || (busy && !finish));
    assign decode_kind = accept ? req_kind : kind;
    assign decode_step = accept ? '0 : ((busy && !finish) ? step + 1'b1 : step);

    always_ff @(posedge clk) begin
      issue <= decoded_issue;
      issue_finish <= decoded_finish;
      issue_to_y <= decoded_to_y;
      issue_to_mean <= decoded_to_mean;
      issue_negate <= decoded_negate;
      issue_addend <= decoded_addend;
      issue_offset <= decoded_offset;
      issue_shift <= decoded_shift;
      issue_clamp_half <= decoded_clamp_half;
      normalize_sum <= decoded_normalize_sum;
      seed_recip <= decoded_seed_recip;
      normalize_exponent <= decoded_normalize_exponent;
      normalize_mantissa <= decoded_normalize_mantissa;
      seed_rsqrt <= decoded_seed_rsqrt;
    end
  end else begin : g_decode
    assign decode_busy = busy;
    assign decode_kind = kind;
    assign decode_step = step;
    assign issue = decoded_issue;
    assign issue_finish = decoded_finish;
    assign issue_to_y = decoded_to_y;
    assign issue_to_mean = decoded_to_mean;
    assign issue_negate = decoded_negate;
    assign issue_addend = decoded_addend;
    assign issue_offset = decoded_offset;
    assign issue_shift = decoded_shift;
    assign issue_clamp_half = decoded_clamp_half;
    assign normalize_sum = decoded_normalize_sum;
    assign seed_recip = decoded_seed_recip;
    assign normalize_exponent = decoded_normalize_exponent;
    assign normalize_mantissa = decoded_normalize_mantissa;
    assign seed_rsqrt = decoded_seed_rsqrt;
  end

  // multiplier first stage: two half products
  logic [RESULT_WIDTH-1:0] result;
  logic [15:0] y;
  logic [15:0] mantissa;
  logic [4:0] exponent;
  logic signed [27:0] operand_a;
  logic signed [27:0] operand_b;

  // operands, registered in front of the multiplier with the early decode
  if (EXTRA_STAGES) begin : g_operand_register
    logic operand_clk;

    nlu_clock_gate u_operand_gate (
      .clk(clk),
      .enable(decoded_issue || !rst_n),
      .scan_en(scan_en),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      case (decoded_operand_a)
        A_S1: operand_a <= 28'(s1);
        A_S2_HIGH: operand_a <= 28'(s2[40:27]);
        A_S2_LOW: operand_a <= {1'b0, s2[26:0]};
        A_RESULT_HIGH: operand_a <= 28'(result[51:26]);
        A_RESULT_LOW: operand_a <= 28'(result[25:0]);
        A_MANTISSA: operand_a <= 28'(mantissa);
        default: operand_a <= 28'(y);
      endcase
    end

    always_ff @(posedge operand_clk) begin
      case (decoded_operand_b)
        B_RECIP: operand_b <= 28'(recip);
        B_LENGTH: operand_b <= 28'(length);
        B_S1: operand_b <= 28'(s1);
        B_RESULT: operand_b <= 28'(result[16:0]);
        default: operand_b <= 28'(y);
      endcase
    end
  end else begin : g_operand_select
    always_comb begin
      case (decoded_operand_a)
        A_S1: operand_a = 28'(s1);
        A_S2_HIGH: operand_a = 28'(s2[40:27]);
        A_S2_LOW: operand_a = {1'b0, s2[26:0]};
        A_RESULT_HIGH: operand_a = 28'(result[51:26]);
        A_RESULT_LOW: operand_a = 28'(result[25:0]);
        A_MANTISSA: operand_a = 28'(mantissa);
        default: operand_a = 28'(y);
      endcase
    end

    always_comb begin
      case (decoded_operand_b)
        B_RECIP: operand_b = 28'(recip);
        B_LENGTH: operand_b = 28'(length);
        B_S1: operand_b = 28'(s1);
        B_RESULT: operand_b = 28'(result[16:0]);
        default: operand_b = 28'(y);
      endcase
    end
  end

  logic multiply_valid;
  logic multiply_finish;
  logic multiply_to_y;
  logic multiply_to_mean;
  logic multiply_clk;
  logic signed [42:0] multiply_low;
  logic signed [41:0] multiply_high;
  logic multiply_negate;
  addend_t multiply_addend;
  offset_t multiply_offset;
  shift_t multiply_shift;
  logic multiply_clamp_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_finish <= 1'b0;
      multiply_to_y <= 1'b0;
      multiply_to_mean <= 1'b0;
    end else begin
      multiply_valid <= issue;
      multiply_finish <= issue_finish;
      multiply_to_y <= issue_to_y;
      multiply_to_mean <= issue_to_mean;
    end
  end

  nlu_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(issue || !rst_n),
    .scan_en(scan_en),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_low <= operand_a * $signed({1'b0, operand_b[13:0]});
    multiply_high <= operand_a * $signed(operand_b[27:14]);
    multiply_negate <= issue_negate;
    multiply_addend <= issue_addend;
    multiply_offset <= issue_offset;
    multiply_shift <= issue_shift;
    multiply_clamp_half <= issue_clamp_half;
  end

  // multiplier second stage: halves, addend and offset in one sum
  // A negated product is formed as the complement of both halves plus two.
  logic signed [SUM_WIDTH-1:0] low_term;
  logic signed [SUM_WIDTH-1:0] high_term;
  logic signed [SUM_WIDTH-1:0] addend;
  logic signed [SUM_WIDTH-1:0] offset;
  logic signed [SUM_WIDTH-1:0] total;
  logic signed [RESULT_WIDTH-1:0] field;

  assign low_term = SUM_WIDTH'(multiply_low) ^ {SUM_WIDTH{multiply_negate}};
  assign high_term = (SUM_WIDTH'(multiply_high) <<< 14) ^ {SUM_WIDTH{multiply_negate}};

  always_comb begin
    case (multiply_addend)
      ADD_RESULT: addend = SUM_WIDTH'(result);
      ADD_RESULT_26: addend = SUM_WIDTH'(result) << 26;
      ADD_RESULT_27: addend = SUM_WIDTH'(result) << 27;
      default: addend = '0;
    endcase
  end

  always_comb begin
    case (multiply_offset)
      OFFSET_TWO: offset = SUM_WIDTH'(2);
      OFFSET_BIT_14: offset = SUM_WIDTH'(1) << 14;
      OFFSET_BIT_15: offset = SUM_WIDTH'(1) << 15;
      OFFSET_BIT_23: offset = SUM_WIDTH'(1) << 23;
      // 2^32 + 2^15, plus two for the negated product
      OFFSET_RECIP: offset = SUM_WIDTH'(64'h1_0000_8002);
      // 3 * 32768 * 2^14 + 2^13 - 1, plus two for the negated product
      OFFSET_RSQRT: offset = SUM_WIDTH'(64'h6000_2001);
      default: offset = '0;
    endcase
  end

  assign total = low_term + high_term + addend + offset;

  always_comb begin
    case (multiply_shift)
      SHIFT_14: field = RESULT_WIDTH'(total >>> 14);
      SHIFT_15: field = RESULT_WIDTH'(total >>> 15);
      SHIFT_16: field = RESULT_WIDTH'(total >>> 16);
      SHIFT_24: field = RESULT_WIDTH'(total >>> 24);
      default: field = RESULT_WIDTH'(total);
    endcase
  end

  // results
  logic result_clk;

  nlu_clock_gate u_result_gate (
    .clk(clk),
    .enable(multiply_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= field;
  end

  // source of y, the mean and the response
  logic [RESULT_WIDTH-1:0] product;
  logic product_valid;
  logic product_finish;
  logic product_to_y;
  logic product_to_mean;
  logic product_clamp_half;

  // With the extra stages they load from the result register a cycle later,
  // so the broadcast values start at a flop.
  if (EXTRA_STAGES) begin : g_result_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product_valid <= 1'b0;
        product_finish <= 1'b0;
        product_to_y <= 1'b0;
        product_to_mean <= 1'b0;
      end else begin
        product_valid <= multiply_valid;
        product_finish <= multiply_finish;
        product_to_y <= multiply_to_y;
        product_to_mean <= multiply_to_mean;
      end
    end

    always_ff @(posedge result_clk) begin
      product_clamp_half <= multiply_clamp_half;
    end

    assign product = result;
  end else begin : g_sum
    assign product = field;
    assign product_valid = multiply_valid;
    assign product_finish = multiply_finish;
    assign product_to_y = multiply_to_y;
    assign product_to_mean = multiply_to_mean;
    assign product_clamp_half = multiply_clamp_half;
  end

  // mean, held until the response
  logic signed [15:0] mean_held;
  logic mean_clk;

  nlu_clock_gate u_mean_gate (
    .clk(clk),
    .enable((product_valid && product_to_mean) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    if (!product[RESULT_WIDTH-1] && product[RESULT_WIDTH-2:15] != '0) begin
      mean_held <= 16'sh7fff;
    end else if (product[RESULT_WIDTH-1] && product[RESULT_WIDTH-2:15] != '1) begin
      mean_held <= 16'sh8000;
    end else begin
      mean_held <= product[15:0];
    end
  end

  // Newton estimate y, from a seed table or from the multiplier
  logic [15:0] y_limit;
  logic [15:0] y_update;
  logic [15:0] rsqrt_table [64];
  logic [15:0] y_next;
  logic y_clk;

  assign y_limit = product_clamp_half ? 16'd32768 : 16'hffff;
  assign y_update = (product[RESULT_WIDTH-1:16] != '0 || product[15:0] > y_limit) ? y_limit : product[15:0];

  // The mantissa of var_q is at least 2^14, so the seed index is 0..47. The
  // table is padded to 64 entries, so that a mantissa left by reset still
  // reads a defined value.
  for (genvar index = 0; index < 64; index++) begin : g_rsqrt_table
    assign rsqrt_table[index] = nlu_tables_pkg::RSQRT_SEED[(index < 48) ? index : 0];
  end

  always_comb begin
    if (seed_recip) begin
      y_next = nlu_tables_pkg::RECIP_SEED[mantissa[14:9]];
    end else if (seed_rsqrt) begin
      y_next = rsqrt_table[mantissa[15:10] - 6'd16];
    end else begin
      y_next = y_update;
    end
  end

  nlu_clock_gate u_y_gate (
    .clk(clk),
    .enable(seed_recip || seed_rsqrt || (product_valid && product_to_y) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge y_clk) begin
    y <= y_next;
  end

  // leading one of the softmax sum, k in 15..25, and the mantissa M
  logic [4:0] sum_exponent;
  logic [15:0] sum_mantissa;

  always_comb begin
    sum_exponent = 5'd15;
    for (int position = 16; position < 26; position++) begin
      if (sum[position]) begin
        sum_exponent = 5'(position);
      end
    end
  end

  assign sum_mantissa = 16'(sum >> (sum_exponent - 5'd15));

  // half the leading-one position of var_q, and its even-shifted mantissa
  // A zero variance counts as one, so its mantissa is 2^14 and e is 0.
  logic [4:0] variance_exponent;
  logic [15:0] variance_shifted;
  logic [15:0] variance_mantissa;

  always_comb begin
    variance_exponent = '0;
    for (int pair = 1; pair < RESULT_WIDTH / 2; pair++) begin
      if (result[2*pair+1] || result[2*pair]) begin
        variance_exponent = 5'(pair);
      end
    end
  end

  assign variance_shifted = 16'({result, 14'b0} >> {exponent, 1'b0});
  assign variance_mantissa = (result == '0) ? 16'd16384 : variance_shifted;

  logic exponent_clk;
  logic mantissa_clk;

  nlu_clock_gate u_exponent_gate (
    .clk(clk),
    .enable(normalize_sum || normalize_exponent || !rst_n),
    .scan_en(scan_en),
    .gated_clk(exponent_clk)
  );

  nlu_clock_gate u_mantissa_gate (
    .clk(clk),
    .enable(normalize_sum || normalize_mantissa || !rst_n),
    .scan_en(scan_en),
    .gated_clk(mantissa_clk)
  );

  always_ff @(posedge exponent_clk) begin
    exponent <= normalize_sum ? sum_exponent : variance_exponent;
  end

  always_ff @(posedge mantissa_clk) begin
    mantissa <= normalize_sum ? sum_mantissa : variance_mantissa;
  end

  // control and response
  assign finish = product_valid && product_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      resp_valid <= 1'b0;
      resp_kind <= 1'b0;
    end else begin
      resp_valid <= finish;
      if (accept) begin
        busy <= 1'b1;
        step <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 5'd1;
      end
      if (finish) begin
        resp_kind <= kind;
      end
    end
  end

  logic recip_out_clk;
  logic rstd_out_clk;

  nlu_clock_gate u_recip_out_gate (
    .clk(clk),
    .enable((finish && kind == KIND_RECIP) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(recip_out_clk)
  );

  nlu_clock_gate u_rstd_out_gate (
    .clk(clk),
    .enable((finish && kind != KIND_RECIP) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(rstd_out_clk)
  );

  always_ff @(posedge recip_out_clk) begin
    recip_y <= y_update;
    recip_k <= exponent;
  end

  always_ff @(posedge rstd_out_clk) begin
    mean <= mean_held;
    rstd_y <= y_update;
    rstd_e <= exponent;
  end

endmodule
