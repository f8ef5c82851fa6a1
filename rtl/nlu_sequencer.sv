// The sequencer keeps a descriptor for each row buffer and a queue of the
// buffered rows in arrival order. Two read engines run side by side: pass one
// takes a softmax row from its row buffer through the exponential lanes, and
// the output pass sends rows out strictly in order, softmax from the
// exponential buffer and layer norm from its row buffer with gamma and beta.
// The scalar unit gets one request at a time, and every broadcast value is
// held in a register of its own for a whole pass.
module nlu_sequencer
  import nlu_pkg::*;
#(
  parameter int LANES = 8,
  parameter int CREDIT_BITS = $clog2(OUT_FIFO_DEPTH + 1)
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic arr_valid,
  input logic arr_first,
  input logic arr_last,
  input logic [1:0] arr_mode,
  input logic [6:0] arr_index,
  input logic arr_buffer,
  output logic rows_pending,
  output logic [1:0] buffer_release,

  input logic stats_valid,
  input logic stats_buffer,
  input logic signed [15:0] stats_max,
  input logic signed [26:0] stats_sum,
  input logic [40:0] stats_square_sum,
  input logic sum_valid,

  output logic req_valid,
  input logic req_ready,
  output logic req_kind,
  output logic signed [26:0] req_s1,
  output logic [40:0] req_s2,
  input logic resp_valid,
  input logic resp_kind,
  input logic [15:0] resp_recip_y,
  input logic [4:0] resp_recip_k,
  input logic signed [15:0] resp_mean,
  input logic [15:0] resp_rstd_y,
  input logic [4:0] resp_rstd_e,

  input logic [CREDIT_BITS-1:0] credits,
  output logic pass_reserve,

  output logic [1:0][1:0] row_rd_en,
  output logic [1:0][6:0] row_rd_addr,
  output logic [1:0] exp_rd_en,
  output logic [6:0] exp_rd_addr,
  output logic gb_rd_en,
  output logic [6:0] gb_rd_word,
  output logic exp_start,

  output logic exp_valid,
  output logic exp_last,
  output logic exp_source,
  output logic exp_high,
  output logic signed [15:0] row_max,

  output logic prob_valid,
  output logic prob_last,
  output logic prob_high,
  output logic [15:0] recip_y,
  output logic [4:0] recip_k,

  output logic norm_valid,
  output logic norm_last,
  output logic norm_source,
  output logic norm_high,
  output logic signed [15:0] mean,
  output logic [15:0] rstd_y,
  output logic [4:0] rstd_e
);

  localparam int SLOT_BITS = (LANES == 4) ? 8 : 7;
  localparam int TAGS = SRAM_READ_STAGES;
  localparam int DRAIN = SRAM_READ_STAGES + NORM_LANE_STAGES;
  localparam int DRAIN_BITS = $clog2(DRAIN + 1);
  localparam int PROB_START = DRAIN - (NORM_LANE_STAGES - PROB_LANE_STAGES);

  // A slot is a beat at eight lanes and a half-beat at four, where the low bit
  // picks the macro of the pair.
  function automatic logic [SLOT_BITS-1:0] last_slot(input logic [6:0] beat);
    if (LANES == 4) begin
      last_slot = SLOT_BITS'({beat, 1'b1});
    end else begin
      last_slot = SLOT_BITS'(beat);
    end
  endfunction

  function automatic logic [1:0] macro_enable(input logic high);
    if (LANES == 8) begin
      macro_enable = 2'b11;
    end else begin
      macro_enable = high ? 2'b10 : 2'b01;
    end
  endfunction

  // arrival events
  logic arrive;
  logic arrive_last;

  assign arrive = arr_valid && arr_first && !arr_mode[1];
  assign arrive_last = arr_valid && arr_last && !arr_mode[1];

  // buffer descriptors
  logic [1:0] occupied;
  logic [1:0] is_norm;
  logic [1:0] stats_done;
  logic [1:0] wait_pass_one;
  logic [1:0] norm_requested;
  logic [1:0] norm_ready;
  logic [6:0] last_beat [2];
  logic older;
  logic [1:0] occupied_next;

  // row queue, entry 0 is the oldest
  logic [1:0] queue_count;
  logic [2:0] queue_norm;
  logic [2:0] queue_buffer;
  logic head_norm;
  logic head_buffer;

  assign head_norm = queue_norm[0];
  assign head_buffer = queue_buffer[0];
  assign rows_pending = (queue_count != 2'd0);

  // pass one
  logic p1_active;
  logic p1_buffer;
  logic [SLOT_BITS-1:0] p1_slot;
  logic [SLOT_BITS-1:0] p1_last_slot;
  logic p1_pick;
  logic p1_start;
  logic p1_issue;
  logic p1_end;
  logic p1_high;

  assign p1_pick = wait_pass_one[older] ? older : !older;
  assign p1_issue = p1_active;
  assign p1_end = p1_issue && (p1_slot == p1_last_slot);
  assign p1_high = (LANES == 4) && p1_slot[0];

  // exponential buffer
  logic exp_busy;
  logic exp_summed;
  logic exp_requested;
  logic exp_ready;
  logic [6:0] exp_last_beat;

  assign p1_start = !p1_active && !exp_busy && wait_pass_one[p1_pick] && stats_done[p1_pick];
  assign exp_start = p1_start;

  // output pass
  logic out_active;
  logic out_norm;
  logic out_buffer;
  logic [SLOT_BITS-1:0] out_slot;
  logic [SLOT_BITS-1:0] out_last_slot;
  logic [DRAIN_BITS-1:0] norm_drain;
  logic out_start;
  logic out_issue;
  logic out_end;
  logic out_high;

  assign out_high = (LANES == 4) && out_slot[0];
  // The norm lanes are deeper than the probability lanes, so a softmax pass
  // right behind a layer-norm pass waits until it can no longer overtake it.
  assign out_start = !out_active && rows_pending
    && (head_norm ? (norm_ready[head_buffer] && norm_drain == '0)
                  : (exp_ready && norm_drain <= DRAIN_BITS'(PROB_START)));
  assign out_issue = out_active && (out_high || credits < CREDIT_BITS'(OUT_FIFO_DEPTH));
  assign out_end = out_issue && (out_slot == out_last_slot);
  assign pass_reserve = out_issue && !out_high;

  // scalar requests
  logic scalar_busy;
  logic owner_buffer;
  logic [1:0] norm_want;
  logic norm_pick;
  logic recip_want;
  logic accept;

  assign norm_want = occupied & is_norm & stats_done & ~norm_requested;
  assign norm_pick = norm_want[older] ? older : !older;
  assign recip_want = exp_busy && exp_summed && !exp_requested;
  assign req_valid = !scalar_busy && (recip_want || norm_want[norm_pick]);
  assign req_kind = !recip_want;
  assign req_s1 = norm_pick ? g_store[1].sum_value : g_store[0].sum_value;
  assign req_s2 = norm_pick ? g_store[1].square_value : g_store[0].square_value;
  assign accept = req_valid && req_ready;

  // buffer release
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_release
    assign buffer_release[buffer] = (p1_end && p1_buffer == buffer)
      || (out_end && out_norm && out_buffer == buffer);
  end

  assign occupied_next = (occupied & ~buffer_release) | (arrive ? (2'b01 << arr_buffer) : 2'b00);

  // descriptor flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      is_norm <= '0;
      stats_done <= '0;
      wait_pass_one <= '0;
      norm_requested <= '0;
      norm_ready <= '0;
      older <= 1'b0;
    end else begin
      occupied <= occupied_next;
      if (occupied_next == 2'b01) begin
        older <= 1'b0;
      end else if (occupied_next == 2'b10) begin
        older <= 1'b1;
      end
      if (arrive) begin
        is_norm[arr_buffer] <= (arr_mode == MODE_LAYERNORM);
        stats_done[arr_buffer] <= 1'b0;
        wait_pass_one[arr_buffer] <= (arr_mode == MODE_SOFTMAX);
        norm_requested[arr_buffer] <= 1'b0;
        norm_ready[arr_buffer] <= 1'b0;
      end
      if (stats_valid) begin
        stats_done[stats_buffer] <= 1'b1;
      end
      if (p1_start) begin
        wait_pass_one[p1_pick] <= 1'b0;
      end
      if (accept && !recip_want) begin
        norm_requested[norm_pick] <= 1'b1;
      end
      if (resp_valid && resp_kind) begin
        norm_ready[owner_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_last) begin
      last_beat[arr_buffer] <= arr_index;
    end
  end

  // descriptor data
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_store
    logic max_load;
    logic sums_load;
    logic root_load;
    logic max_clk;
    logic sums_clk;
    logic root_clk;
    logic signed [15:0] max_value;
    logic signed [26:0] sum_value;
    logic [40:0] square_value;
    logic signed [15:0] mean_value;
    logic [15:0] rstd_y_value;
    logic [4:0] rstd_e_value;

    assign max_load = stats_valid && stats_buffer == buffer && !is_norm[buffer];
    assign sums_load = stats_valid && stats_buffer == buffer && is_norm[buffer];
    assign root_load = resp_valid && resp_kind && owner_buffer == buffer;

    nlu_clock_gate u_max_gate (
      .clk(clk),
      .enable(max_load | !rst_n),
      .scan_en(scan_en),
      .gated_clk(max_clk)
    );

    nlu_clock_gate u_sums_gate (
      .clk(clk),
      .enable(sums_load | !rst_n),
      .scan_en(scan_en),
      .gated_clk(sums_clk)
    );

    nlu_clock_gate u_root_gate (
      .clk(clk),
      .enable(root_load | !rst_n),
      .scan_en(scan_en),
      .gated_clk(root_clk)
    );

    always_ff @(posedge max_clk) begin
      max_value <= stats_max;
    end

    always_ff @(posedge sums_clk) begin
      sum_value <= stats_sum;
      square_value <= stats_square_sum;
    end

    always_ff @(posedge root_clk) begin
      mean_value <= resp_mean;
      rstd_y_value <= resp_rstd_y;
      rstd_e_value <= resp_rstd_e;
    end
  end

  // row queue
  logic [1:0] queue_count_next;
  logic [2:0] queue_norm_next;
  logic [2:0] queue_buffer_next;

  always_comb begin
    queue_norm_next = queue_norm;
    queue_buffer_next = queue_buffer;
    queue_count_next = queue_count;
    if (out_end) begin
      queue_norm_next = {1'b0, queue_norm[2:1]};
      queue_buffer_next = {1'b0, queue_buffer[2:1]};
      queue_count_next = queue_count - 2'd1;
    end
    if (arrive) begin
      queue_norm_next[queue_count_next] = (arr_mode == MODE_LAYERNORM);
      queue_buffer_next[queue_count_next] = arr_buffer;
      queue_count_next = queue_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_norm <= '0;
      queue_buffer <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_norm <= queue_norm_next;
      queue_buffer <= queue_buffer_next;
    end
  end

  // pass one engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_active <= 1'b0;
      p1_buffer <= 1'b0;
      p1_slot <= '0;
      p1_last_slot <= '0;
    end else if (p1_start) begin
      p1_active <= 1'b1;
      p1_buffer <= p1_pick;
      p1_slot <= '0;
      p1_last_slot <= last_slot(last_beat[p1_pick]);
    end else if (p1_issue) begin
      p1_active <= !p1_end;
      p1_slot <= p1_slot + 1'b1;
    end
  end

  logic broadcast_max_clk;

  nlu_clock_gate u_broadcast_max_gate (
    .clk(clk),
    .enable(p1_start | !rst_n),
    .scan_en(scan_en),
    .gated_clk(broadcast_max_clk)
  );

  always_ff @(posedge broadcast_max_clk) begin
    row_max <= p1_pick ? g_store[1].max_value : g_store[0].max_value;
  end

  // exponential buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_busy <= 1'b0;
      exp_summed <= 1'b0;
      exp_requested <= 1'b0;
      exp_ready <= 1'b0;
      exp_last_beat <= '0;
    end else begin
      if (p1_start) begin
        exp_busy <= 1'b1;
        exp_summed <= 1'b0;
        exp_requested <= 1'b0;
        exp_ready <= 1'b0;
        exp_last_beat <= last_beat[p1_pick];
      end else if (out_end && !out_norm) begin
        exp_busy <= 1'b0;
        exp_ready <= 1'b0;
      end
      if (sum_valid) begin
        exp_summed <= 1'b1;
      end
      if (accept && recip_want) begin
        exp_requested <= 1'b1;
      end
      if (resp_valid && !resp_kind) begin
        exp_ready <= 1'b1;
      end
    end
  end

  // scalar unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scalar_busy <= 1'b0;
      owner_buffer <= 1'b0;
    end else if (accept) begin
      scalar_busy <= 1'b1;
      owner_buffer <= norm_pick;
    end else if (resp_valid) begin
      scalar_busy <= 1'b0;
    end
  end

  logic recip_clk;

  nlu_clock_gate u_recip_gate (
    .clk(clk),
    .enable((resp_valid & !resp_kind) | !rst_n),
    .scan_en(scan_en),
    .gated_clk(recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    recip_y <= resp_recip_y;
    recip_k <= resp_recip_k;
  end

  // output engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_norm <= 1'b0;
      out_buffer <= 1'b0;
      out_slot <= '0;
      out_last_slot <= '0;
      norm_drain <= '0;
    end else begin
      if (out_start) begin
        out_active <= 1'b1;
        out_norm <= head_norm;
        out_buffer <= head_buffer;
        out_slot <= '0;
        out_last_slot <= last_slot(head_norm ? last_beat[head_buffer] : exp_last_beat);
      end else if (out_issue) begin
        out_active <= !out_end;
        out_slot <= out_slot + 1'b1;
      end
      if (out_end && out_norm) begin
        norm_drain <= DRAIN_BITS'(DRAIN);
      end else if (norm_drain != '0) begin
        norm_drain <= norm_drain - 1'b1;
      end
    end
  end

  logic broadcast_root_clk;

  nlu_clock_gate u_broadcast_root_gate (
    .clk(clk),
    .enable((out_start & head_norm) | !rst_n),
    .scan_en(scan_en),
    .gated_clk(broadcast_root_clk)
  );

  always_ff @(posedge broadcast_root_clk) begin
    mean <= head_buffer ? g_store[1].mean_value : g_store[0].mean_value;
    rstd_y <= head_buffer ? g_store[1].rstd_y_value : g_store[0].rstd_y_value;
    rstd_e <= head_buffer ? g_store[1].rstd_e_value : g_store[0].rstd_e_value;
  end

  // read requests
  logic [6:0] p1_address;
  logic [6:0] out_address;

  assign p1_address = p1_slot[SLOT_BITS-1 -: 7];
  assign out_address = out_slot[SLOT_BITS-1 -: 7];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_read
    logic p1_here;
    logic out_here;

    assign p1_here = p1_issue && p1_buffer == buffer;
    assign out_here = out_issue && out_norm && out_buffer == buffer;
    assign row_rd_en[buffer] = (p1_here ? macro_enable(p1_high) : 2'b00)
      | (out_here ? macro_enable(out_high) : 2'b00);
    assign row_rd_addr[buffer] = p1_here ? p1_address : out_address;
  end

  assign exp_rd_en = (out_issue && !out_norm) ? macro_enable(out_high) : 2'b00;
  assign exp_rd_addr = out_address;
  assign gb_rd_en = out_issue && out_norm;
  assign gb_rd_word = out_address;

  // beat tags, lined up with the read data
  logic [TAGS-1:0] exp_tag_valid;
  logic [TAGS-1:0] exp_tag_last;
  logic [TAGS-1:0] exp_tag_source;
  logic [TAGS-1:0] exp_tag_high;
  logic [TAGS-1:0] prob_tag_valid;
  logic [TAGS-1:0] prob_tag_last;
  logic [TAGS-1:0] prob_tag_high;
  logic [TAGS-1:0] norm_tag_valid;
  logic [TAGS-1:0] norm_tag_last;
  logic [TAGS-1:0] norm_tag_source;
  logic [TAGS-1:0] norm_tag_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_tag_valid <= '0;
      exp_tag_last <= '0;
      exp_tag_source <= '0;
      exp_tag_high <= '0;
      prob_tag_valid <= '0;
      prob_tag_last <= '0;
      prob_tag_high <= '0;
      norm_tag_valid <= '0;
      norm_tag_last <= '0;
      norm_tag_source <= '0;
      norm_tag_high <= '0;
    end else begin
      exp_tag_valid <= {exp_tag_valid[TAGS-2:0], p1_issue};
      exp_tag_last <= {exp_tag_last[TAGS-2:0], p1_end};
      exp_tag_source <= {exp_tag_source[TAGS-2:0], p1_buffer};
      exp_tag_high <= {exp_tag_high[TAGS-2:0], p1_high};
      prob_tag_valid <= {prob_tag_valid[TAGS-2:0], out_issue && !out_norm};
      prob_tag_last <= {prob_tag_last[TAGS-2:0], out_end && !out_norm};
      prob_tag_high <= {prob_tag_high[TAGS-2:0], out_high};
      norm_tag_valid <= {norm_tag_valid[TAGS-2:0], out_issue && out_norm};
      norm_tag_last <= {norm_tag_last[TAGS-2:0], out_end && out_norm};
      norm_tag_source <= {norm_tag_source[TAGS-2:0], out_buffer};
      norm_tag_high <= {norm_tag_high[TAGS-2:0], out_high};
    end
  end

  assign exp_valid = exp_tag_valid[TAGS-1];
  assign exp_last = exp_tag_last[TAGS-1];
  assign exp_source = exp_tag_source[TAGS-1];
  assign exp_high = exp_tag_high[TAGS-1];
  assign prob_valid = prob_tag_valid[TAGS-1];
  assign prob_last = prob_tag_last[TAGS-1];
  assign prob_high = prob_tag_high[TAGS-1];
  assign norm_valid = norm_tag_valid[TAGS-1];
  assign norm_last = norm_tag_last[TAGS-1];
  assign norm_source = norm_tag_source[TAGS-1];
  assign norm_high = norm_tag_high[TAGS-1];

endmodule
