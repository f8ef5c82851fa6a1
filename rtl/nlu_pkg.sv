// Merlin-NLU shared types and pipeline depths
package nlu_pkg;

  // stream modes
  localparam logic [1:0] MODE_SOFTMAX = 2'd0;
  localparam logic [1:0] MODE_LAYERNORM = 2'd1;
  localparam logic [1:0] MODE_GELU = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  // row geometry
  localparam int BEAT_LANES = 8;
  localparam int MAX_BEATS = 128;
  localparam int BEAT_INDEX_WIDTH = 7;

  // committed configuration, as applied on clk
  typedef struct packed {
    logic [10:0] sm_len;
    logic [15:0] sm_scale;
    logic [10:0] ln_len;
    logic [23:0] ln_recip;
    logic [3:0] ln_shift;
    logic [10:0] gelu_len;
    logic [14:0] gelu_clip;
    logic [15:0] gelu_c;
    logic [15:0] gelu_one;
    logic [15:0] gelu_mult;
    logic [5:0] gelu_shift;
  } nlu_config_t;

  // register stages from a lane's input register to its output register
  localparam int EXP_LANE_STAGES = 6;
  localparam int PROB_LANE_STAGES = 3;
  localparam int NORM_LANE_STAGES = 6;
  localparam int GELU_LANE_STAGES = 9;

  // memory read: address register, macro, read data register
  localparam int SRAM_READ_STAGES = 3;

  // output FIFO entries, enough for every beat in the pipelines behind it
  localparam int OUT_FIFO_DEPTH = 16;

  // GELU beats accepted and not yet output
  localparam int GELU_INFLIGHT_LIMIT = 12;

endpackage
