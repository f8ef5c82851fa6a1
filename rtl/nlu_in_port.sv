// The input port frames the stream into rows, takes each row's mode from its
// first beat and closes the row at in_last or at the programmed length. It
// decides on a row before taking its first beat, so in_ready comes from a flop,
// masked by the reset, and no beat ever waits inside the block. With four lanes each beat leaves the
// arrival register as two half-beats on consecutive cycles.
module nlu_in_port
  import nlu_pkg::*;
#(
  parameter int LANES = 8,
  parameter int CREDIT_BITS = $clog2(OUT_FIFO_DEPTH + 1)
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic in_valid,
  output logic in_ready,
  input logic [127:0] in_data,
  input logic in_last,
  input logic [1:0] in_mode,

  input logic [7:0] sm_beats,
  input logic [7:0] ln_beats,
  input logic [7:0] gelu_beats,
  input logic cfg_valid,
  input logic close_request,
  input logic window_open,
  output logic core_idle,
  output logic length_error,
  output logic mode_error,

  input logic [1:0] buffer_release,
  input logic rows_pending,
  input logic [CREDIT_BITS-1:0] credits,
  input logic pass_reserve,
  input logic out_pop,
  output logic gelu_reserve,

  output logic arr_valid,
  output logic arr_first,
  output logic arr_last,
  output logic [1:0] arr_mode,
  output logic [6:0] arr_index,
  output logic arr_buffer,
  output logic [1:0] arr_macro,
  output logic [LANES*16-1:0] arr_x
);

  localparam bit SPLIT = (LANES == 4);

  // row state
  logic row_open;
  logic [1:0] row_mode;
  logic [6:0] row_count;
  logic row_buffer;
  logic last_buffered;
  logic [1:0] busy;
  logic split;

  // beat being offered
  logic take;
  logic first;
  logic [1:0] mode;
  logic [6:0] count;
  logic full;
  logic closing;
  logic buffered;
  logic alloc;

  // The ready flop clears only on the edge after the reset is asserted, so the
  // reset also masks the port, and no beat is taken on that edge.
  logic ready_reg;

  assign in_ready = ready_reg & rst_n;
  assign take = in_valid & in_ready;
  assign first = !row_open;
  assign mode = row_open ? row_mode : in_mode;
  assign count = row_open ? row_count : 7'd0;
  assign buffered = (mode == MODE_SOFTMAX) || (mode == MODE_LAYERNORM);
  assign alloc = busy[0];

  // The open row's length is known ahead, and a first beat closes its row
  // only if its mode has rows of one beat, so in_mode picks a flag, not a length.
  logic [7:0] open_beats;
  logic open_full;
  logic [3:0] single_beat;

  always_comb begin
    case (row_mode)
      MODE_SOFTMAX: open_beats = sm_beats;
      MODE_LAYERNORM: open_beats = ln_beats;
      MODE_GELU: open_beats = gelu_beats;
      default: open_beats = 8'(MAX_BEATS);
    endcase
  end

  assign open_full = ({1'b0, row_count} + 8'd1) == open_beats;
  assign single_beat = {1'b0, gelu_beats == 8'd1, ln_beats == 8'd1, sm_beats == 8'd1};
  assign full = row_open ? open_full : single_beat[in_mode];
  assign closing = in_last | full;

  // Credits after this edge. The take and the pop arrive late from the ports,
  // so both outcomes are compared ahead and they only pick one.
  logic [CREDIT_BITS-1:0] base;
  logic fits_after_pop;
  logic fits_same;
  logic fits_after_take;
  logic credit_ok;
  logic credits_empty;

  assign base = credits + CREDIT_BITS'(pass_reserve);
  assign fits_after_pop = base < CREDIT_BITS'(GELU_INFLIGHT_LIMIT + 1);
  assign fits_same = base < CREDIT_BITS'(GELU_INFLIGHT_LIMIT);
  assign fits_after_take = base < CREDIT_BITS'(GELU_INFLIGHT_LIMIT - 1);

  always_comb begin
    case ({gelu_reserve, out_pop})
      2'b01: begin
        credit_ok = fits_after_pop;
        credits_empty = (base == CREDIT_BITS'(1));
      end
      2'b10: begin
        credit_ok = fits_after_take;
        credits_empty = 1'b0;
      end
      default: begin
        credit_ok = fits_same;
        credits_empty = (base == '0);
      end
    endcase
  end

  // next state seen by the ready decision
  logic row_open_next;
  logic [1:0] row_mode_next;
  logic [1:0] busy_next;
  logic last_buffered_next;
  logic any_free;
  logic all_clear;
  logic gelu_order_ok;
  logic open_ok;
  logic all_ok;
  logic offered_ok;
  logic ready_next;

  assign row_open_next = take ? !closing : row_open;
  assign row_mode_next = take ? mode : row_mode;
  assign busy_next = (busy & ~buffer_release) | ((take && first && buffered) ? (2'b01 << alloc) : 2'b00);
  assign last_buffered_next = (take && first && mode != MODE_RESERVED) ? buffered : last_buffered;

  assign any_free = !(busy_next[0] && busy_next[1]);
  assign all_clear = !rows_pending && !arr_valid && !split && credits_empty;
  assign gelu_order_ok = !last_buffered_next || all_clear;
  assign open_ok = cfg_valid && !close_request && !window_open;
  assign all_ok = open_ok && any_free && credit_ok && gelu_order_ok;

  always_comb begin
    case (in_mode)
      MODE_SOFTMAX: offered_ok = any_free;
      MODE_LAYERNORM: offered_ok = any_free;
      MODE_GELU: offered_ok = credit_ok && gelu_order_ok;
      default: offered_ok = 1'b1;
    endcase
  end

  // A buffered row's close always drops in_ready for a cycle, and the port
  // then admits the next row by the mode it offers. After any other row the
  // port stays open only if every mode could go in.
  always_comb begin
    if (SPLIT && take) begin
      ready_next = 1'b0;
    end else if (row_open_next) begin
      ready_next = (row_mode_next == MODE_GELU) ? credit_ok : 1'b1;
    end else if (take && buffered) begin
      ready_next = 1'b0;
    end else if (in_ready || take) begin
      ready_next = all_ok;
    end else begin
      ready_next = open_ok && (all_ok || (in_valid && offered_ok));
    end
  end

  // framing and control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      row_open <= 1'b0;
      row_mode <= MODE_SOFTMAX;
      row_count <= '0;
      row_buffer <= 1'b0;
      last_buffered <= 1'b0;
      busy <= '0;
      length_error <= 1'b0;
      mode_error <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      ready_reg <= ready_next;
      row_open <= row_open_next;
      row_mode <= row_mode_next;
      busy <= busy_next;
      last_buffered <= last_buffered_next;
      if (take) begin
        row_count <= count + 7'd1;
        if (first) begin
          row_buffer <= alloc;
        end
      end
      length_error <= take && closing && (mode != MODE_RESERVED) && (in_last != full);
      mode_error <= take && first && (mode == MODE_RESERVED);
      core_idle <= !row_open && !in_ready && !arr_valid && !split && !rows_pending
        && (credits == '0) && !open_ok;
    end
  end

  assign gelu_reserve = take && (mode == MODE_GELU);

  // arrival register
  logic arr_load;
  logic arr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_valid <= 1'b0;
    end else if (take) begin
      arr_valid <= (mode != MODE_RESERVED);
    end else if (split) begin
      arr_valid <= (arr_mode != MODE_RESERVED);
    end else begin
      arr_valid <= 1'b0;
    end
  end

  assign arr_load = take || split;

  nlu_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(arr_load | !rst_n),
    .scan_en(scan_en),
    .gated_clk(arr_clk)
  );

  always_ff @(posedge arr_clk) begin
    if (take) begin
      arr_first <= first;
      arr_mode <= mode;
      arr_index <= count;
      arr_buffer <= first ? alloc : row_buffer;
    end else begin
      arr_first <= 1'b0;
    end
  end

  // beat split
  if (SPLIT) begin : g_split
    logic hold_last;
    logic hold_clk;
    logic [63:0] hold_x;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        split <= 1'b0;
      end else begin
        split <= take;
      end
    end

    nlu_clock_gate u_hold_gate (
      .clk(clk),
      .enable(take | !rst_n),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_x <= in_data[127:64];
      hold_last <= closing;
    end

    always_ff @(posedge arr_clk) begin
      if (take) begin
        arr_x <= in_data[63:0];
        arr_last <= 1'b0;
        arr_macro <= 2'b01;
      end else begin
        arr_x <= hold_x;
        arr_last <= hold_last;
        arr_macro <= 2'b10;
      end
    end
  end else begin : g_whole
    assign split = 1'b0;
    assign arr_macro = 2'b11;

    always_ff @(posedge arr_clk) begin
      arr_x <= in_data;
      arr_last <= closing;
    end
  end

endmodule
