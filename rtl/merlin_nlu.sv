// Merlin-NLU: integer softmax, layer norm and GELU on a row stream
module merlin_nlu
  import nlu_pkg::*;
#(
  parameter int LANES = 4,
  parameter int SCAN_CHAINS = 24
) (
  input logic clk,
  input logic rst_n,
  input logic hclk,
  input logic hrst_n,

  input logic in_valid,
  output logic in_ready,
  input logic [127:0] in_data,
  input logic in_last,
  input logic [1:0] in_mode,

  output logic out_valid,
  input logic out_ready,
  output logic [63:0] out_data,
  output logic out_last,

  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input logic scan_en,
  input logic test_mode,
  input logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WORD = LANES * 16;
  localparam int CREDIT_BITS = $clog2(OUT_FIFO_DEPTH + 1);

  // The eight-lane block is wider and every broadcast net has twice the loads,
  // so its lanes keep their own copies of the configuration, and the scalar
  // unit registers its operands and its result.
  localparam bit EIGHT_LANES = (LANES == 8);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  nlu_reset_sync #(
    .CELL_BYPASS(EIGHT_LANES)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  nlu_reset_sync #(
    .CELL_BYPASS(EIGHT_LANES)
  ) u_fabric_reset_sync (
    .clk(hclk),
    .rst_n_in(hrst_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // The AHB slave answers as a default slave while both domains are in
  // reset, so it sees the core reset through a synchronizer of its own. The
  // level crosses from a core register, which keeps the synchronized reset
  // itself inside its own domain.
  logic core_running_reg;
  logic core_running_fabric;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_running_reg <= 1'b0;
    end else begin
      core_running_reg <= 1'b1;
    end
  end

  nlu_sync #(
    .WIDTH(1)
  ) u_core_reset_to_fabric (
    .clk(hclk),
    .d(core_running_reg),
    .q(core_running_fabric)
  );

  // registers and configuration
  nlu_config_t shadow;
  nlu_config_t cfg;
  logic commit_start;
  logic commit_pending;
  logic load_bit;
  logic window_open_h;
  logic config_valid_h;
  logic length_event_h;
  logic mode_event_h;
  logic cfg_valid;
  logic close_request;
  logic core_idle;
  logic window_open;
  logic length_error;
  logic mode_error;
  logic gb_wr_en;
  logic gb_wr_beta;
  logic [6:0] gb_wr_word;
  logic gb_wr_half;
  logic [31:0] gb_wr_data;

  nlu_ahb_regs #(
    .LANES(LANES)
  ) u_ahb_regs (
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .core_in_reset(!core_running_fabric),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .shadow(shadow),
    .commit_start(commit_start),
    .commit_pending(commit_pending),
    .load_bit(load_bit),
    .window_open(window_open_h),
    .config_valid(config_valid_h),
    .length_event(length_event_h),
    .mode_event(mode_event_h),
    .gb_wr_en(gb_wr_en),
    .gb_wr_beta(gb_wr_beta),
    .gb_wr_word(gb_wr_word),
    .gb_wr_half(gb_wr_half),
    .gb_wr_data(gb_wr_data)
  );

  nlu_config_sync u_config_sync (
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .shadow(shadow),
    .commit_start(commit_start),
    .commit_pending(commit_pending),
    .load_bit(load_bit),
    .window_open_h(window_open_h),
    .config_valid_h(config_valid_h),
    .length_event_h(length_event_h),
    .mode_event_h(mode_event_h),
    .cfg(cfg),
    .cfg_valid(cfg_valid),
    .close_request(close_request),
    .core_idle(core_idle),
    .window_open(window_open),
    .length_error(length_error),
    .mode_error(mode_error)
  );

  // input port
  logic [1:0] buffer_release;
  logic rows_pending;
  logic [CREDIT_BITS-1:0] credits;
  logic out_pop;
  logic gelu_reserve;
  logic pass_reserve;
  logic arr_valid;
  logic arr_first;
  logic arr_last;
  logic [1:0] arr_mode;
  logic [6:0] arr_index;
  logic arr_buffer;
  logic [1:0] arr_macro;
  logic [WORD-1:0] arr_x;

  nlu_in_port #(
    .LANES(LANES)
  ) u_in_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_mode(in_mode),
    .sm_beats(cfg.sm_len[10:3]),
    .ln_beats(cfg.ln_len[10:3]),
    .gelu_beats(cfg.gelu_len[10:3]),
    .cfg_valid(cfg_valid),
    .close_request(close_request),
    .window_open(window_open),
    .core_idle(core_idle),
    .length_error(length_error),
    .mode_error(mode_error),
    .buffer_release(buffer_release),
    .rows_pending(rows_pending),
    .credits(credits),
    .pass_reserve(pass_reserve),
    .out_pop(out_pop),
    .gelu_reserve(gelu_reserve),
    .arr_valid(arr_valid),
    .arr_first(arr_first),
    .arr_last(arr_last),
    .arr_mode(arr_mode),
    .arr_index(arr_index),
    .arr_buffer(arr_buffer),
    .arr_macro(arr_macro),
    .arr_x(arr_x)
  );

  logic arr_buffered;
  logic arr_gelu;

  assign arr_buffered = arr_valid && !arr_mode[1];
  assign arr_gelu = arr_valid && (arr_mode == MODE_GELU);

  // row statistics
  logic stats_valid;
  logic stats_buffer;
  logic signed [15:0] stats_max;
  logic signed [26:0] stats_sum;
  logic [40:0] stats_square_sum;

  nlu_row_stats #(
    .LANES(LANES)
  ) u_row_stats (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(arr_buffered),
    .in_last(arr_last),
    .in_buffer(arr_buffer),
    .in_x(arr_x),
    .stats_valid(stats_valid),
    .stats_buffer(stats_buffer),
    .row_max(stats_max),
    .row_sum(stats_sum),
    .row_square_sum(stats_square_sum)
  );

  // row buffers
  logic [1:0][1:0] row_rd_en;
  logic [1:0][6:0] row_rd_addr;
  logic [127:0] row_data_a;
  logic [127:0] row_data_b;
  logic [127:0] row_wr_data;

  assign row_wr_data = {(8 / LANES){arr_x}};

  nlu_row_buffer u_row_buffer_a (
    .clk(clk),
    .scan_en(scan_en),
    .wr_en((arr_buffered && arr_buffer == 1'b0) ? arr_macro : 2'b00),
    .wr_addr(arr_index),
    .wr_data(row_wr_data),
    .rd_en(row_rd_en[0]),
    .rd_addr(row_rd_addr[0]),
    .rd_data(row_data_a)
  );

  nlu_row_buffer u_row_buffer_b (
    .clk(clk),
    .scan_en(scan_en),
    .wr_en((arr_buffered && arr_buffer == 1'b1) ? arr_macro : 2'b00),
    .wr_addr(arr_index),
    .wr_data(row_wr_data),
    .rd_en(row_rd_en[1]),
    .rd_addr(row_rd_addr[1]),
    .rd_data(row_data_b)
  );

  // sequencer
  logic sum_valid;
  logic [25:0] exp_total;
  logic req_valid;
  logic req_ready;
  logic req_kind;
  logic signed [26:0] req_s1;
  logic [40:0] req_s2;
  logic resp_valid;
  logic resp_kind;
  logic [15:0] resp_recip_y;
  logic [4:0] resp_recip_k;
  logic signed [15:0] resp_mean;
  logic [15:0] resp_rstd_y;
  logic [4:0] resp_rstd_e;
  logic [1:0] exp_rd_en;
  logic [6:0] exp_rd_addr;
  logic gb_rd_en;
  logic [6:0] gb_rd_word;
  logic exp_start;
  logic exp_valid;
  logic exp_last;
  logic exp_source;
  logic exp_high;
  logic signed [15:0] row_max;
  logic prob_valid;
  logic prob_last;
  logic prob_high;
  logic [15:0] recip_y;
  logic [4:0] recip_k;
  logic norm_valid;
  logic norm_last;
  logic norm_source;
  logic norm_high;
  logic signed [15:0] mean;
  logic [15:0] rstd_y;
  logic [4:0] rstd_e;

  nlu_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .arr_valid(arr_valid),
    .arr_first(arr_first),
    .arr_last(arr_last),
    .arr_mode(arr_mode),
    .arr_index(arr_index),
    .arr_buffer(arr_buffer),
    .rows_pending(rows_pending),
    .buffer_release(buffer_release),
    .stats_valid(stats_valid),
    .stats_buffer(stats_buffer),
    .stats_max(stats_max),
    .stats_sum(stats_sum),
    .stats_square_sum(stats_square_sum),
    .sum_valid(sum_valid),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_kind(req_kind),
    .req_s1(req_s1),
    .req_s2(req_s2),
    .resp_valid(resp_valid),
    .resp_kind(resp_kind),
    .resp_recip_y(resp_recip_y),
    .resp_recip_k(resp_recip_k),
    .resp_mean(resp_mean),
    .resp_rstd_y(resp_rstd_y),
    .resp_rstd_e(resp_rstd_e),
    .credits(credits),
    .pass_reserve(pass_reserve),
    .row_rd_en(row_rd_en),
    .row_rd_addr(row_rd_addr),
    .exp_rd_en(exp_rd_en),
    .exp_rd_addr(exp_rd_addr),
    .gb_rd_en(gb_rd_en),
    .gb_rd_word(gb_rd_word),
    .exp_start(exp_start),
    .exp_valid(exp_valid),
    .exp_last(exp_last),
    .exp_source(exp_source),
    .exp_high(exp_high),
    .row_max(row_max),
    .prob_valid(prob_valid),
    .prob_last(prob_last),
    .prob_high(prob_high),
    .recip_y(recip_y),
    .recip_k(recip_k),
    .norm_valid(norm_valid),
    .norm_last(norm_last),
    .norm_source(norm_source),
    .norm_high(norm_high),
    .mean(mean),
    .rstd_y(rstd_y),
    .rstd_e(rstd_e)
  );

  // scalar unit
  nlu_scalar #(
    .EXTRA_STAGES(EIGHT_LANES)
  ) u_scalar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_kind(req_kind),
    .req_sum(exp_total),
    .req_s1(req_s1),
    .req_s2(req_s2),
    .ln_len(cfg.ln_len),
    .ln_recip(cfg.ln_recip),
    .resp_valid(resp_valid),
    .resp_kind(resp_kind),
    .recip_y(resp_recip_y),
    .recip_k(resp_recip_k),
    .mean(resp_mean),
    .rstd_y(resp_rstd_y),
    .rstd_e(resp_rstd_e)
  );

  // gamma and beta
  logic [63:0] gamma_word;
  logic [63:0] beta_word;

  nlu_gamma_beta u_gamma_beta (
    .hclk(hclk),
    .clk(clk),
    .scan_en(scan_en),
    .wr_en(gb_wr_en),
    .wr_beta(gb_wr_beta),
    .wr_word(gb_wr_word),
    .wr_half(gb_wr_half),
    .wr_data(gb_wr_data),
    .rd_en(gb_rd_en),
    .rd_word(gb_rd_word),
    .rd_gamma(gamma_word),
    .rd_beta(beta_word)
  );

  // lane operands
  logic [127:0] exp_pair;
  logic [127:0] norm_pair;
  logic [127:0] exp_stored;
  logic [WORD-1:0] exp_x;
  logic [WORD-1:0] prob_e;
  logic [WORD-1:0] norm_x;
  logic [LANES*8-1:0] norm_gamma;
  logic [LANES*8-1:0] norm_beta;

  // At eight lanes both halves of each select are the whole pair.
  assign exp_pair = exp_source ? row_data_b : row_data_a;
  assign exp_x = exp_high ? exp_pair[127 -: WORD] : exp_pair[WORD-1:0];
  assign prob_e = prob_high ? exp_stored[127 -: WORD] : exp_stored[WORD-1:0];
  assign norm_pair = norm_source ? row_data_b : row_data_a;
  assign norm_x = norm_high ? norm_pair[127 -: WORD] : norm_pair[WORD-1:0];
  assign norm_gamma = norm_high ? gamma_word[63 -: LANES*8] : gamma_word[LANES*8-1:0];
  assign norm_beta = norm_high ? beta_word[63 -: LANES*8] : beta_word[LANES*8-1:0];

  // lanes
  logic [LANES-1:0] exp_lane_valid;
  logic [LANES-1:0] prob_lane_valid;
  logic [LANES-1:0] norm_lane_valid;
  logic [LANES-1:0] gelu_lane_valid;
  logic [WORD-1:0] exp_e;
  logic [LANES*8-1:0] prob_p;
  logic [LANES*8-1:0] norm_y;
  logic [LANES*8-1:0] gelu_y;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nlu_exp_lane #(
      .CONFIG_COPY(EIGHT_LANES)
    ) u_exp_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(exp_valid),
      .in_x(exp_x[16*lane +: 16]),
      .row_max(row_max),
      .sm_scale(cfg.sm_scale),
      .out_valid(exp_lane_valid[lane]),
      .out_e(exp_e[16*lane +: 16])
    );

    nlu_prob_lane u_prob_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(prob_valid),
      .in_e(prob_e[16*lane +: 16]),
      .recip_y(recip_y),
      .recip_k(recip_k),
      .out_valid(prob_lane_valid[lane]),
      .out_p(prob_p[8*lane +: 8])
    );

    nlu_norm_lane #(
      .CONFIG_COPY(EIGHT_LANES)
    ) u_norm_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(norm_valid),
      .in_x(norm_x[16*lane +: 16]),
      .in_gamma(norm_gamma[8*lane +: 8]),
      .in_beta(norm_beta[8*lane +: 8]),
      .mean(mean),
      .rstd_y(rstd_y),
      .rstd_e(rstd_e),
      .ln_shift(cfg.ln_shift),
      .out_valid(norm_lane_valid[lane]),
      .out_y(norm_y[8*lane +: 8])
    );

    nlu_gelu_lane #(
      .CONFIG_COPY(EIGHT_LANES)
    ) u_gelu_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(arr_gelu),
      .in_x(arr_x[16*lane +: 16]),
      .gelu_clip(cfg.gelu_clip),
      .gelu_c(cfg.gelu_c),
      .gelu_one(cfg.gelu_one),
      .gelu_mult(cfg.gelu_mult),
      .gelu_shift(cfg.gelu_shift),
      .out_valid(gelu_lane_valid[lane]),
      .out_y(gelu_y[8*lane +: 8])
    );
  end

  // exponential sum and buffer
  nlu_exp_sum #(
    .LANES(LANES)
  ) u_exp_sum (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tag_last(exp_last),
    .in_valid(exp_lane_valid[0]),
    .in_e(exp_e),
    .sum_valid(sum_valid),
    .sum(exp_total)
  );

  nlu_exp_buffer #(
    .LANES(LANES)
  ) u_exp_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_start(exp_start),
    .wr_valid(exp_lane_valid[0]),
    .wr_data(exp_e),
    .rd_en(exp_rd_en),
    .rd_addr(exp_rd_addr),
    .rd_data(exp_stored)
  );

  // output port
  nlu_out_port #(
    .LANES(LANES)
  ) u_out_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .gelu_tag_last(arr_gelu && arr_last),
    .gelu_valid(gelu_lane_valid),
    .gelu_y(gelu_y),
    .prob_tag_last(prob_last),
    .prob_valid(prob_lane_valid),
    .prob_p(prob_p),
    .norm_tag_last(norm_last),
    .norm_valid(norm_lane_valid),
    .norm_y(norm_y),
    .gelu_reserve(gelu_reserve),
    .pass_reserve(pass_reserve),
    .credits(credits),
    .out_pop(out_pop),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last)
  );

endmodule
