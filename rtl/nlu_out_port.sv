// The output port writes the GELU, probability and norm results into a
// first-word fall-through FIFO whose head is the out_* register, so a beat
// written into an empty FIFO is presented on the next cycle. A beat enters a
// lane pipeline only against a credit, one per FIFO entry, so the pipelines
// never stall on out_ready. With four lanes two half-beats make one beat.
module nlu_out_port
  import nlu_pkg::*;
#(
  parameter int LANES = 8,
  parameter int CREDIT_BITS = $clog2(OUT_FIFO_DEPTH + 1)
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic gelu_tag_last,
  input logic [LANES-1:0] gelu_valid,
  input logic [LANES*8-1:0] gelu_y,
  input logic prob_tag_last,
  input logic [LANES-1:0] prob_valid,
  input logic [LANES*8-1:0] prob_p,
  input logic norm_tag_last,
  input logic [LANES-1:0] norm_valid,
  input logic [LANES*8-1:0] norm_y,

  input logic gelu_reserve,
  input logic pass_reserve,
  output logic [CREDIT_BITS-1:0] credits,
  output logic out_pop,

  output logic out_valid,
  input logic out_ready,
  output logic [63:0] out_data,
  output logic out_last
);

  localparam int ENTRIES = OUT_FIFO_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // last flags beside the lanes
  logic [GELU_LANE_STAGES-1:0] gelu_last_line;
  logic [PROB_LANE_STAGES-1:0] prob_last_line;
  logic [NORM_LANE_STAGES-1:0] norm_last_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gelu_last_line <= '0;
      prob_last_line <= '0;
      norm_last_line <= '0;
    end else begin
      gelu_last_line <= {gelu_last_line[GELU_LANE_STAGES-2:0], gelu_tag_last};
      prob_last_line <= {prob_last_line[PROB_LANE_STAGES-2:0], prob_tag_last};
      norm_last_line <= {norm_last_line[NORM_LANE_STAGES-2:0], norm_tag_last};
    end
  end

  // result select, each lane's byte by that lane's own valid bit
  logic result_valid;
  logic result_last;
  logic [LANES*8-1:0] result_data;

  assign result_valid = gelu_valid[0] | prob_valid[0] | norm_valid[0];
  assign result_last = (gelu_valid[0] & gelu_last_line[GELU_LANE_STAGES-1])
    | (prob_valid[0] & prob_last_line[PROB_LANE_STAGES-1])
    | (norm_valid[0] & norm_last_line[NORM_LANE_STAGES-1]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign result_data[8*lane +: 8] = ({8{gelu_valid[lane]}} & gelu_y[8*lane +: 8])
      | ({8{prob_valid[lane]}} & prob_p[8*lane +: 8])
      | ({8{norm_valid[lane]}} & norm_y[8*lane +: 8]);
  end

  // beat assembly
  logic push;
  logic push_last;
  logic [63:0] push_data;

  if (LANES == 4) begin : g_pair
    logic have_low;
    logic low_clk;
    logic [31:0] low_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        have_low <= 1'b0;
      end else if (result_valid) begin
        have_low <= !have_low;
      end
    end

    nlu_clock_gate u_low_gate (
      .clk(clk),
      .enable((result_valid & !have_low) | !rst_n),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_data <= result_data;
    end

    assign push = result_valid & have_low;
    assign push_last = result_last;
    assign push_data = {result_data, low_data};
  end else begin : g_whole
    assign push = result_valid;
    assign push_last = result_last;
    assign push_data = result_data;
  end

  // FIFO behind the head register
  logic pop;
  logic head_free;
  logic from_store;
  logic head_load;
  logic to_store;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic [63:0] store_data [ENTRIES];
  logic [ENTRIES-1:0] store_last;
  logic [ENTRIES-1:0] store_clk;
  logic stored_any;

  // A stored beat implies a full head, so the head loads from the store
  // exactly when the store holds any. Only the load enable waits for out_ready.
  assign stored_any = (stored != '0);
  // The valid flop clears only on the edge after the reset is asserted, so the
  // reset also masks the port, and no beat leaves on that edge.
  logic valid_reg;

  assign out_valid = valid_reg & rst_n;
  assign pop = out_valid & out_ready;
  assign head_free = !out_valid | pop;
  assign from_store = head_free & stored_any;
  assign head_load = head_free & (stored_any | push);
  assign to_store = push & !(head_free & !stored_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (to_store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [63:0] data;
    logic last;

    nlu_clock_gate u_gate (
      .clk(clk),
      .enable((to_store & (write_pointer == POINTER_BITS'(entry))) | !rst_n),
      .scan_en(scan_en),
      .gated_clk(store_clk[entry])
    );

    always_ff @(posedge store_clk[entry]) begin
      data <= push_data;
      last <= push_last;
    end

    assign store_data[entry] = data;
    assign store_last[entry] = last;
  end

  logic [63:0] store_head_data;
  logic store_head_last;

  always_comb begin
    store_head_data = '0;
    store_head_last = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        store_head_data = store_data[entry];
        store_head_last = store_last[entry];
      end
    end
  end

  // head register
  logic head_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (head_free) begin
        valid_reg <= stored_any | push;
      end
      if (head_load) begin
        out_last <= stored_any ? store_head_last : push_last;
      end
    end
  end

  nlu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | !rst_n),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= stored_any ? store_head_data : push_data;
  end

  // credits, with the late GELU take and pop picking among sums formed ahead
  logic [CREDIT_BITS-1:0] credits_base;

  assign credits_base = credits + CREDIT_BITS'(pass_reserve);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      case ({gelu_reserve, pop})
        2'b10: credits <= credits_base + 1'b1;
        2'b01: credits <= credits_base - 1'b1;
        default: credits <= credits_base;
      endcase
    end
  end

  assign out_pop = pop;

endmodule
