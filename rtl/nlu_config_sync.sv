// Carries the configuration, the load window and the error events between the
// fabric clock and the core clock. A commit, or a reload after a core reset,
// sends the held set by a four-phase request and acknowledge, and the core side
// copies it into the active set on one clk edge while the core is idle. The
// load window is its own four-phase pair, opened on clk once the core has
// drained. Error events come back to hclk by a four-phase pair for each flag.
module nlu_config_sync
  import nlu_pkg::*;
(
  input logic hclk,
  input logic hrst_n,
  input logic clk,
  input logic rst_n,

  input nlu_config_t shadow,
  input logic commit_start,
  output logic commit_pending,
  input logic load_bit,
  output logic window_open_h,
  output logic config_valid_h,
  output logic length_event_h,
  output logic mode_event_h,

  output nlu_config_t cfg,
  output logic cfg_valid,
  output logic close_request,
  input logic core_idle,
  output logic window_open,
  input logic length_error,
  input logic mode_error
);

  // fabric side state
  nlu_config_t held_reg;
  logic request_reg;
  logic pending_reg;
  logic config_valid_reg;
  logic load_request_reg;
  logic [1:0] event_ack_reg;

  // core side state
  nlu_config_t active_reg;
  logic ack_reg;
  logic active_valid_reg;
  logic window_reg;
  logic [1:0] event_request_reg;
  logic [1:0] event_waiting_reg;

  // crossings
  logic request_core;
  logic load_request_core;
  logic [1:0] event_ack_core;
  logic ack_fabric;
  logic active_valid_fabric;
  logic window_fabric;
  logic [1:0] event_request_fabric;

  nlu_sync #(
    .WIDTH(4)
  ) u_sync_to_core (
    .clk(clk),
    .d({event_ack_reg, load_request_reg, request_reg}),
    .q({event_ack_core, load_request_core, request_core})
  );

  nlu_sync #(
    .WIDTH(5)
  ) u_sync_to_fabric (
    .clk(hclk),
    .d({event_request_reg, window_reg, active_valid_reg, ack_reg}),
    .q({event_request_fabric, window_fabric, active_valid_fabric, ack_fabric})
  );

  // held set
  // Not cleared by the fabric reset: the core side may still be copying it
  // when the reset arrives.
  always_ff @(posedge hclk) begin
    if (commit_start) begin
      held_reg <= shadow;
    end
  end

  // commit and reload request
  logic reload_wanted;
  logic request_start;
  logic request_done;

  assign reload_wanted = config_valid_reg & ~active_valid_fabric;
  assign request_start = ~request_reg & ~ack_fabric & (pending_reg | commit_start | reload_wanted);
  assign request_done = request_reg & ack_fabric;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request_reg <= 1'b0;
      pending_reg <= 1'b0;
      config_valid_reg <= 1'b0;
    end else begin
      if (request_start) begin
        request_reg <= 1'b1;
      end else if (request_done) begin
        request_reg <= 1'b0;
      end

      if (commit_start || request_start) begin
        pending_reg <= 1'b1;
      end else if (request_done) begin
        pending_reg <= 1'b0;
      end

      if (request_done) begin
        config_valid_reg <= 1'b1;
      end
    end
  end

  // load window request
  // The request only falls once the window has been seen open, and only
  // rises once it has been seen closed, so an open status seen on hclk
  // always belongs to the current request.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      load_request_reg <= 1'b0;
    end else if (load_request_reg) begin
      if (!load_bit && window_fabric) begin
        load_request_reg <= 1'b0;
      end
    end else if (load_bit && !window_fabric) begin
      load_request_reg <= 1'b1;
    end
  end

  // error events on hclk
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      event_ack_reg <= 2'b00;
    end else begin
      event_ack_reg <= event_request_fabric;
    end
  end

  assign length_event_h = event_request_fabric[0] & ~event_ack_reg[0];
  assign mode_event_h = event_request_fabric[1] & ~event_ack_reg[1];

  assign commit_pending = pending_reg;
  assign config_valid_h = config_valid_reg;
  assign window_open_h = load_request_reg & window_fabric;

  // apply on clk
  logic apply;

  assign apply = request_core & ~ack_reg & core_idle;

  // While the core is in reset the acknowledge follows the request without
  // applying it. A request seen before the reset is then never applied after
  // it, when the held set may already be changing, and the reload that
  // follows the reset fetches the set again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_reg <= request_core;
      active_valid_reg <= 1'b0;
    end else if (apply) begin
      ack_reg <= 1'b1;
      active_valid_reg <= 1'b1;
    end else if (!request_core) begin
      ack_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && apply) begin
      active_reg <= held_reg;
    end
  end

  // load window on clk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_reg <= 1'b0;
    end else if (!load_request_core) begin
      window_reg <= 1'b0;
    end else if (core_idle) begin
      window_reg <= 1'b1;
    end
  end

  // error events on clk
  logic [1:0] error_pulse;
  logic [1:0] event_start;

  assign error_pulse = {mode_error, length_error};
  assign event_start = ~event_request_reg & ~event_ack_core & (event_waiting_reg | error_pulse);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_request_reg <= 2'b00;
      event_waiting_reg <= 2'b00;
    end else begin
      event_request_reg <= (event_request_reg & ~event_ack_core) | event_start;
      event_waiting_reg <= (event_waiting_reg | error_pulse) & ~event_start;
    end
  end

  assign cfg = active_reg;
  assign cfg_valid = active_valid_reg;
  assign window_open = window_reg;
  assign close_request = (request_core & ~ack_reg) | ~active_valid_reg | load_request_core | window_reg;

endmodule
