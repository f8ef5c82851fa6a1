// AHB-Lite slave for the configuration shadow set, control, status and error
// flags, and the write port of the gamma and beta memories. Transfers complete
// with no wait state, except writes to CTRL and to the length registers, which
// take one wait state so that their data can be checked before the response.
// Every response comes from flops and an ERROR takes two cycles. A fabric reset
// alone holds each transfer that it cuts or takes in its data phase, and that
// transfer ends with ERROR after the release. While the core is in reset too,
// the slave answers as a default slave instead, which gives every flop of the
// bus side a known value after power-up.
module nlu_ahb_regs
  import nlu_pkg::*;
#(
  parameter int LANES = 8
) (
  input logic hclk,
  input logic hrst_n,

  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  input logic core_in_reset,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  output nlu_config_t shadow,
  output logic commit_start,
  input logic commit_pending,
  output logic load_bit,
  input logic window_open,
  input logic config_valid,
  input logic length_event,
  input logic mode_event,

  output logic gb_wr_en,
  output logic gb_wr_beta,
  output logic [6:0] gb_wr_word,
  output logic gb_wr_half,
  output logic [31:0] gb_wr_data
);

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_ERROR = 4'd3;
  localparam logic [3:0] REG_SM_LEN = 4'd4;
  localparam logic [3:0] REG_SM_SCALE = 4'd5;
  localparam logic [3:0] REG_LN_LEN = 4'd6;
  localparam logic [3:0] REG_LN_RECIP = 4'd7;
  localparam logic [3:0] REG_LN_SHIFT = 4'd8;
  localparam logic [3:0] REG_GELU_LEN = 4'd9;
  localparam logic [3:0] REG_GELU_CLIP = 4'd10;
  localparam logic [3:0] REG_GELU_C = 4'd11;
  localparam logic [3:0] REG_GELU_ONE = 4'd12;
  localparam logic [3:0] REG_GELU_MULT = 4'd13;
  localparam logic [3:0] REG_GELU_SHIFT = 4'd14;
  localparam logic [3:0] REG_UNUSED = 4'd15;

  localparam logic [31:0] ID_VALUE = {24'h4E4C55, 8'(LANES)};

  localparam nlu_config_t SHADOW_RESET = '{
    sm_len: 11'd1024,
    sm_scale: 16'd0,
    ln_len: 11'd1024,
    ln_recip: 24'h004000,
    ln_shift: 4'd0,
    gelu_len: 11'd1024,
    gelu_clip: 15'd0,
    gelu_c: 16'd0,
    gelu_one: 16'd0,
    gelu_mult: 16'd0,
    gelu_shift: 6'd0
  };

  logic hreadyout_reg;
  logic hresp_reg;
  logic check_reg;
  logic held_reg;
  logic write_reg;
  logic table_write_reg;
  logic control_write_reg;
  logic [9:2] address_reg;
  logic beta_reg;
  logic load_reg;
  logic [2:0] error_reg;
  logic [31:0] hrdata_reg;
  nlu_config_t shadow_reg;

  // address phase decode
  logic address_taken;
  logic [3:0] address_index;
  logic register_mapped;
  logic table_mapped;
  logic bad_format;
  logic read_only;
  logic length_address;
  logic table_open;
  logic address_error;
  logic checked_write;

  assign address_taken = ahb_hready & ahb_hsel & ahb_htrans[1];
  assign address_index = ahb_haddr[5:2];
  assign register_mapped = (ahb_haddr[11:6] == 6'd0) & (address_index != REG_UNUSED);
  assign table_mapped = (ahb_haddr[11:10] == 2'b01) | (ahb_haddr[11:10] == 2'b10);
  assign bad_format = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign read_only = (address_index == REG_ID) | (address_index == REG_STATUS);
  assign length_address = (address_index == REG_SM_LEN) | (address_index == REG_LN_LEN) | (address_index == REG_GELU_LEN);

  // A table write whose address phase overlaps a CTRL write is refused,
  // because that write may be the one that clears LOAD.
  assign table_open = load_reg & window_open & ~control_write_reg;

  assign address_error = bad_format
    | ~(register_mapped | table_mapped)
    | (ahb_hwrite & register_mapped & read_only)
    | (~ahb_hwrite & table_mapped)
    | (ahb_hwrite & table_mapped & ~table_open);
  assign checked_write = ahb_hwrite & register_mapped & (length_address | (address_index == REG_CTRL));

  // data phase state
  logic error_first;
  logic data_phase_free;
  logic [3:0] data_index;
  logic length_ok;
  logic check_ok;
  logic register_write;
  logic read_accept;

  assign error_first = ~hreadyout_reg & hresp_reg;

  // Data phase of this slave after this edge, while a fabric reset alone holds
  // it: a transfer taken now, or one already held or in a wait state.
  logic held_next;

  assign held_next = ahb_hready ? (ahb_hsel & ahb_htrans[1]) : (check_reg | held_reg);
  assign data_phase_free = ~check_reg & ~error_first & ~held_reg;
  assign data_index = address_reg[5:2];

  assign length_ok = (ahb_hwdata[2:0] == 3'd0) & (ahb_hwdata >= 32'd8) & (ahb_hwdata <= 32'd1024);
  assign check_ok = (data_index == REG_CTRL) ? ~(ahb_hwdata[0] & commit_pending) : length_ok;

  assign register_write = (write_reg & hreadyout_reg & ~hresp_reg) | (check_reg & check_ok);
  assign commit_start = hrst_n & check_reg & check_ok & (data_index == REG_CTRL) & ahb_hwdata[0];
  assign read_accept = data_phase_free & address_taken & ~address_error & ~ahb_hwrite;

  // response
  always_ff @(posedge hclk) begin
    if (!hrst_n && core_in_reset) begin
      hreadyout_reg <= ~held_reg & (error_first | ~(check_reg | address_taken));
      hresp_reg <= held_reg | error_first | check_reg | address_taken;
      check_reg <= 1'b0;
      write_reg <= 1'b0;
      table_write_reg <= 1'b0;
      control_write_reg <= 1'b0;
    end else if (!hrst_n) begin
      hreadyout_reg <= error_first | ~held_next;
      hresp_reg <= error_first;
      check_reg <= 1'b0;
      write_reg <= 1'b0;
      table_write_reg <= 1'b0;
      control_write_reg <= 1'b0;
    end else if (held_reg) begin
      hreadyout_reg <= 1'b0;
      hresp_reg <= 1'b1;
    end else if (check_reg) begin
      hreadyout_reg <= check_ok;
      hresp_reg <= ~check_ok;
      check_reg <= 1'b0;
    end else if (error_first) begin
      hreadyout_reg <= 1'b1;
      hresp_reg <= 1'b1;
    end else if (address_taken) begin
      hreadyout_reg <= ~address_error & ~checked_write;
      hresp_reg <= address_error;
      check_reg <= ~address_error & checked_write;
      write_reg <= ~address_error & ~checked_write & ahb_hwrite & register_mapped;
      table_write_reg <= ~address_error & ahb_hwrite & table_mapped;
      control_write_reg <= ahb_hwrite & register_mapped & (address_index == REG_CTRL);
    end else begin
      hreadyout_reg <= 1'b1;
      hresp_reg <= 1'b0;
      write_reg <= 1'b0;
      table_write_reg <= 1'b0;
      control_write_reg <= 1'b0;
    end
  end

  // Not reset by hrst_n, because it must outlast that reset. A core reset seen
  // during the fabric reset ends the hold with ERROR at once and clears the
  // flag, which is also how the flag gets a known value after power-up on a
  // lone bus.
  always_ff @(posedge hclk) begin
    if (!hrst_n && !core_in_reset && !error_first) begin
      held_reg <= held_next;
    end else begin
      held_reg <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (data_phase_free && address_taken) begin
      address_reg <= ahb_haddr[9:2];
      beta_reg <= ahb_haddr[11];
    end
  end

  // control and error flags
  logic table_refused;
  logic [2:0] error_clear;
  logic [2:0] error_next;

  // A gamma or beta write refused in its address phase. One taken in reset
  // can raise it too, and the flag's reset then wins.
  assign table_refused = data_phase_free & address_taken & ahb_hwrite & table_mapped & address_error;

  assign error_clear = (register_write && data_index == REG_ERROR) ? ahb_hwdata[2:0] : 3'b000;
  assign error_next = (error_reg & ~error_clear) | {table_refused, mode_event, length_event};

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      load_reg <= 1'b0;
      error_reg <= 3'b000;
    end else begin
      error_reg <= error_next;
      if (register_write && data_index == REG_CTRL) begin
        load_reg <= ahb_hwdata[1];
      end
    end
  end

  // shadow set
  nlu_config_t shadow_next;

  always_comb begin
    shadow_next = shadow_reg;
    if (register_write) begin
      case (data_index)
        REG_SM_LEN: shadow_next.sm_len = ahb_hwdata[10:0];
        REG_SM_SCALE: shadow_next.sm_scale = ahb_hwdata[15:0];
        REG_LN_LEN: shadow_next.ln_len = ahb_hwdata[10:0];
        REG_LN_RECIP: shadow_next.ln_recip = ahb_hwdata[23:0];
        REG_LN_SHIFT: shadow_next.ln_shift = ahb_hwdata[3:0];
        REG_GELU_LEN: shadow_next.gelu_len = ahb_hwdata[10:0];
        REG_GELU_CLIP: shadow_next.gelu_clip = ahb_hwdata[14:0];
        REG_GELU_C: shadow_next.gelu_c = ahb_hwdata[15:0];
        REG_GELU_ONE: shadow_next.gelu_one = ahb_hwdata[15:0];
        REG_GELU_MULT: shadow_next.gelu_mult = ahb_hwdata[15:0];
        REG_GELU_SHIFT: shadow_next.gelu_shift = ahb_hwdata[5:0];
        default: shadow_next = shadow_reg;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      shadow_reg <= SHADOW_RESET;
    end else begin
      shadow_reg <= shadow_next;
    end
  end

  // read data
  logic [31:0] read_value;

  // Reads take the value after this edge's write, so that a read right
  // behind a write to the same register returns the new value.
  always_comb begin
    read_value = 32'd0;
    case (address_index)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value[1:0] = {load_reg, commit_pending};
      REG_STATUS: read_value[2:0] = {config_valid, window_open & load_reg, commit_pending};
      REG_ERROR: read_value[2:0] = error_next;
      REG_SM_LEN: read_value[10:0] = shadow_next.sm_len;
      REG_SM_SCALE: read_value[15:0] = shadow_next.sm_scale;
      REG_LN_LEN: read_value[10:0] = shadow_next.ln_len;
      REG_LN_RECIP: read_value[23:0] = shadow_next.ln_recip;
      REG_LN_SHIFT: read_value[3:0] = shadow_next.ln_shift;
      REG_GELU_LEN: read_value[10:0] = shadow_next.gelu_len;
      REG_GELU_CLIP: read_value[14:0] = shadow_next.gelu_clip;
      REG_GELU_C: read_value[15:0] = shadow_next.gelu_c;
      REG_GELU_ONE: read_value[15:0] = shadow_next.gelu_one;
      REG_GELU_MULT: read_value[15:0] = shadow_next.gelu_mult;
      REG_GELU_SHIFT: read_value[5:0] = shadow_next.gelu_shift;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hrdata_reg <= 32'd0;
    end else if (read_accept) begin
      hrdata_reg <= read_value;
    end
  end

  // outputs
  assign ahb_hreadyout = hreadyout_reg;
  assign ahb_hresp = hresp_reg;
  assign ahb_hrdata = hrdata_reg;
  assign shadow = shadow_reg;
  assign load_bit = load_reg;

  // The write reaches the memory wrapper's registers at the end of the data
  // phase, with the data straight from the bus.
  assign gb_wr_en = table_write_reg;
  assign gb_wr_beta = beta_reg;
  assign gb_wr_word = address_reg[9:3];
  assign gb_wr_half = address_reg[2];
  assign gb_wr_data = ahb_hwdata;

endmodule
