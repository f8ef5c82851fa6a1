// Unit testbench of the fabric side: AHB slave, configuration crossing, load window and gamma/beta memories
`timescale 1ns / 1ps
module tb_fabric;
  import nlu_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_SM_LEN = 12'h010;
  localparam logic [11:0] ADDR_SM_SCALE = 12'h014;
  localparam logic [11:0] ADDR_LN_LEN = 12'h018;
  localparam logic [11:0] ADDR_LN_RECIP = 12'h01C;
  localparam logic [11:0] ADDR_LN_SHIFT = 12'h020;
  localparam logic [11:0] ADDR_GELU_LEN = 12'h024;
  localparam logic [11:0] ADDR_GELU_CLIP = 12'h028;
  localparam logic [11:0] ADDR_GELU_C = 12'h02C;
  localparam logic [11:0] ADDR_GELU_ONE = 12'h030;
  localparam logic [11:0] ADDR_GELU_MULT = 12'h034;
  localparam logic [11:0] ADDR_GELU_SHIFT = 12'h038;
  localparam logic [11:0] ADDR_GAMMA = 12'h400;
  localparam logic [11:0] ADDR_BETA = 12'h800;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  localparam int RESET_CYCLES = 8;

  // clocks
  realtime clk_period = 1.0;
  realtime hclk_period = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit clocks_on = 1'b0;

  initial begin
    int clk_ps;
    int hclk_ps;
    clk_ps = 1000;
    hclk_ps = 2500;
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    clk_period = clk_ps / 1000.0;
    hclk_period = hclk_ps / 1000.0;
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_on);
    #($urandom_range(1, 997) * hclk_period / 1000.0);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // resets, with test_mode high in scan test
  logic rst_n_raw = 1'b0;
  logic hrst_n_raw = 1'b0;
  logic bus_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  logic hrst_n;

  nlu_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n_raw),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  nlu_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n_in(hrst_n_raw),
    .test_mode(test_mode),
    .rst_n_out(hrst_n)
  );

  // the core reset as the slave sees it: a core flag through two flops on hclk
  logic core_out_of_reset = 1'b0;
  logic core_out_of_reset_h;
  logic core_in_reset;

  always @(posedge clk) core_out_of_reset <= rst_n;

  nlu_sync #(
    .WIDTH(1)
  ) u_core_seen (
    .clk(hclk),
    .d(core_out_of_reset),
    .q(core_out_of_reset_h)
  );

  assign core_in_reset = !core_out_of_reset_h;

  // design under test
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  nlu_config_t shadow;
  logic commit_start;
  logic commit_pending;
  logic load_bit;
  logic window_open_h;
  logic config_valid_h;
  logic length_event_h;
  logic mode_event_h;
  logic gb_wr_en;
  logic gb_wr_beta;
  logic [6:0] gb_wr_word;
  logic gb_wr_half;
  logic [31:0] gb_wr_data;

  nlu_config_t cfg;
  logic cfg_valid;
  logic close_request;
  logic core_idle;
  logic window_open;
  logic length_error = 1'b0;
  logic mode_error = 1'b0;

  logic rd_en;
  logic [6:0] rd_word;
  logic [63:0] rd_gamma;
  logic [63:0] rd_beta;

  nlu_ahb_regs #(
    .LANES(8)
  ) u_regs (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .core_in_reset(core_in_reset),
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

  nlu_config_sync u_sync (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .clk(clk),
    .rst_n(rst_n),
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

  nlu_gamma_beta u_gamma_beta (
    .hclk(hclk),
    .clk(clk),
    .scan_en(1'b0),
    .wr_en(gb_wr_en),
    .wr_beta(gb_wr_beta),
    .wr_word(gb_wr_word),
    .wr_half(gb_wr_half),
    .wr_data(gb_wr_data),
    .rd_en(rd_en),
    .rd_word(rd_word),
    .rd_gamma(rd_gamma),
    .rd_beta(rd_beta)
  );

  int errors = 0;
  bit checking = 1'b0;

  function automatic void fail(input string message);
    $display("[%0t] ERROR %s", $time, message);
    errors++;
  endfunction

  // bus: the interconnect keeps the slave of the data phase and takes its
  // HREADYOUT; with no data phase of ours a default slave answers. On a lone
  // bus HREADY is the slave's own HREADYOUT.
  bit lone_bus = 1'b0;
  logic data_phase_ours;
  logic data_phase_transfer;
  logic data_phase_foreign;

  always @(posedge hclk) begin
    if (!bus_rst_n) begin
      data_phase_ours <= 1'b0;
      data_phase_transfer <= 1'b0;
      data_phase_foreign <= 1'b0;
    end else if (ahb_hready) begin
      data_phase_ours <= ahb_hsel;
      data_phase_transfer <= ahb_hsel && ahb_htrans[1];
      data_phase_foreign <= !ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = (lone_bus || data_phase_ours) ? ahb_hreadyout : 1'b1;

  // The slave's outputs, judged at the edge after the one that set them.
  // With no transfer of its own in the data phase it gives a zero-wait OKAY,
  // in reset too, and another slave's data phase is judged only for
  // ahb_hresp. A fabric reset alone holds a transfer of its own with
  // ahb_hreadyout low, after an ERROR under way. While the slave also sees
  // the core reset it is a default slave, which ends a transfer of its own
  // with ERROR. An ERROR's first cycle is always followed by its second.
  longint hclk_edges = 0;
  longint slave_release_edge = 0;
  logic [1:0] reset_mode_seen = 2'b00;
  logic [1:0] outputs_seen = 2'b10;
  int held_cycles = 0;
  int default_cycles = 0;

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (hrst_n && !reset_mode_seen[1]) begin
      slave_release_edge <= hclk_edges;
    end
    if (checking) begin
      if (outputs_seen == 2'b01 && {ahb_hreadyout, ahb_hresp} !== 2'b11) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b after the first cycle of an ERROR", ahb_hreadyout, ahb_hresp));
      end
      if (!data_phase_transfer && ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hresp %b with no transfer of its own", ahb_hresp));
      end
      if (!data_phase_transfer && !data_phase_foreign && ahb_hreadyout !== 1'b1) begin
        fail($sformatf("ahb_hreadyout %b with no transfer of its own, reset %b and core reset %b seen", ahb_hreadyout,
                       reset_mode_seen[1], reset_mode_seen[0]));
      end
      if (reset_mode_seen == 2'b00) begin
        held_cycles++;
        if (data_phase_transfer && ahb_hreadyout !== 1'b0 && outputs_seen != 2'b01) begin
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b while a fabric reset alone holds a transfer", ahb_hreadyout,
                         ahb_hresp));
        end
      end
      if (reset_mode_seen == 2'b01) begin
        default_cycles++;
        if (data_phase_transfer && ahb_hresp !== 1'b1) begin
          fail($sformatf("ahb_hresp %b in a transfer of its own in both resets", ahb_hresp));
        end
      end
    end
    reset_mode_seen <= {hrst_n, core_in_reset};
    outputs_seen <= {ahb_hreadyout, ahb_hresp};
  end

  // AHB master, pipelined
  typedef struct {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
  } request_t;

  typedef struct {
    logic error;
    logic [31:0] data;
    int waits;
    bit shape_ok;
    longint edge_number;
  } response_t;

  request_t request_queue[$];
  response_t response_queue[$];
  bit address_active = 1'b0;
  bit data_active = 1'b0;
  int data_waits = 0;
  bit data_error_seen = 1'b0;
  bit previous_error_first = 1'b0;
  logic [31:0] address_data = '0;
  request_t address_request;
  request_t data_request;

  always @(posedge hclk) begin
    if (!bus_rst_n) begin
      address_active <= 1'b0;
      data_active <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
    end else if (ahb_hready) begin
      if (data_active) begin
        response_t response;
        response.error = ahb_hresp;
        response.data = ahb_hrdata;
        response.waits = data_waits;
        response.shape_ok = ahb_hresp ? previous_error_first : !data_error_seen;
        response.edge_number = hclk_edges;
        response_queue.push_back(response);
        if (!ahb_hresp && data_phase_ours && data_request.write && data_request.trans[1]
            && data_request.address[11:10] != 2'b00 && data_request.address[11:10] != 2'b11) begin
          model_table_write(data_request.address[11], int'(data_request.address[9:3]), data_request.address[2], ahb_hwdata);
        end
      end
      data_active <= address_active;
      data_request <= address_request;
      data_waits <= 0;
      data_error_seen <= 1'b0;
      previous_error_first <= 1'b0;
      if (request_queue.size() > 0) begin
        request_t request;
        request = request_queue.pop_front();
        address_active <= 1'b1;
        ahb_hsel <= request.select;
        ahb_htrans <= request.trans;
        ahb_hwrite <= request.write;
        ahb_haddr <= request.address;
        ahb_hsize <= request.size;
        address_data <= request.data;
        address_request <= request;
      end else begin
        address_active <= 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= TRANS_IDLE;
      end
      ahb_hwdata <= address_data;
    end else begin
      data_waits <= data_waits + 1;
      data_error_seen <= data_error_seen | (data_active & ahb_hresp);
      previous_error_first <= data_active & ahb_hresp;
    end
  end

  task automatic issue(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2,
                       input logic [1:0] trans = TRANS_NONSEQ, input logic select = 1'b1);
    request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    request_queue.push_back(request);
  endtask

  task automatic collect(output response_t response);
    while (response_queue.size() == 0) begin
      @(posedge hclk);
    end
    response = response_queue.pop_front();
  endtask

  function automatic bit checked_address(input logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_SM_LEN || address == ADDR_LN_LEN || address == ADDR_GELU_LEN;
  endfunction

  task automatic check_response(input response_t response, input bit expect_error, input int expect_waits, input string what);
    if (response.error !== expect_error) begin
      fail($sformatf("%s: response %s, expected %s", what, response.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (!response.shape_ok) begin
      fail($sformatf("%s: response shape wrong", what));
    end
    if (expect_waits >= 0 && response.waits != expect_waits) begin
      fail($sformatf("%s: %0d wait cycles, expected %0d", what, response.waits, expect_waits));
    end
  endtask

  // A held transfer ends with ERROR on the first two edges after the slave
  // leaves reset, so its response is taken on the third.
  task automatic check_held(input response_t response, input string what);
    check_response(response, 1'b1, -1, what);
    if (response.edge_number != slave_release_edge + 2) begin
      fail($sformatf("%s: ends %0d edges after the slave leaves reset, 2 expected", what,
                     response.edge_number - slave_release_edge));
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                            input logic [2:0] size = 3'd2, input int expect_waits = -2);
    response_t response;
    int waits;
    issue(1'b1, address, data, size);
    collect(response);
    waits = expect_waits;
    if (waits == -2) begin
      waits = expect_error ? 1 : (checked_address(address) ? 1 : 0);
    end
    check_response(response, expect_error, waits, $sformatf("write %03h = %08h", address, data));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                           input logic [2:0] size = 3'd2);
    response_t response;
    issue(1'b0, address, '0, size);
    collect(response);
    check_response(response, expect_error, expect_error ? 1 : 0, $sformatf("read %03h", address));
    data = response.data;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) begin
      fail($sformatf("read %03h %s gave %08h, expected %08h", address, what, data, expected));
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // behavioral core
  bit hold_open = 1'b0;
  int boundary_max = 20;
  int drain_max = 30;
  logic core_running;
  logic core_idle_reg;
  int boundary_count;
  int drain_count;
  logic read_enable;
  logic [6:0] read_word_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_running <= 1'b0;
      core_idle_reg <= 1'b1;
      boundary_count <= 0;
      drain_count <= 0;
      read_enable <= 1'b0;
    end else if (core_running) begin
      read_enable <= ($urandom_range(0, 3) != 0);
      read_word_index <= 7'($urandom_range(0, 127));
      if (close_request && !hold_open) begin
        if (boundary_count == 0) begin
          core_running <= 1'b0;
          read_enable <= 1'b0;
          drain_count <= 4 + $urandom_range(0, drain_max);
        end else begin
          boundary_count <= boundary_count - 1;
        end
      end else begin
        boundary_count <= $urandom_range(0, boundary_max);
      end
    end else begin
      read_enable <= 1'b0;
      if (drain_count != 0) begin
        drain_count <= drain_count - 1;
      end else if (!close_request && cfg_valid) begin
        core_running <= 1'b1;
        core_idle_reg <= 1'b0;
        boundary_count <= $urandom_range(0, boundary_max);
      end else begin
        core_idle_reg <= 1'b1;
      end
    end
  end

  assign core_idle = core_idle_reg;
  assign rd_en = read_enable;
  assign rd_word = read_word_index;

  // gamma and beta contents as written over the bus
  logic [63:0] gamma_model [0:127];
  logic [63:0] beta_model [0:127];
  bit [127:0] gamma_known = '0;
  bit [127:0] beta_known = '0;

  // core reads, checked three edges later
  logic [2:0] read_valid_pipe = '0;
  logic [6:0] read_word_pipe [0:2];
  int reads_checked = 0;

  always @(posedge clk) begin
    if (read_valid_pipe[2]) begin
      logic [6:0] word;
      word = read_word_pipe[2];
      if (gamma_known[word] && rd_gamma !== gamma_model[word]) begin
        fail($sformatf("core read gamma word %0d = %h, expected %h", word, rd_gamma, gamma_model[word]));
      end
      if (beta_known[word] && rd_beta !== beta_model[word]) begin
        fail($sformatf("core read beta word %0d = %h, expected %h", word, rd_beta, beta_model[word]));
      end
      reads_checked++;
    end
    read_valid_pipe <= {read_valid_pipe[1:0], rd_en};
    read_word_pipe[0] <= rd_word;
    read_word_pipe[1] <= read_word_pipe[0];
    read_word_pipe[2] <= read_word_pipe[1];
  end

  // A macro read and a macro write must never come close, because the
  // memory has no rule for a collision between its two clocks.
  realtime last_macro_read = -1.0e6;
  realtime last_macro_write = -1.0e6;
  realtime closest_write_after_read = 1.0e6;
  realtime closest_read_after_write = 1.0e6;

  always @(posedge clk) begin
    if (checking && (u_gamma_beta.u_sram_gamma.ren_reg || u_gamma_beta.u_sram_beta.ren_reg)) begin
      if ($realtime - last_macro_write < closest_read_after_write) begin
        closest_read_after_write = $realtime - last_macro_write;
      end
      if ($realtime - last_macro_write < 2.0 * clk_period) begin
        fail($sformatf("macro read %0.3f ns after a write", $realtime - last_macro_write));
      end
      last_macro_read = $realtime;
    end
  end

  always @(posedge hclk) begin
    if (checking && (u_gamma_beta.u_sram_gamma.wen_reg || u_gamma_beta.u_sram_beta.wen_reg)) begin
      if ($realtime - last_macro_read < closest_write_after_read) begin
        closest_write_after_read = $realtime - last_macro_read;
      end
      if ($realtime - last_macro_read < clk_period) begin
        fail($sformatf("macro write %0.3f ns after a read", $realtime - last_macro_read));
      end
      last_macro_write = $realtime;
    end
  end

  // The active set may change only on an edge where the core is idle, and
  // only to a set that was committed.
  nlu_config_t committed_sets[$];
  nlu_config_t cfg_seen;
  logic idle_seen = 1'b1;
  logic cfg_valid_seen = 1'b0;
  int applies = 0;

  function automatic bit was_committed(input nlu_config_t value);
    foreach (committed_sets[i]) begin
      if (committed_sets[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (checking && cfg_valid && (cfg != cfg_seen || !cfg_valid_seen)) begin
      applies++;
      if (!idle_seen) begin
        fail("active set changed while the core was busy");
      end
      if (!was_committed(cfg)) begin
        fail("active set is not a committed set");
      end
    end
    cfg_seen <= cfg;
    idle_seen <= core_idle;
    cfg_valid_seen <= cfg_valid;
  end

  // The held set must be still when the core side copies it, and a request
  // to the core must always show as a pending commit.
  realtime last_held_change = -1.0e6;
  realtime closest_apply_after_change = 1.0e6;
  nlu_config_t held_seen;

  // a change seen on this edge happened on the one before
  always @(posedge hclk) begin
    if (u_sync.held_reg != held_seen) begin
      last_held_change = $realtime - hclk_period;
    end
    held_seen <= u_sync.held_reg;
    if (checking && u_sync.request_reg && !commit_pending) begin
      fail("a request to the core is up while COMMIT_PENDING is clear");
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n && u_sync.apply) begin
      if ($realtime - last_held_change < closest_apply_after_change) begin
        closest_apply_after_change = $realtime - last_held_change;
      end
      if ($realtime - last_held_change < clk_period) begin
        fail($sformatf("held set copied %0.3f ns after it changed", $realtime - last_held_change));
      end
    end
  end

  // control outputs known once out of reset (matters in a four-state run)
  always @(posedge hclk) begin
    if (checking && hrst_n && $isunknown({ahb_hreadyout, ahb_hresp, commit_start, commit_pending, load_bit,
                                          window_open_h, config_valid_h, length_event_h, mode_event_h, gb_wr_en})) begin
      fail("unknown control output on hclk");
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n && $isunknown({cfg_valid, close_request, window_open})) begin
      fail("unknown control output on clk");
    end
  end

  // register model for read-back
  nlu_config_t shadow_model;

  function automatic nlu_config_t shadow_reset_value();
    nlu_config_t value;
    value = '0;
    value.sm_len = 11'd1024;
    value.ln_len = 11'd1024;
    value.ln_recip = 24'h004000;
    value.gelu_len = 11'd1024;
    return value;
  endfunction

  function automatic logic [31:0] shadow_field(input nlu_config_t value, input logic [11:0] address);
    case (address)
      ADDR_SM_LEN: return 32'(value.sm_len);
      ADDR_SM_SCALE: return 32'(value.sm_scale);
      ADDR_LN_LEN: return 32'(value.ln_len);
      ADDR_LN_RECIP: return 32'(value.ln_recip);
      ADDR_LN_SHIFT: return 32'(value.ln_shift);
      ADDR_GELU_LEN: return 32'(value.gelu_len);
      ADDR_GELU_CLIP: return 32'(value.gelu_clip);
      ADDR_GELU_C: return 32'(value.gelu_c);
      ADDR_GELU_ONE: return 32'(value.gelu_one);
      ADDR_GELU_MULT: return 32'(value.gelu_mult);
      ADDR_GELU_SHIFT: return 32'(value.gelu_shift);
      default: return 32'd0;
    endcase
  endfunction

  function automatic nlu_config_t shadow_written(input nlu_config_t value, input logic [11:0] address, input logic [31:0] data);
    nlu_config_t result;
    result = value;
    case (address)
      ADDR_SM_LEN: result.sm_len = data[10:0];
      ADDR_SM_SCALE: result.sm_scale = data[15:0];
      ADDR_LN_LEN: result.ln_len = data[10:0];
      ADDR_LN_RECIP: result.ln_recip = data[23:0];
      ADDR_LN_SHIFT: result.ln_shift = data[3:0];
      ADDR_GELU_LEN: result.gelu_len = data[10:0];
      ADDR_GELU_CLIP: result.gelu_clip = data[14:0];
      ADDR_GELU_C: result.gelu_c = data[15:0];
      ADDR_GELU_ONE: result.gelu_one = data[15:0];
      ADDR_GELU_MULT: result.gelu_mult = data[15:0];
      ADDR_GELU_SHIFT: result.gelu_shift = data[5:0];
      default: result = value;
    endcase
    return result;
  endfunction

  logic [11:0] shadow_addresses [0:10] = '{ADDR_SM_LEN, ADDR_SM_SCALE, ADDR_LN_LEN, ADDR_LN_RECIP, ADDR_LN_SHIFT,
    ADDR_GELU_LEN, ADDR_GELU_CLIP, ADDR_GELU_C, ADDR_GELU_ONE, ADDR_GELU_MULT, ADDR_GELU_SHIFT};

  function automatic logic [31:0] random_value(input logic [11:0] address);
    if (checked_address(address)) begin
      return 32'(8 * $urandom_range(1, 128));
    end
    return $urandom();
  endfunction

  task automatic check_shadow(input string what);
    foreach (shadow_addresses[i]) begin
      expect_read(shadow_addresses[i], shadow_field(shadow_model, shadow_addresses[i]), what);
    end
  endtask

  task automatic write_random_shadow();
    foreach (shadow_addresses[i]) begin
      logic [31:0] value;
      value = random_value(shadow_addresses[i]);
      write_word(shadow_addresses[i], value);
      shadow_model = shadow_written(shadow_model, shadow_addresses[i], value);
    end
  endtask

  // status polling
  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      read_word(ADDR_STATUS, data);
      count++;
    end while (data[bit_index] !== value && count < limit);
    if (data[bit_index] !== value) begin
      fail($sformatf("STATUS bit %0d never reached %0d: %s", bit_index, value, what));
    end
  endtask

  // The set is listed before the write, because the core may apply it
  // before the response reaches the bench.
  task automatic commit(input bit expect_error = 1'b0, input bit with_load = 1'b0);
    if (!expect_error) begin
      committed_sets.push_back(shadow_model);
    end
    write_word(ADDR_CTRL, {30'd0, with_load, 1'b1}, expect_error, 3'd2, expect_error ? 2 : 1);
  endtask

  task automatic commit_and_wait(input bit with_load = 1'b0);
    commit(1'b0, with_load);
    wait_status(0, 1'b0, 400, "commit never acknowledged");
  endtask

  task automatic wait_core_has(input nlu_config_t expected, input string what);
    int count;
    count = 0;
    while ((!cfg_valid || cfg != expected) && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (!cfg_valid || cfg != expected) begin
      fail($sformatf("core does not hold the expected set: %s", what));
    end
  endtask

  // load window
  task automatic open_window();
    write_word(ADDR_CTRL, 32'd2);
    wait_status(1, 1'b1, 600, "window never opened");
  endtask

  task automatic close_window();
    write_word(ADDR_CTRL, 32'd0);
    wait_status(1, 1'b0, 10, "window still open after the clear");
  endtask

  task automatic write_table(input bit beta, input int word, input bit half, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [11:0] address;
    address = (beta ? ADDR_BETA : ADDR_GAMMA) + 12'(8 * word + 4 * half);
    write_word(address, data, expect_error);
  endtask

  function automatic void model_table_write(input bit beta, input int word, input bit half, input logic [31:0] data);
    if (beta) begin
      if (half) beta_model[word][63:32] = data;
      else beta_model[word][31:0] = data;
    end else begin
      if (half) gamma_model[word][63:32] = data;
      else gamma_model[word][31:0] = data;
    end
  endfunction

  task automatic fill_tables();
    for (int word = 0; word < 128; word++) begin
      for (int half = 0; half < 2; half++) begin
        write_table(1'b0, word, half[0], $urandom());
        write_table(1'b1, word, half[0], $urandom());
      end
    end
    gamma_known = '1;
    beta_known = '1;
  endtask

  // raw resets, held for whole cycles
  task automatic fabric_reset(input int cycles = RESET_CYCLES);
    hrst_n_raw <= 1'b0;
    #(cycles * hclk_period);
    hrst_n_raw <= 1'b1;
  endtask

  task automatic core_reset(input int cycles = RESET_CYCLES);
    rst_n_raw <= 1'b0;
    #(cycles * clk_period);
    rst_n_raw <= 1'b1;
  endtask

  // scan-test resets of exactly two rising edges, changed at falling edges
  task automatic scan_fabric_reset();
    @(negedge hclk);
    hrst_n_raw <= 1'b0;
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    hrst_n_raw <= 1'b1;
  endtask

  task automatic scan_core_reset();
    @(negedge clk);
    rst_n_raw <= 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n_raw <= 1'b1;
  endtask

  task automatic both_reset();
    fork
      fabric_reset();
      core_reset();
    join
  endtask

  // at power-up both resets are low together for at least 8 hclk cycles
  task automatic power_up_reset();
    fork
      fabric_reset();
      core_reset(int'($ceil(RESET_CYCLES * hclk_period / clk_period)));
    join
  endtask

  task automatic settle();
    hclk_cycles(4);
    clk_cycles(4);
  endtask

  `include "tb_fabric_tests.svh"

  initial begin
    string only;
    only = "";
    void'($value$plusargs("test=%s", only));
    shadow_model = shadow_reset_value();
    clocks_on = 1'b1;
    #(3 * hclk_period);
    bus_rst_n <= 1'b1;
    power_up_reset();
    settle();
    checking = 1'b1;
    $display("clk %0.3f ns, hclk %0.3f ns", clk_period, hclk_period);

    if (only == "" || only == "registers") test_registers();
    if (only == "" || only == "errors") test_errors();
    if (only == "" || only == "commit") test_commit();
    if (only == "" || only == "window") test_window();
    if (only == "" || only == "events") test_events();
    if (only == "" || only == "resets") test_resets();

    $display("core reads checked %0d, configurations applied %0d", reads_checked, applies);
    $display("bus outputs checked in %0d cycles of a fabric reset alone, %0d as a default slave", held_cycles,
             default_cycles);
    $display("closest macro read after a write %0.3f ns, closest write after a read %0.3f ns",
             closest_read_after_write, closest_write_after_read);
    $display("closest copy of the held set after it changed %0.3f ns", closest_apply_after_change);
    if (errors == 0) begin
      $display("PASS tb_fabric");
    end else begin
      $fatal(1, "FAIL tb_fabric: %0d errors", errors);
    end
    $finish;
  end

  bit trace = 1'b0;
  initial void'($value$plusargs("trace=%d", trace));
  always @(posedge hclk) begin
    if (trace && u_gamma_beta.u_sram_gamma.wen_reg)
      $display("[%0t] macro write gamma word %0d data %h mask %h", $time, u_gamma_beta.u_sram_gamma.waddr_reg,
        u_gamma_beta.u_sram_gamma.wdata_reg, u_gamma_beta.u_sram_gamma.wmask_reg);
    if (trace && u_gamma_beta.u_sram_beta.wen_reg)
      $display("[%0t] macro write beta word %0d data %h mask %h", $time, u_gamma_beta.u_sram_beta.waddr_reg,
        u_gamma_beta.u_sram_beta.wdata_reg, u_gamma_beta.u_sram_beta.wmask_reg);
    if (trace && (mode_event_h || length_event_h))
      $display("[%0t] event mode %0d length %0d", $time, mode_event_h, length_event_h);
    if (trace && data_phase_ours && ahb_hready && data_active)
      $display("[%0t] response %0d addr %h beta %0d gb_wr_en %0d data %h hrst_n %0d", $time, ahb_hresp, u_regs.address_reg, u_regs.beta_reg, gb_wr_en, ahb_hwdata, hrst_n);
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_fabric: time limit");
  end

endmodule
