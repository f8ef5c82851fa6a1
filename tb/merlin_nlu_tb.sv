// Merlin-NLU top-level testbench, checked against tests/cases
`timescale 1ns / 1ps

module merlin_nlu_tb;

  // case files
  localparam int MAX_IN = 8192;
  localparam int MAX_OUT = 16384;
  localparam int MAX_SEGMENTS = 512;
  localparam int SEGMENT_WORDS = 24;
  localparam int CONFIG_WORDS = 11;
  localparam int MAX_CONFIGS = 64;
  localparam int GAMMA_WORDS = 512;
  localparam int MAX_GAMMAS = 16;

  // segment record
  localparam int SEG_IN_FIRST = 0;
  localparam int SEG_IN_BEATS = 1;
  localparam int SEG_OUT_BEATS = 2;
  localparam int SEG_FLAGS = 3;
  localparam int SEG_VARIANTS = 4;
  localparam int SEG_LABEL = 5;
  localparam int SEG_PROFILE = 6;
  localparam int SEG_ERROR = 7;
  localparam int SEG_OUT_FIRST = 8;
  localparam int SEG_SETS = 16;

  localparam int FLAG_CONFIGURE = 1;
  localparam int FLAG_LOAD_GAMMA = 2;
  localparam int FLAG_CHECK_ERROR = 4;

  // modes
  localparam int MODE_SOFTMAX = 0;
  localparam int MODE_LAYERNORM = 1;
  localparam int MODE_GELU = 2;

  // registers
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
  localparam logic [11:0] ADDR_GELU_SHIFT = 12'h038;
  localparam logic [11:0] ADDR_GAMMA = 12'h400;
  localparam logic [11:0] ADDR_BETA = 12'h800;

  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_LOAD = 32'h2;
  localparam logic [31:0] STATUS_PENDING = 32'h1;
  localparam logic [31:0] STATUS_WINDOW = 32'h2;
  localparam logic [31:0] STATUS_VALID = 32'h4;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;

  // goals at 8 lanes; at 4 lanes a beat takes two cycles and the row goals double
  localparam int GELU_LATENCY = 11;
  localparam int GELU_LATENCY_LIMIT = 12;
  localparam int GELU_INFLIGHT_LIMIT = 12;
  localparam int SOFTMAX_ROW_GOAL = 300;
  localparam int LAYERNORM_ROW_GOAL = 160;
  localparam int GELU_ROW_GOAL = 128;
  localparam int RESET_CYCLES = 8;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  logic [1:0] in_mode = 2'd0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_last;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  merlin_nlu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_mode(in_mode),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_shift = 0.0;

  // clocks
  initial begin
    #(0.01);
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  // hclk_shift stretches one low phase, which moves hclk against clk
  initial begin
    #(0.37);
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
      if (hclk_shift > 0.0) begin
        #(hclk_shift);
        hclk_shift = 0.0;
      end
    end
  end

  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // results
  int error_count = 0;
  int lanes = 8;
  int check_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %t (clk %0d): %s", $realtime, clk_cycle, message);
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d, clk cycles %0d", check_count, error_count, clk_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // random numbers, one generator per process so that runs repeat
  logic [31:0] stream_random = 32'h1;
  logic [31:0] test_random = 32'h1;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit stream_chance(int percent);
    stream_random = xorshift(stream_random);
    return (stream_random % 100) < percent;
  endfunction

  function automatic int test_below(int limit);
    test_random = xorshift(test_random);
    return int'(test_random % limit);
  endfunction

  // case data
  logic [135:0] in_mem [MAX_IN];
  logic [66:0] out_mem [MAX_OUT];
  logic [31:0] seg_mem [MAX_SEGMENTS * SEGMENT_WORDS];
  logic [31:0] config_mem [MAX_CONFIGS * CONFIG_WORDS];
  logic [31:0] gamma_mem [MAX_GAMMAS * GAMMA_WORDS];
  int segment_count = 0;

  task automatic load_cases();
    string prefix = {"tests/cases/", test_name};
    for (int i = 0; i < MAX_SEGMENTS * SEGMENT_WORDS; i++)
      seg_mem[i] = 32'hFFFF_FFFF;
    $readmemh({prefix, "_in.hex"}, in_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);
    $readmemh({prefix, "_seg.hex"}, seg_mem);
    $readmemh("tests/cases/config.hex", config_mem);
    $readmemh("tests/cases/gamma.hex", gamma_mem);
    while (segment_count < MAX_SEGMENTS && seg_mem[segment_count * SEGMENT_WORDS] != 32'hFFFF_FFFF)
      segment_count++;
    if (segment_count == 0) begin
      fail({"no segments in ", prefix, "_seg.hex"});
      finish_run();
    end
  endtask

  function automatic int seg_field(int segment, int field);
    return int'(seg_mem[segment * SEGMENT_WORDS + field]);
  endfunction

  function automatic int seg_config(int segment, int variant);
    return seg_field(segment, SEG_SETS + variant) & 'hFF;
  endfunction

  function automatic int seg_gamma(int segment, int variant);
    return (seg_field(segment, SEG_SETS + variant) >> 8) & 'hFF;
  endfunction

  // Each segment holds up to eight expected variants. A test gives every
  // segment a range of generations at its first beat, and generation g is
  // checked against variant g modulo the segment's variant count.
  int gen_lo = 0;
  int gen_hi = 0;
  int gen_floor = 0;

  typedef struct {
    int segment;
    int gen_lo;
    int gen_hi;
    int beats;
    int done;
    logic [7:0] match;
  } expect_t;

  expect_t expect_queue[$];
  longint gelu_accepted[$];
  int pending_buffered = 0;
  longint seg_accept_cycle [MAX_SEGMENTS];
  longint seg_done_cycle [MAX_SEGMENTS];

  // stream controls, set by the tests
  int seg_next = 0;
  int seg_limit = 0;
  int stall_override = -1;
  int gap_override = -1;
  int pause_at = -1;
  int pause_label = 0;
  bit feed_on = 1'b0;
  int feed_end = 0;
  int feed_count = 0;
  bit out_hold_low = 1'b0;
  bit input_closed = 1'b0;
  bit ready_low_expected = 1'b0;

  // stream state
  int seg_current = -1;
  int beat_next = 0;
  bit seg_started = 1'b0;
  int in_gap = 0;
  int out_stall = 0;
  int rst_low_cycles = 0;
  int after_reset = 100;
  bit closed_row_seen = 1'b0;
  bit out_prev_valid = 1'b0;
  bit out_prev_ready = 1'b1;
  logic [64:0] out_prev_word = '0;
  longint last_stall_edge = -1000;
  int gelu_latency_max = 0;
  int gelu_inflight_max = 0;
  int reset_events = 0;
  int first_cycle_offers = 0;

  // GELU pace: the edge that took the last GELU beat, or -1 after any other
  // row, a reset, a commit or a load request
  bit pace_check = 1'b0;
  longint gelu_take_edge = -1;
  int gelu_inside = 0;
  int pace_checks = 0;

  function automatic bit is_buffered(int mode);
    return mode == MODE_SOFTMAX || mode == MODE_LAYERNORM;
  endfunction

  function automatic void flush_expected();
    expect_queue.delete();
    gelu_accepted.delete();
    pending_buffered = 0;
  endfunction

  // expected output beats of one segment are queued at its first input beat
  function automatic void segment_accepted(int segment, longint edge_cycle);
    expect_t entry;
    int beats = seg_field(segment, SEG_OUT_BEATS);
    int first = seg_field(segment, SEG_OUT_FIRST);
    seg_accept_cycle[segment] = edge_cycle;
    if (beats == 0)
      return;
    entry.segment = segment;
    entry.gen_lo = gen_lo;
    entry.gen_hi = gen_hi;
    entry.beats = beats;
    entry.done = 0;
    entry.match = '0;
    expect_queue.push_back(entry);
    for (int j = 0; j < beats; j++)
      if (is_buffered(int'(out_mem[first + j][66:65])))
        pending_buffered++;
  endfunction

  function automatic void output_beat(longint edge_cycle, logic [63:0] data, logic last);
    int segment;
    int nvariants;
    int lo;
    int hi;
    int index;
    int mode;
    logic [66:0] word;
    logic [7:0] match;
    string text;
    check_count++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat %h last %b with no row expected", data, last));
      return;
    end
    segment = expect_queue[0].segment;
    nvariants = seg_field(segment, SEG_VARIANTS);
    index = expect_queue[0].done;

    // candidate generations
    lo = expect_queue[0].gen_lo;
    hi = expect_queue[0].gen_hi;
    if (lo != hi && gen_floor > lo) begin
      lo = gen_floor;
      if (lo > hi) begin
        if (index == 0)
          fail($sformatf("segment %0d may not go back to an older configuration", segment));
        lo = hi;
      end
    end
    if (index == 0)
      expect_queue[0].match = 8'hFF;

    // compare against each candidate
    match = expect_queue[0].match;
    text = "";
    for (int g = lo; g <= hi && g - lo < 8; g++) begin
      word = out_mem[seg_field(segment, SEG_OUT_FIRST + g % nvariants) + index];
      if (match[g - lo] && {word[64], word[63:0]} !== {last, data}) begin
        match[g - lo] = 1'b0;
        text = {text, $sformatf(" gen %0d expects %h last %b;", g, word[63:0], word[64])};
      end
    end
    if (match == 8'h00 || (hi - lo < 7 && (match & ((8'h1 << (hi - lo + 1)) - 1)) == 0)) begin
      fail($sformatf("segment %0d beat %0d of %0d: got %h last %b;%s", segment, index,
                     expect_queue[0].beats, data, last, text));
      match = 8'hFF;
    end
    expect_queue[0].match = match;

    // latency and buffered-beat bookkeeping
    word = out_mem[seg_field(segment, SEG_OUT_FIRST) + index];
    mode = int'(word[66:65]);
    if (is_buffered(mode))
      pending_buffered--;
    if (mode == MODE_GELU) begin
      if (gelu_accepted.size() == 0) begin
        fail("GELU output beat without an input beat");
      end else begin
        longint accepted = gelu_accepted.pop_front();
        int latency = int'(edge_cycle - accepted);
        if (accepted > last_stall_edge) begin
          if (latency > gelu_latency_max)
            gelu_latency_max = latency;
          if (latency > GELU_LATENCY_LIMIT)
            fail($sformatf("GELU beat of segment %0d: latency %0d above %0d", segment, latency,
                           GELU_LATENCY_LIMIT));
          else if (lanes == 8 && accepted > last_stall_edge + 32 && latency != GELU_LATENCY)
            fail($sformatf("GELU beat of segment %0d: latency %0d, %0d expected", segment,
                           latency, GELU_LATENCY));
        end
      end
    end

    // row complete
    expect_queue[0].done++;
    if (expect_queue[0].done == expect_queue[0].beats) begin
      for (int g = lo; g <= hi && g - lo < 8; g++)
        if (expect_queue[0].match[g - lo]) begin
          if (g > gen_floor || expect_queue[0].gen_lo == expect_queue[0].gen_hi)
            gen_floor = g;
          break;
        end
      seg_done_cycle[segment] = edge_cycle;
      void'(expect_queue.pop_front());
    end
  endfunction

  function automatic void input_beat(int segment, int beat, longint edge_cycle);
    logic [135:0] word = in_mem[seg_field(segment, SEG_IN_FIRST) + beat];
    bit starts = word[131];
    bit closes = word[132];
    int row_mode = int'(word[134:133]);
    check_count++;
    if (input_closed)
      fail($sformatf("beat %0d of segment %0d taken while the input must be closed", beat, segment));
    if (beat == 0)
      segment_accepted(segment, edge_cycle);
    if (starts && row_mode == MODE_GELU && pending_buffered != 0)
      fail($sformatf("GELU row of segment %0d taken with %0d buffered beats still inside",
                     segment, pending_buffered));
    if (row_mode == MODE_GELU) begin
      gelu_accepted.push_back(edge_cycle);
      if (gelu_accepted.size() > gelu_inflight_max)
        gelu_inflight_max = gelu_accepted.size();
      if (gelu_accepted.size() > GELU_INFLIGHT_LIMIT)
        fail($sformatf("%0d GELU beats inside the block", gelu_accepted.size()));
    end
    if (closes && is_buffered(row_mode))
      closed_row_seen = 1'b1;
    gelu_take_edge = (row_mode == MODE_GELU) ? edge_cycle : -1;
  endfunction

  // A GELU beat that follows a GELU beat must be taken once 8/LANES cycles
  // have passed, while fewer than 12 GELU beats are inside (counted before
  // this edge's output beat) and no request closes the input.
  function automatic void gelu_pace(int segment, int beat, longint edge_cycle, bit ready);
    logic [135:0] word = in_mem[seg_field(segment, SEG_IN_FIRST) + beat];
    if (!pace_check || gelu_take_edge < 0 || int'(word[134:133]) != MODE_GELU)
      return;
    if (input_closed || ready_low_expected || gelu_inside >= GELU_INFLIGHT_LIMIT)
      return;
    if (edge_cycle < gelu_take_edge + 8 / lanes)
      return;
    pace_checks++;
    check_count++;
    if (!ready)
      fail($sformatf("in_ready low for beat %0d of GELU segment %0d, %0d cycles after the last GELU beat",
                     beat, segment, edge_cycle - gelu_take_edge));
  endfunction


  // Stream driver and monitor. Inputs change on the falling edge of clk, and
  // each handshake is decided there from outputs that hold until the next
  // rising edge.
  bit offered = 1'b0;
  bit offer_taken = 1'b0;
  int quiet_cycles = 0;

  always @(negedge clk) begin
    longint edge_cycle;
    bit released;
    bit ready;
    bit valid_out;
    logic [135:0] word;
    edge_cycle = clk_cycle + 1;
    ready = (in_ready === 1'b1);
    valid_out = (out_valid === 1'b1);
    gelu_inside = gelu_accepted.size();

    if (rst_n !== 1'b1) begin
      // core reset: withdraw the beat and drop a row half sent
      rst_low_cycles++;
      in_valid = 1'b0;
      offered = 1'b0;
      offer_taken = 1'b0;
      if (seg_current >= 0 && seg_started)
        seg_current = -1;
      seg_started = 1'b0;
      gelu_take_edge = -1;
      beat_next = 0;
      closed_row_seen = 1'b0;
      out_prev_valid = 1'b0;
      if ((rst_low_cycles > 4 || test_mode === 1'b1) && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b out_valid %b while rst_n is low", in_ready, out_valid));
    end else begin
      released = (rst_low_cycles > 0);
      if (released) begin
        flush_expected();
        reset_events++;
        after_reset = 0;
        rst_low_cycles = 0;
      end

      // in_ready rules
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("in_ready %b out_valid %b unknown", in_ready, out_valid));
      if (after_reset < 3 && ready)
        fail($sformatf("in_ready high %0d cycles after the core reset", after_reset));
      if (after_reset < 100)
        after_reset++;
      if (closed_row_seen && ready)
        fail("in_ready high in the cycle after the last beat of a buffered row");
      closed_row_seen = 1'b0;
      if (ready_low_expected && ready)
        fail("in_ready high while the core holds no configuration");

      // output beats hold while stalled
      if (out_prev_valid && !out_prev_ready &&
          (!valid_out || {out_last, out_data} !== out_prev_word))
        fail($sformatf("output beat %h changed while out_ready was low", out_prev_word[63:0]));

      // output side
      if (expect_queue.size() != 0)
        out_stall = seg_field(expect_queue[0].segment, SEG_PROFILE) >> 8;
      if (out_hold_low)
        out_ready = 1'b0;
      else if (stall_override >= 0)
        out_ready = !stream_chance(stall_override);
      else
        out_ready = !stream_chance(out_stall);
      if (!out_ready)
        last_stall_edge = edge_cycle;
      if (valid_out && out_ready) begin
        output_beat(edge_cycle, out_data, out_last);
        quiet_cycles = 0;
      end
      out_prev_valid = valid_out;
      out_prev_ready = out_ready;
      out_prev_word = {out_last, out_data};

      // input side
      if (offered && offer_taken)
        offered = 1'b0;
      offer_taken = 1'b0;
      if (seg_current < 0 && seg_next < seg_limit && seg_next < segment_count) begin
        seg_current = seg_next;
        seg_next++;
        beat_next = 0;
        seg_started = 1'b0;
        in_gap = seg_field(seg_current, SEG_PROFILE) & 'hFF;
      end
      if (!offered && seg_current >= 0 &&
          !(beat_next == pause_at && seg_field(seg_current, SEG_LABEL) == pause_label) &&
          !stream_chance(gap_override >= 0 ? gap_override : in_gap)) begin
        word = in_mem[seg_field(seg_current, SEG_IN_FIRST) + beat_next];
        in_data = word[127:0];
        in_last = word[128];
        in_mode = word[130:129];
        offered = 1'b1;
      end
      in_valid = offered;
      if (released && offered)
        first_cycle_offers++;
      if (offered)
        gelu_pace(seg_current, beat_next, edge_cycle, ready);
      if (offered && ready) begin
        input_beat(seg_current, beat_next, edge_cycle);
        offer_taken = 1'b1;
        seg_started = 1'b1;
        beat_next++;
        if (beat_next == seg_field(seg_current, SEG_IN_BEATS)) begin
          seg_current = -1;
          beat_next = 0;
        end
      end

      // a design that stops answering ends the run early
      if (expect_queue.size() != 0 && !out_hold_low)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      if (quiet_cycles > 5000) begin
        fail($sformatf("no output beat for 5000 cycles with %0d rows expected", expect_queue.size()));
        finish_run();
      end
    end
  end

  // AHB interconnect. HREADY comes from the slave that owns the data phase,
  // which is this slave, a foreign slave with wait states, or none. On a lone
  // bus it is ahb_hreadyout itself.
  bit lone_bus = 1'b0;
  logic data_phase_ours = 1'b0;
  logic data_phase_transfer = 1'b0;
  logic data_phase_foreign = 1'b0;
  logic foreign_sel = 1'b0;
  int foreign_waits = 0;
  int foreign_count = 0;

  always @(posedge hclk) begin
    if (ahb_hready === 1'b1) begin
      data_phase_ours <= ahb_hsel;
      data_phase_transfer <= ahb_hsel && ahb_htrans[1];
      data_phase_foreign <= foreign_sel;
      foreign_count <= foreign_sel ? foreign_waits : 0;
    end else if (data_phase_foreign && foreign_count > 0) begin
      foreign_count <= foreign_count - 1;
    end
  end

  assign ahb_hready = (lone_bus || data_phase_ours) ? ahb_hreadyout :
                      data_phase_foreign ? (foreign_count == 0) : 1'b1;

  // Reset state of each domain's logic: the pin through the two-flop
  // synchronizer, or the pin itself in scan test
  logic [1:0] core_reset_samples = 2'b00;
  logic [1:0] fabric_reset_samples = 2'b00;
  logic core_logic_rst_n;
  logic fabric_logic_rst_n;

  always @(posedge clk) core_reset_samples <= {core_reset_samples[0], rst_n};
  always @(posedge hclk) fabric_reset_samples <= {fabric_reset_samples[0], hrst_n};

  assign core_logic_rst_n = test_mode ? rst_n : core_reset_samples[1];
  assign fabric_logic_rst_n = test_mode ? hrst_n : fabric_reset_samples[1];

  // What the slave's flops took at the last hclk edges. Its outputs after
  // edge e follow its own reset at e and the core reset as sampled at e-2,
  // which the slave's synchronizer delays by two edges.
  logic [1:0] slave_reset_samples = 2'b00;
  logic [3:0] core_seen_samples = 4'h0;
  longint hrst_rise_cycle = 0;

  always @(posedge hclk) begin
    slave_reset_samples <= {slave_reset_samples[0], fabric_logic_rst_n};
    core_seen_samples <= {core_seen_samples[2:0], core_logic_rst_n};
  end

  always @(posedge hrst_n) hrst_rise_cycle = hclk_cycle;

  function automatic bit slave_in_reset();
    return slave_reset_samples === 2'b00;
  endfunction

  // The core reset counts as seen, or as not seen, only when the samples of
  // the three edges before agree, so the slave may follow a change one edge
  // earlier or later than that.
  function automatic bit core_reset_seen();
    return core_seen_samples[3:1] === 3'b000;
  endfunction

  function automatic bit core_reset_unseen();
    return core_seen_samples[3:1] === 3'b111;
  endfunction

  // AHB outputs judged at the falling edge of hclk. With no transfer of its
  // own in the data phase the slave gives a zero-wait OKAY, in reset too. A
  // fabric reset alone holds a transfer addressed to the slave with
  // ahb_hreadyout low and starts no ERROR, while an ERROR under way
  // completes. While the slave also sees the core reset it is a default
  // slave, which ends a transfer of its own with ERROR.
  bit error_first_seen = 1'b0;
  bit bus_held_seen = 1'b0;
  int held_checks = 0;
  int default_checks = 0;

  always @(negedge hclk) begin
    bit first_cycle;
    bit held;
    first_cycle = (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1);
    held = slave_in_reset() && core_reset_unseen();
    if (hclk_cycle > 4) begin
      check_count++;
      if (error_first_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b after the first cycle of an ERROR", ahb_hreadyout,
                       ahb_hresp));

      // Another slave's data phase is left to that slave, so only ahb_hresp
      // is judged there.
      if (!data_phase_transfer && ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp %b with no transfer of its own", ahb_hresp));
      if (!data_phase_transfer && !data_phase_foreign && ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout %b with no transfer of its own, slave reset samples %b", ahb_hreadyout,
                       slave_reset_samples));

      if (held) begin
        held_checks++;
        if (data_phase_transfer && !error_first_seen && ahb_hreadyout !== 1'b0)
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b while a fabric reset alone holds a transfer",
                         ahb_hreadyout, ahb_hresp));
        if (first_cycle && bus_held_seen)
          fail("an ERROR starts in a fabric reset alone");
      end

      if (slave_in_reset() && core_reset_seen()) begin
        default_checks++;
        if (data_phase_transfer && ahb_hresp !== 1'b1)
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b in a transfer of its own in both resets",
                         ahb_hreadyout, ahb_hresp));
      end
    end
    bus_held_seen = held;
    error_first_seen = first_cycle;
  end

  // AHB master: a list of transfers, pipelined back to back
  typedef struct {
    bit write;
    bit foreign;
    logic [1:0] trans;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int expect_resp;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    int waits;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  int ahb_resp[$];
  logic [31:0] ahb_rdata[$];
  bit ahb_in_reset[$];
  bit ahb_reset_met[$];
  bit ahb_taken_in_reset[$];
  int ahb_waits[$];
  longint ahb_done_cycle[$];

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] addr, logic [31:0] wdata,
                                     int expect_resp = RESP_OKAY);
    ahb_op_t op;
    op.write = write;
    op.foreign = 1'b0;
    op.trans = HTRANS_NONSEQ;
    op.addr = addr;
    op.size = 3'd2;
    op.wdata = wdata;
    op.expect_resp = expect_resp;
    op.expect_data = '0;
    op.expect_mask = '0;
    op.waits = 0;
    return op;
  endfunction

  function automatic ahb_op_t ahb_read_op(logic [11:0] addr, logic [31:0] expect_data,
                                          logic [31:0] expect_mask = 32'hFFFF_FFFF);
    ahb_op_t op = ahb_op(1'b0, addr, '0, RESP_OKAY);
    op.expect_data = expect_data;
    op.expect_mask = expect_mask;
    return op;
  endfunction

  function automatic void ahb_drive(int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      foreign_sel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
      return;
    end
    ahb_hsel = !ahb_ops[index].foreign;
    foreign_sel = ahb_ops[index].foreign;
    foreign_waits = ahb_ops[index].waits;
    ahb_htrans = ahb_ops[index].trans;
    ahb_haddr = ahb_ops[index].addr;
    ahb_hwrite = ahb_ops[index].write;
    ahb_hsize = ahb_ops[index].size;
  endfunction

  // A transfer meets a fabric reset when the slave's logic is in reset as
  // its address phase is taken or during its data phase. Its wait states are
  // then free.
  function automatic bit fabric_quiet();
    return fabric_logic_rst_n === 1'b1 && slave_reset_samples === 2'b11;
  endfunction

  function automatic void ahb_complete(int index, int waits, bit error_shown);
    ahb_op_t op = ahb_ops[index];
    int resp = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
    string name = $sformatf("%s %h size %0d trans %0d", op.write ? "write" : "read", op.addr,
                            op.size, op.trans);
    // A write whose response depends on its data (a length or CTRL) may
    // take one wait state, because the response comes from a flop.
    bit data_dependent = op.write && op.trans == HTRANS_NONSEQ && op.size == 3'd2 &&
                         (op.addr == ADDR_CTRL || op.addr == ADDR_SM_LEN ||
                          op.addr == ADDR_LN_LEN || op.addr == ADDR_GELU_LEN);
    int extra = data_dependent ? 1 : 0;
    if (op.foreign)
      resp = RESP_OKAY;
    ahb_resp[index] = resp;
    ahb_rdata[index] = ahb_hrdata;
    ahb_in_reset[index] = (hrst_n !== 1'b1);
    ahb_waits[index] = waits;
    ahb_done_cycle[index] = hclk_cycle;
    if (op.foreign)
      return;
    check_count++;
    if ($isunknown(ahb_hresp))
      fail({name, ": response unknown"});
    if (op.expect_resp != RESP_ANY && resp != op.expect_resp)
      fail($sformatf("%s: %s, %s expected", name, resp == RESP_ERROR ? "ERROR" : "OKAY",
                     op.expect_resp == RESP_ERROR ? "ERROR" : "OKAY"));
    if (resp == RESP_ERROR && !error_shown)
      fail({name, ": ERROR without its first cycle"});
    if (resp == RESP_OKAY && (waits < 0 || (waits > extra && !ahb_reset_met[index])))
      fail($sformatf("%s: OKAY after %0d wait states", name, waits));
    if (resp == RESP_ERROR && (waits < 1 || (waits > 1 + extra && !ahb_reset_met[index])))
      fail($sformatf("%s: ERROR after %0d wait states", name, waits));
    if (!op.trans[1] && waits != 0)
      fail($sformatf("%s: %0d wait states, IDLE and BUSY take none", name, waits));
    if (!op.write && resp == RESP_OKAY && (ahb_hrdata & op.expect_mask) !== (op.expect_data & op.expect_mask))
      fail($sformatf("%s: read %h, %h expected under mask %h", name, ahb_hrdata, op.expect_data,
                     op.expect_mask));
  endfunction

  task automatic ahb_run();
    int count = ahb_ops.size();
    int address_index = 0;
    int data_index = -1;
    int waits = 0;
    bit error_shown = 1'b0;
    ahb_resp.delete();
    ahb_rdata.delete();
    ahb_in_reset.delete();
    ahb_reset_met.delete();
    ahb_taken_in_reset.delete();
    ahb_waits.delete();
    ahb_done_cycle.delete();
    for (int i = 0; i < count; i++) begin
      ahb_resp.push_back(-1);
      ahb_rdata.push_back('0);
      ahb_in_reset.push_back(1'b0);
      ahb_reset_met.push_back(1'b0);
      ahb_taken_in_reset.push_back(1'b0);
      ahb_waits.push_back(-1);
      ahb_done_cycle.push_back(0);
    end
    while (address_index < count || data_index >= 0) begin
      @(negedge hclk);
      ahb_drive(address_index < count ? address_index : -1);
      if (!fabric_quiet()) begin
        if (address_index < count && ahb_hready === 1'b1)
          ahb_reset_met[address_index] = 1'b1;
        if (data_index >= 0)
          ahb_reset_met[data_index] = 1'b1;
      end
      if (data_index >= 0)
        ahb_hwdata = ahb_ops[data_index].wdata;
      if (data_index >= 0) begin
        if (ahb_hready === 1'b1) begin
          ahb_complete(data_index, waits, error_shown);
          waits = 0;
          error_shown = 1'b0;
        end else begin
          waits++;
          error_shown = (ahb_hresp === 1'b1) && data_phase_ours;
          if (waits > 4000) begin
            fail($sformatf("AHB transfer to %h never completes", ahb_ops[data_index].addr));
            finish_run();
          end
        end
      end
      // address phase taken on the next edge
      if (ahb_hready === 1'b1) begin
        data_index = (address_index < count) ? address_index : -1;
        if (address_index < count) begin
          ahb_taken_in_reset[address_index] = (fabric_logic_rst_n === 1'b0);
          address_index++;
        end
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, int expect_resp = RESP_OKAY);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, addr, data, expect_resp));
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data,
                          input int expect_resp = RESP_OKAY);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, addr, '0, expect_resp));
    ahb_run();
    data = ahb_rdata[0];
  endtask

  task automatic ahb_check(logic [11:0] addr, logic [31:0] expect_data,
                           logic [31:0] expect_mask = 32'hFFFF_FFFF);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_read_op(addr, expect_data, expect_mask));
    ahb_run();
  endtask

  // resets, asserted at any phase and released a little after a rising edge
  task automatic core_reset(real assert_delay, int cycles = RESET_CYCLES);
    #(assert_delay);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.2);
    if (feed_on && seg_limit <= seg_next && seg_next < feed_end)
      seg_limit = seg_next + 1;
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(real assert_delay, int cycles = RESET_CYCLES);
    #(assert_delay);
    hrst_n = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(hclk_period * 0.2);
    hrst_n = 1'b1;
  endtask

  // Scan test: test_mode takes the reset pins past the synchronizers, and a
  // reset of two rising edges acts on the first of them. The pins and
  // test_mode change a tenth of a period after a falling edge, as a tester
  // keeps them still around the rising edges.
  task automatic set_test_mode(bit value);
    @(negedge clk);
    #(clk_period * 0.1);
    test_mode = value;
  endtask

  task automatic scan_core_reset(int edges = 2);
    @(negedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    #(clk_period * 0.1);
    if (feed_on && seg_limit <= seg_next && seg_next < feed_end)
      seg_limit = seg_next + 1;
    rst_n = 1'b1;
  endtask

  task automatic scan_fabric_reset(int edges = 2);
    @(negedge hclk);
    #(hclk_period * 0.1);
    hrst_n = 1'b0;
    repeat (edges) @(posedge hclk);
    @(negedge hclk);
    #(hclk_period * 0.1);
    hrst_n = 1'b1;
  endtask

  // Leaving scan test, both resets are low together for at least 8 hclk
  // cycles, after which the core waits for a commit
  task automatic end_scan_test();
    set_test_mode(1'b0);
    fork
      core_reset(0.11, 3 * RESET_CYCLES);
      fabric_reset(0.11, RESET_CYCLES + 1);
      begin
        @(negedge rst_n);
        ready_low_expected = 1'b1;
      end
    join
    ctrl_load = 1'b0;
  endtask

  // A transfer that a fabric reset alone holds ends with ERROR on the first
  // edges after the slave leaves reset, so it ends on the fifth hclk edge
  // after hrst_n rises, or on the third in scan test.
  localparam int HELD_END = 5;

  function automatic void check_held(int index, string what);
    longint after = ahb_done_cycle[index] + 1 - hrst_rise_cycle + (test_mode === 1'b1 ? 2 : 0);
    check_count++;
    if (ahb_resp[index] != RESP_ERROR)
      fail($sformatf("%s: OKAY after the fabric reset, ERROR expected", what));
    else if (ahb_in_reset[index] || after != HELD_END)
      fail($sformatf("%s: ends on hclk edge %0d after hrst_n rises, %0d expected", what,
                     ahb_in_reset[index] ? -1 : after, HELD_END));
  endfunction

  // configuration tasks
  bit ctrl_load = 1'b0;

  function automatic logic [31:0] config_word(int config_set, int index);
    return config_mem[config_set * CONFIG_WORDS + index];
  endfunction

  function automatic logic [31:0] gamma_word(int gamma_set, int index);
    return gamma_mem[gamma_set * GAMMA_WORDS + index];
  endfunction

  task automatic program_config(int config_set);
    ahb_ops.delete();
    for (int i = 0; i < CONFIG_WORDS; i++)
      ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_LEN + 12'(4 * i), config_word(config_set, i)));
    ahb_run();
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    for (int i = 0; i < 3000; i++) begin
      ahb_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail({"timed out waiting for ", what});
    finish_run();
  endtask

  task automatic commit_config();
    ready_low_expected = 1'b0;
    gelu_take_edge = -1;
    ahb_write(ADDR_CTRL, CTRL_COMMIT | (ctrl_load ? CTRL_LOAD : 32'h0));
  endtask

  task automatic configure(int config_set);
    program_config(config_set);
    commit_config();
    wait_status(STATUS_PENDING, 32'h0, "the commit");
  endtask

  function automatic int gamma_words_for(int config_set);
    return int'(config_word(config_set, 2)) / 8;
  endfunction

  task automatic write_gamma(int gamma_set, int words);
    ahb_ops.delete();
    for (int i = 0; i < 2 * words; i++)
      ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'(4 * i), gamma_word(gamma_set, i)));
    for (int i = 0; i < 2 * words; i++)
      ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'(4 * i), gamma_word(gamma_set, 256 + i)));
    ahb_run();
  endtask

  task automatic open_window();
    gelu_take_edge = -1;
    ahb_write(ADDR_CTRL, CTRL_LOAD);
    ctrl_load = 1'b1;
    wait_status(STATUS_WINDOW, STATUS_WINDOW, "the load window");
    input_closed = 1'b1;
  endtask

  task automatic close_window();
    ahb_write(ADDR_CTRL, 32'h0);
    ctrl_load = 1'b0;
    input_closed = 1'b0;
    ahb_check(ADDR_STATUS, 32'h0, STATUS_WINDOW);
  endtask

  task automatic load_gamma(int gamma_set, int words);
    open_window();
    write_gamma(gamma_set, words);
    close_window();
  endtask

  // stream tasks
  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_stream_idle();
    while (!(seg_next >= seg_limit && seg_current < 0))
      @(negedge clk);
  endtask

  task automatic wait_drained();
    wait_stream_idle();
    while (expect_queue.size() != 0)
      @(negedge clk);
    wait_clk(2);
  endtask

  task automatic check_error_flags(int expected);
    ahb_check(ADDR_ERROR, 32'(expected));
    if (expected == 3) begin
      ahb_write(ADDR_ERROR, 32'h0);
      ahb_check(ADDR_ERROR, 32'h3);
      ahb_write(ADDR_ERROR, 32'h2);
      ahb_check(ADDR_ERROR, 32'h1);
    end
    if (expected != 0) begin
      ahb_write(ADDR_ERROR, 32'hFFFF_FFFF);
      ahb_check(ADDR_ERROR, 32'h0);
    end
  endtask

  // send segments first to last, with the set-up each one asks for
  task automatic play(int first, int last);
    for (int s = first; s <= last; s++) begin
      int flags = seg_field(s, SEG_FLAGS);
      if ((flags & (FLAG_CONFIGURE | FLAG_LOAD_GAMMA)) != 0) begin
        wait_stream_idle();
        if ((flags & FLAG_CONFIGURE) != 0)
          configure(seg_config(s, 0));
        if ((flags & FLAG_LOAD_GAMMA) != 0)
          load_gamma(seg_gamma(s, 0), gamma_words_for(seg_config(s, 0)));
      end
      seg_limit = s + 1;
      if ((flags & FLAG_CHECK_ERROR) != 0) begin
        wait_drained();
        wait_clk(64);
        check_error_flags(seg_field(s, SEG_ERROR));
      end
    end
    wait_drained();
  endtask

  function automatic int last_with_label(int label);
    int found = -1;
    for (int s = 0; s < segment_count; s++)
      if (seg_field(s, SEG_LABEL) == label)
        found = s;
    return found;
  endfunction

  function automatic int nth_with_label(int label, int n);
    int seen = 0;
    for (int s = 0; s < segment_count; s++)
      if (seg_field(s, SEG_LABEL) == label) begin
        if (seen == n)
          return s;
        seen++;
      end
    return -1;
  endfunction

  function automatic int first_with_label(int label);
    for (int s = 0; s < segment_count; s++)
      if (seg_field(s, SEG_LABEL) == label)
        return s;
    return -1;
  endfunction

  // keeps one segment ready at a time, at most one every 20 cycles
  always @(negedge clk) begin
    feed_count++;
    if (feed_on && feed_count >= 20 && seg_limit <= seg_next && seg_next < feed_end) begin
      seg_limit = seg_next + 1;
      feed_count = 0;
    end
  end

  function automatic int stream_position();
    return (seg_current >= 0) ? beat_next : 0;
  endfunction

  // workload: throughput figures and GELU latency
  task automatic test_workload();
    string names [3] = '{"softmax", "layernorm", "gelu"};
    int goals [3] = '{SOFTMAX_ROW_GOAL, LAYERNORM_ROW_GOAL, GELU_ROW_GOAL};
    int second_row;
    int last_row;
    int figure;
    play(0, segment_count - 1);

    // rows 2 to 11 of each function, after the first two
    for (int f = 0; f < 3; f++) begin
      second_row = nth_with_label(f + 1, 1);
      last_row = nth_with_label(f + 1, 11);
      if (second_row < 0 || last_row < 0) begin
        fail($sformatf("%s: fewer than 12 rows", names[f]));
        continue;
      end
      figure = int'($ceil(real'(seg_done_cycle[last_row] - seg_done_cycle[second_row]) / 10.0));
      $display("FIGURE %s_row_cycles %0d", names[f], figure);
      if (figure > goals[f] * 8 / lanes)
        fail($sformatf("%s: %0d cycles a row, goal %0d at %0d lanes", names[f], figure, goals[f] * 8 / lanes, lanes));
    end
    $display("FIGURE gelu_latency_cycles %0d", gelu_latency_max);
    if (gelu_latency_max == 0 || gelu_latency_max > GELU_LATENCY_LIMIT)
      fail($sformatf("GELU latency %0d", gelu_latency_max));
    $display("FIGURE traffic_start_ns %0d", int'(real'(seg_accept_cycle[0]) * clk_period));
    $display("FIGURE traffic_end_ns %0d",
             int'(real'(seg_done_cycle[segment_count - 1]) * clk_period));
  endtask

  // GELU: register sets, then output stalls in a full-rate stream
  task automatic test_gelu();
    int stream_first = first_with_label(1);
    int stream_last = last_with_label(1);
    play(0, stream_first - 1);
    fork
      play(stream_first, stream_last);
      begin
        while (seg_next <= stream_first + 1)
          @(negedge clk);
        wait_clk(50);
        out_hold_low = 1'b1;
        wait_clk(10);
        out_hold_low = 1'b0;
        while (seg_next <= stream_first + 2)
          @(negedge clk);
        wait_clk(30);
        out_hold_low = 1'b1;
        wait_clk(40);
        out_hold_low = 1'b0;
      end
    join
    $display("GELU latency at most %0d cycles, at most %0d beats inside, %0d beats held to the pace",
             gelu_latency_max, gelu_inflight_max, pace_checks);
    if (gelu_inflight_max != GELU_INFLIGHT_LIMIT)
      fail($sformatf("the stall filled the block with %0d GELU beats, %0d expected",
                     gelu_inflight_max, GELU_INFLIGHT_LIMIT));

    // short GELU rows with random input gaps, so that rows meet with in_valid low
    play(stream_last + 1, segment_count - 1);
  endtask

  // framing cases, then ERROR cleared in each hclk cycle around a LENGTH event
  task automatic test_framing();
    int first = first_with_label(5);
    int trials = segment_count - first;
    int clear_index;
    int seen_before;
    int same_cycle = 0;
    int absorbed = 0;
    logic [31:0] flag;
    play(0, first - 1);

    // Trial k reads ERROR for k cycles, clears it, then reads it for 14 more
    // cycles, while a row closed early by in_last sets LENGTH. Every trial
    // starts at the same phase of clk against hclk.
    for (int k = 0; k < trials; k++) begin
      wait_drained();
      wait_clk(40);
      @(negedge hclk);
      if (hclk_cycle % 2 != 0)
        @(negedge hclk);
      ahb_ops.delete();
      for (int i = 0; i < k; i++)
        ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0, 32'h0));
      ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, 32'h1));
      for (int i = 0; i < 14; i++)
        ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0, 32'h2));
      clear_index = k;
      seg_limit = first + k + 1;
      ahb_run();

      // the flag once read set stays set, except across the clear
      seen_before = -1;
      for (int i = 0; i < clear_index; i++) begin
        flag = ahb_rdata[i] & 32'h1;
        if (seen_before >= 0 && flag == 0)
          fail($sformatf("trial %0d: LENGTH read set, then cleared before the clearing write", k));
        if (seen_before < 0 && flag != 0)
          seen_before = i;
      end
      for (int i = clear_index + 1; i < ahb_ops.size(); i++) begin
        flag = ahb_rdata[i] & 32'h1;
        if (seen_before >= 0 && flag != 0)
          fail($sformatf("trial %0d: LENGTH still set after the clear, with no new event", k));
        if (seen_before < 0 && i > clear_index + 1 && flag == 0 && (ahb_rdata[i - 1] & 32'h1) != 0)
          fail($sformatf("trial %0d: LENGTH set after the clear, then cleared again", k));
      end
      if (seen_before < 0) begin
        if ((ahb_rdata[clear_index + 1] & 32'h1) != 0)
          same_cycle++;
        else if ((ahb_rdata[ahb_ops.size() - 1] & 32'h1) == 0)
          absorbed++;
      end
      wait_drained();
      ahb_write(ADDR_ERROR, 32'h1);
      ahb_check(ADDR_ERROR, 32'h0);
    end
    $display("ERROR clear trials: %0d with the event in the clearing cycle, %0d with the event before it",
             same_cycle, absorbed);
    if (same_cycle == 0)
      fail("no trial placed the LENGTH event in the cycle of the clear");
  endtask

  // AHB: registers, responses, and the load window under layer-norm traffic
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] third_word;
    int third;
    int second;
    bit opened;
    bit written;
    localparam logic [11:0] LENGTHS [3] = '{ADDR_SM_LEN, ADDR_LN_LEN, ADDR_GELU_LEN};
    localparam logic [11:0] FIELDS [8] = '{12'h014, 12'h01C, 12'h020, 12'h028, 12'h02C,
                                           12'h030, 12'h034, 12'h038};
    localparam logic [31:0] MASKS [8] = '{32'hFFFF, 32'hFF_FFFF, 32'hF, 32'h7FFF, 32'hFFFF,
                                          32'hFFFF, 32'hFFFF, 32'h3F};
    localparam logic [11:0] HOLES [6] = '{12'h03C, 12'h040, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
    localparam logic [31:0] INVALID [7] = '{32'd0, 32'd4, 32'd12, 32'd1020, 32'd1025,
                                            32'd1032, 32'd2048};

    // identification and reset values
    ahb_read(ADDR_ID, value);
    if (value[31:8] !== 24'h4E4C55 || (value[7:0] !== 8'd8 && value[7:0] !== 8'd4))
      fail($sformatf("ID reads %h", value));
    ahb_ops.delete();
    ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
    ahb_ops.push_back(ahb_read_op(ADDR_STATUS, 32'h0));
    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
    ahb_ops.push_back(ahb_read_op(ADDR_SM_LEN, 32'd1024));
    ahb_ops.push_back(ahb_read_op(ADDR_LN_LEN, 32'd1024));
    ahb_ops.push_back(ahb_read_op(ADDR_LN_RECIP, 32'h4000));
    ahb_ops.push_back(ahb_read_op(ADDR_GELU_LEN, 32'd1024));
    foreach (FIELDS[i])
      if (FIELDS[i] != ADDR_LN_RECIP)
        ahb_ops.push_back(ahb_read_op(FIELDS[i], 32'h0));
    ahb_run();

    // field widths
    foreach (FIELDS[i]) begin
      ahb_write(FIELDS[i], 32'hFFFF_FFFF);
      ahb_check(FIELDS[i], MASKS[i]);
      ahb_write(FIELDS[i], 32'hA5A5_A5A5);
      ahb_check(FIELDS[i], 32'hA5A5_A5A5 & MASKS[i]);
    end

    // length registers take multiples of 8 from 8 to 1,024
    foreach (LENGTHS[i]) begin
      ahb_write(LENGTHS[i], 32'd8);
      ahb_check(LENGTHS[i], 32'd8);
      ahb_write(LENGTHS[i], 32'd1016);
      ahb_check(LENGTHS[i], 32'd1016);
      foreach (INVALID[j]) begin
        ahb_write(LENGTHS[i], INVALID[j], RESP_ERROR);
        ahb_check(LENGTHS[i], 32'd1016);
      end
      ahb_write(LENGTHS[i], 32'd1024);
      ahb_check(LENGTHS[i], 32'd1024);
    end

    // read-only registers, and ERROR with nothing set
    ahb_write(ADDR_ID, 32'h0, RESP_ERROR);
    ahb_write(ADDR_STATUS, 32'h7, RESP_ERROR);
    ahb_check(ADDR_ID, 32'h4E4C_5500, 32'hFFFF_FF00);
    ahb_check(ADDR_STATUS, 32'h0);
    ahb_write(ADDR_ERROR, 32'hFFFF_FFFF);
    ahb_check(ADDR_ERROR, 32'h0);

    // transfer size and alignment
    ahb_write(ADDR_SM_SCALE, 32'h0000_1357);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h0000_2468, RESP_ERROR));
      ahb_ops[0].size = 3'(size);
      ahb_ops.push_back(ahb_op(1'b0, ADDR_SM_SCALE, '0, RESP_ERROR));
      ahb_ops[1].size = 3'(size);
      ahb_run();
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(ADDR_SM_SCALE + 12'(offset), 32'h0000_2468, RESP_ERROR);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b0, ADDR_SM_SCALE + 12'(offset), '0, RESP_ERROR));
      ahb_run();
    end
    ahb_check(ADDR_SM_SCALE, 32'h0000_1357);

    // addresses with nothing behind them
    foreach (HOLES[i]) begin
      ahb_write(HOLES[i], 32'h1, RESP_ERROR);
      ahb_read(HOLES[i], value, RESP_ERROR);
    end

    // gamma and beta are written only inside the window and never read
    ahb_write(ADDR_GAMMA, 32'h0, RESP_ERROR);
    ahb_write(ADDR_BETA + 12'h3FC, 32'h0, RESP_ERROR);
    ahb_read(ADDR_GAMMA, value, RESP_ERROR);
    ahb_read(ADDR_BETA + 12'h3FC, value, RESP_ERROR);

    // IDLE and BUSY with the slave selected
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h0, RESP_OKAY));
    ahb_ops[0].trans = HTRANS_IDLE;
    ahb_ops.push_back(ahb_op(1'b0, ADDR_SM_SCALE, '0, RESP_OKAY));
    ahb_ops[1].trans = HTRANS_BUSY;
    ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h0000_1357));
    ahb_run();

    // back to back, with errors and a foreign slave's wait states between
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h1111));
    ahb_ops.push_back(ahb_op(1'b1, 12'h03C, 32'h1, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h2222));
    ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h2222));
    ahb_ops.push_back(ahb_op(1'b0, 12'h100, '0, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_ID, 32'h1, RESP_ERROR));
    ahb_ops.push_back(ahb_read_op(ADDR_ID, 32'h4E4C_5500, 32'hFFFF_FF00));
    ahb_ops.push_back(ahb_op(1'b1, 12'h000, 32'h0, RESP_OKAY));
    ahb_ops[7].foreign = 1'b1;
    ahb_ops[7].waits = 3;
    ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h3333));
    ahb_ops.push_back(ahb_op(1'b1, 12'h000, 32'h0, RESP_OKAY));
    ahb_ops[9].foreign = 1'b1;
    ahb_ops[9].waits = 1;
    ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h3333));
    ahb_run();

    // checked writes, each with the next transfer waiting through its wait state
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_LEN, 32'd64));
    ahb_ops.push_back(ahb_read_op(ADDR_SM_LEN, 32'd64));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_LN_LEN, 32'd12, RESP_ERROR));
    ahb_ops.push_back(ahb_read_op(ADDR_LN_LEN, 32'd1024));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GELU_LEN, 32'd256));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h4444));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_LN_LEN, 32'd512));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h20, 32'h0, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, 32'h0));
    ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GELU_LEN, 32'd2048, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_LEN, 32'd1024));
    ahb_ops.push_back(ahb_op(1'b1, 12'h000, 32'h0, RESP_OKAY));
    ahb_ops[12].foreign = 1'b1;
    ahb_ops[12].waits = 2;
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GELU_LEN, 32'd128));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_SM_SCALE, '0, RESP_OKAY));
    ahb_ops[14].trans = HTRANS_IDLE;
    ahb_ops.push_back(ahb_read_op(ADDR_GELU_LEN, 32'd128));
    ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h4444));
    ahb_ops.push_back(ahb_read_op(ADDR_LN_LEN, 32'd512));
    ahb_ops.push_back(ahb_read_op(ADDR_SM_LEN, 32'd1024));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_LN_LEN, 32'd1024));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GELU_LEN, 32'd1024));
    ahb_ops.push_back(ahb_read_op(ADDR_LN_LEN, 32'd1024));
    ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
    ahb_run();

    // a second commit while one is pending, which must not set LOAD
    program_config(seg_config(0, 0));
    ready_low_expected = 1'b0;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_COMMIT));
    ahb_ops.push_back(ahb_read_op(ADDR_CTRL, CTRL_COMMIT, CTRL_COMMIT));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_COMMIT | CTRL_LOAD, RESP_ERROR));
    ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0, CTRL_LOAD));
    ahb_run();
    wait_status(STATUS_PENDING, 32'h0, "the commit");
    ahb_check(ADDR_STATUS, STATUS_VALID);
    ahb_check(ADDR_CTRL, 32'h0);
    load_gamma(seg_gamma(0, 0), 8);

    // layer-norm traffic, then a write outside the window
    gen_lo = 0;
    gen_hi = 0;
    seg_limit = 6;
    wait_clk(40);
    ahb_write(ADDR_GAMMA + 12'h8, 32'h0, RESP_ERROR);
    wait_drained();

    // rows waiting in the buffers at LOAD drain with the old gamma
    out_hold_low = 1'b1;
    seg_limit = 14;
    wait_clk(120);
    $display("%0d rows inside when LOAD is set", expect_queue.size());
    if (expect_queue.size() < 2)
      fail("no row waits in a buffer when LOAD is set");
    ahb_write(ADDR_CTRL, CTRL_LOAD);
    ctrl_load = 1'b1;
    ahb_check(ADDR_CTRL, CTRL_LOAD, CTRL_LOAD | CTRL_COMMIT);
    ahb_write(ADDR_GAMMA, 32'h0, RESP_ERROR);
    ahb_check(ADDR_STATUS, 32'h0, STATUS_WINDOW);
    wait_clk(40);
    out_hold_low = 1'b0;
    wait_status(STATUS_WINDOW, STATUS_WINDOW, "the load window");
    input_closed = 1'b1;
    if (expect_queue.size() != 0)
      fail($sformatf("window open with %0d rows still to leave", expect_queue.size()));
    gen_lo = 1;
    gen_hi = 1;

    // new gamma, beta and a commit inside the window, and refused writes
    second = seg_gamma(0, 1);
    third = seg_gamma(0, 2);
    write_gamma(second, 8);
    program_config(seg_config(0, 1));
    commit_config();
    wait_status(STATUS_PENDING, 32'h0, "the commit inside the window");
    ahb_check(ADDR_STATUS, STATUS_WINDOW | STATUS_VALID);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h10, gamma_word(third, 4), RESP_ERROR));
    ahb_ops[0].size = 3'd1;
    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'h12, gamma_word(third, 256 + 4), RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_LOAD));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA, gamma_word(third, 0), RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'h4, gamma_word(third, 257)));
    ahb_ops[4].wdata = gamma_word(second, 257);
    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, 32'h0));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h4, gamma_word(third, 1), RESP_ERROR));
    ahb_run();
    ctrl_load = 1'b0;
    input_closed = 1'b0;
    ahb_write(ADDR_GAMMA + 12'h8, gamma_word(third, 2), RESP_ERROR);
    ahb_check(ADDR_STATUS, STATUS_VALID, STATUS_WINDOW | STATUS_VALID);

    // rows after the window
    seg_limit = 30;
    wait_clk(150);

    // LOAD cleared and set again, with writes refused until the window reopens
    open_window();
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, 32'h0));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_LOAD));
    ahb_run();
    input_closed = 1'b0;
    opened = 1'b0;
    for (int attempt = 0; attempt < 400 && !opened; attempt++) begin
      third_word = gamma_word(third, 0);
      ahb_write(ADDR_GAMMA, third_word, attempt == 0 ? RESP_ERROR : RESP_ANY);
      written = (ahb_resp[0] == RESP_OKAY);
      ahb_read(ADDR_STATUS, value);
      if (written && value[1] !== 1'b1)
        fail("gamma write accepted before the window reopened");
      opened = (value[1] === 1'b1);
    end
    if (!opened)
      fail("the load window never reopened");
    input_closed = 1'b1;
    if (expect_queue.size() != 0)
      fail($sformatf("second window open with %0d rows still to leave", expect_queue.size()));
    gen_lo = 2;
    gen_hi = 2;
    write_gamma(third, 8);
    close_window();
    seg_limit = segment_count;
    wait_drained();
  endtask

  // commit at every beat position of a row, in each function
  task automatic test_commit();
    int config_of [2];
    int generation = 0;
    int attempts;
    config_of[0] = seg_config(0, 0);
    config_of[1] = seg_config(0, 1);
    configure(config_of[0]);
    load_gamma(seg_gamma(0, 0), 8);
    gen_lo = 0;
    gen_hi = 0;
    seg_limit = segment_count;

    // the row waits at beat p while the commit is written, then goes on
    for (int label = 1; label <= 3; label++) begin
      for (int position = 0; position < 8; position++) begin
        program_config(config_of[(generation + 1) % 2]);
        pause_at = position;
        pause_label = label;
        attempts = 0;
        while (!(seg_current >= 0 && seg_field(seg_current, SEG_LABEL) == label &&
                 beat_next == position && !offered) && attempts < 2000) begin
          @(negedge clk);
          attempts++;
        end
        if (attempts == 2000)
          fail($sformatf("block %0d: the stream never reached beat %0d", label, position));
        gen_lo = generation;
        gen_hi = generation + 1;
        commit_config();
        wait_clk(test_below(8));
        pause_at = -1;
        wait_status(STATUS_PENDING, 32'h0, "the commit");
        generation++;
        gen_lo = generation;
        gen_hi = generation;
      end
    end

    // commits at random times, with gaps and stalls on both sides
    while (seg_next < last_with_label(4)) begin
      stall_override = 30;
      gap_override = 20;
      program_config(config_of[(generation + 1) % 2]);
      wait_clk(test_below(40));
      gen_lo = generation;
      gen_hi = generation + 1;
      commit_config();
      wait_status(STATUS_PENDING, 32'h0, "the commit");
      generation++;
      gen_lo = generation;
      gen_hi = generation;
    end
    stall_override = -1;
    gap_override = -1;
    wait_drained();
    $display("%0d commits", generation);
  endtask

  // resets alone, together, at minimum length and during crossings
  task automatic test_resets();
    int traffic_first = first_with_label(1);
    int cut_first = first_with_label(2);
    int early = first_with_label(3);
    int config_of [2];
    int gamma_set;
    int cut_set;
    int generation = 0;
    int okays;
    int resume;
    int row;
    bit closed;
    bit pending_fell;
    logic [31:0] value;
    config_of[0] = seg_config(traffic_first, 0);
    config_of[1] = seg_config(traffic_first, 1);
    gamma_set = seg_gamma(traffic_first, 0);
    cut_set = seg_gamma(cut_first, 4);
    configure(config_of[0]);
    load_gamma(gamma_set, 8);
    gen_lo = 0;
    gen_hi = 0;
    stall_override = 20;
    feed_end = last_with_label(1) + 1;
    feed_on = 1'b1;
    wait_clk(100);

    // core reset alone in mid-traffic, once with a shadow set unlike the held set
    for (int i = 0; i < 4; i++) begin
      if (i == 2)
        program_config(config_of[1]);
      hclk_shift = 0.1 + 0.3 * i;
      wait_clk(37 + 11 * i);
      fork
        core_reset(0.13 + 0.21 * i);
        begin
          @(posedge rst_n);
          ahb_check(ADDR_STATUS, STATUS_VALID, STATUS_VALID | STATUS_WINDOW);
        end
      join
      wait_clk(60);
    end

    // core reset in each cycle of a commit, after which the held set applies
    for (int k = 0; k < 12; k++) begin
      program_config(config_of[(generation + 1) % 2]);
      gen_lo = generation;
      gen_hi = generation + 1;
      commit_config();
      wait_clk(k);
      core_reset(0.07 + 0.05 * k);
      generation++;
      gen_lo = generation;
      gen_hi = generation;
      wait_status(STATUS_PENDING, 32'h0, "the commit across a core reset");
      wait_clk(40);
    end

    // The reload after a core reset shows COMMIT_PENDING and refuses a
    // COMMIT, so the shadow set written here must never reach the core.
    program_config(config_of[(generation + 1) % 2]);
    fork
      core_reset(0.13);
      begin
        @(posedge rst_n);
        repeat (2) @(posedge clk);
        ahb_ops.delete();
        ahb_ops.push_back(ahb_read_op(ADDR_STATUS, STATUS_PENDING | STATUS_VALID));
        ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_COMMIT, RESP_ERROR));
        for (int i = 0; i < 16; i++)
          ahb_ops.push_back(ahb_read_op(ADDR_STATUS, STATUS_VALID, ~STATUS_PENDING));
        ahb_run();
      end
    join
    pending_fell = 1'b0;
    for (int i = 2; i < ahb_ops.size(); i++) begin
      if ((ahb_rdata[i] & STATUS_PENDING) == 0)
        pending_fell = 1'b1;
      else if (pending_fell)
        fail("COMMIT_PENDING set again after the reload");
    end
    if (!pending_fell)
      fail("COMMIT_PENDING still set 16 cycles into the reload");
    ahb_check(ADDR_CTRL, 32'h0);
    wait_clk(60);

    // fabric reset in each cycle of a commit, leaving the old or the new set
    for (int k = 0; k < 8; k++) begin
      program_config(config_of[(generation + 1) % 2]);
      gen_lo = generation;
      gen_hi = generation + 1;
      commit_config();
      hclk_shift = 0.13 * k;
      repeat (k) @(negedge hclk);
      fork
        fabric_reset(0.21 + 0.1 * k);
        begin
          @(posedge hrst_n);
          if (k % 2 == 1)
            ahb_write(ADDR_SM_SCALE, 32'h1234, RESP_ERROR);
          else
            ahb_read(ADDR_STATUS, value, RESP_ERROR);
          check_held(0, "transfer on the first edge after hrst_n rises");
        end
      join
      ctrl_load = 1'b0;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_read_op(ADDR_STATUS, 32'h0, STATUS_PENDING | STATUS_VALID));
      ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
      ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
      ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h0));
      ahb_ops.push_back(ahb_read_op(ADDR_SM_LEN, 32'd1024));
      ahb_run();
      wait_clk(30);
      program_config(config_of[generation % 2]);
      gen_hi = generation + 2;
      commit_config();
      wait_status(STATUS_PENDING, 32'h0, "the commit after a fabric reset");
      generation += 2;
      gen_lo = generation;
      gen_hi = generation;
    end

    // Transfers taken in a fabric reset alone: another slave's transfer is
    // left to it, and ours waits in its data phase for the release, then gets
    // ERROR.
    for (int trial = 0; trial < 3; trial++) begin
      fork
        fabric_reset(0.27 + 0.4 * trial, 12);
        begin
          @(negedge hrst_n);
          repeat (2 + trial) @(negedge hclk);
          ahb_ops.delete();
          if (trial != 1) begin
            ahb_ops.push_back(ahb_op(1'b1, 12'h000, 32'h0, RESP_OKAY));
            ahb_ops[0].foreign = 1'b1;
            ahb_ops[0].waits = trial;
          end
          ahb_ops.push_back(ahb_op(1'b1, trial == 2 ? ADDR_CTRL : ADDR_SM_SCALE, trial == 2 ? CTRL_COMMIT : 32'h55,
                                   RESP_ERROR));
          ahb_run();
          if (trial != 1 && !ahb_in_reset[0])
            fail($sformatf("trial %0d: the other slave's transfer ends after the fabric reset", trial));
          check_held(ahb_ops.size() - 1, $sformatf("transfer taken in reset, trial %0d", trial));
        end
      join
      ahb_ops.delete();
      ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h0));
      ahb_ops.push_back(ahb_read_op(ADDR_STATUS, 32'h0, STATUS_PENDING | STATUS_VALID));
      ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
      ahb_run();
    end

    // IDLE and BUSY data phases in a fabric reset alone
    fork
      fabric_reset(0.31, 16);
      begin
        @(negedge hrst_n);
        repeat (4) @(negedge hclk);
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h0, RESP_OKAY));
        ahb_ops[0].trans = HTRANS_IDLE;
        ahb_ops.push_back(ahb_op(1'b0, ADDR_CTRL, '0, RESP_OKAY));
        ahb_ops[1].trans = HTRANS_BUSY;
        ahb_ops.push_back(ahb_op(1'b1, 12'h000, 32'h0, RESP_OKAY));
        ahb_ops[2].foreign = 1'b1;
        ahb_ops[2].waits = 2;
        ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
        ahb_ops[3].trans = HTRANS_IDLE;
        ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h42, RESP_ERROR));
        ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h0, RESP_OKAY));
        ahb_ops[5].trans = HTRANS_IDLE;
        ahb_ops.push_back(ahb_op(1'b0, ADDR_CTRL, '0, RESP_OKAY));
        ahb_ops[6].trans = HTRANS_BUSY;
        ahb_run();
        if (!ahb_taken_in_reset[0])
          fail("IDLE case: first IDLE not taken in the fabric reset");
        for (int i = 0; i < 4; i++)
          if (!ahb_in_reset[i])
            fail($sformatf("IDLE case: transfer %0d ends after the fabric reset", i));
        check_held(4, "write behind IDLE and BUSY in a fabric reset alone");
      end
    join
    ahb_check(ADDR_SM_SCALE, 32'h0);

    // A slave alone on its bus, with ahb_hready tied to ahb_hreadyout. With
    // no transfer held it is ready in a fabric reset alone, so the next
    // transfer is taken in reset, held, and ends with ERROR after the
    // release. A COMMIT held so must not land.
    lone_bus = 1'b1;
    for (int trial = 0; trial < 3; trial++) begin
      int held_index;
      fork
        fabric_reset(0.19 + 0.5 * trial, 12);
        begin
          @(negedge hrst_n);
          repeat (3 + 2 * trial) @(negedge hclk);
          ahb_ops.delete();
          case (trial)
            0: begin
              ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_COMMIT, RESP_ERROR));
              held_index = 0;
            end
            1: begin
              ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h0, RESP_OKAY));
              ahb_ops[0].trans = HTRANS_IDLE;
              ahb_ops.push_back(ahb_op(1'b0, ADDR_SM_SCALE, '0, RESP_OKAY));
              ahb_ops[1].trans = HTRANS_IDLE;
              ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h24, RESP_ERROR));
              ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h0, RESP_OKAY));
              ahb_ops[3].trans = HTRANS_IDLE;
              held_index = 2;
            end
            default: begin
              ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
              ahb_ops[0].trans = HTRANS_BUSY;
              ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_ERROR));
              ahb_ops.push_back(ahb_read_op(ADDR_ID, 32'h4E4C_5500, 32'hFFFF_FF00));
              held_index = 1;
            end
          endcase
          ahb_run();
          if (!ahb_taken_in_reset[held_index])
            fail($sformatf("lone bus, trial %0d: transfer not taken in the fabric reset", trial));
          for (int i = 0; i < held_index; i++)
            if (!ahb_in_reset[i])
              fail($sformatf("lone bus, trial %0d: transfer %0d ends after the fabric reset", trial, i));
          check_held(held_index, $sformatf("lone bus, trial %0d: transfer taken in reset", trial));
        end
      join
      ahb_ops.delete();
      ahb_ops.push_back(ahb_read_op(ADDR_STATUS, 32'h0, STATUS_PENDING | STATUS_VALID));
      ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
      ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h0));
      ahb_run();
    end
    lone_bus = 1'b0;

    // Transfers around the edge at which the slave enters reset, the second
    // rising edge after hrst_n falls. Trials 0 and 1 take a CTRL write and a
    // length write on that edge, so the reset cuts their wait state and they
    // wait for the release, and the write behind lands after it. Trials 2 and
    // 3 take a read and a register write on the edge before it, and trial 4 a
    // length write two edges before, so all three end on the entry edge with
    // OKAY. The write behind them is taken on the entry edge and gets its
    // usual OKAY in reset, which the reset then clears, and the read after
    // that is held. Trial 5 takes a length write one edge before, which gets
    // its usual OKAY one edge after the entry edge, so the write behind it is
    // held. The shadow set differs from the core's, so a COMMIT taken by
    // mistake would show in the stream.
    program_config(config_of[(generation + 1) % 2]);
    for (int trial = 0; trial < 6; trial++) begin
      int offset;
      bit cut = trial < 2;
      bit behind_held = trial == 5;
      logic [31:0] scale = cut ? 32'h5A : 32'h0;
      ahb_ops.delete();
      case (trial)
        0: ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_COMMIT | CTRL_LOAD, RESP_ERROR));
        1: ahb_ops.push_back(ahb_op(1'b1, ADDR_LN_LEN, 32'd64, RESP_ERROR));
        2: ahb_ops.push_back(ahb_read_op(ADDR_ID, 32'h4E4C_5500, 32'hFFFF_FF00));
        3: ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h99));
        4: ahb_ops.push_back(ahb_op(1'b1, ADDR_GELU_LEN, 32'd512));
        default: ahb_ops.push_back(ahb_op(1'b1, ADDR_LN_LEN, 32'd256));
      endcase
      offset = (trial < 2) ? 1 : (trial == 4) ? -1 : 0;
      ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h5A, behind_held ? RESP_ERROR : RESP_OKAY));
      ahb_ops.push_back(ahb_op(1'b1, 12'h000, 32'h0, RESP_OKAY));
      ahb_ops[2].foreign = 1'b1;
      ahb_ops[2].waits = 1;
      if (cut || behind_held)
        ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
      else
        ahb_ops.push_back(ahb_op(1'b0, ADDR_CTRL, '0, RESP_ERROR));
      hclk_shift = 0.17 * trial;
      fork
        begin
          if (offset >= 0) begin
            repeat (offset + 1) @(negedge hclk);
            #(0.1);
          end
          ahb_run();
        end
        begin
          repeat (2) @(negedge hclk);
          #(0.3);
          hrst_n = 1'b0;
          repeat (12) @(posedge hclk);
          #(hclk_period * 0.2);
          hrst_n = 1'b1;
        end
      join
      if (cut) begin
        check_held(0, $sformatf("trial %0d: write whose wait state the reset cuts", trial));
      end else begin
        if (ahb_taken_in_reset[0] || ahb_waits[0] > (trial >= 4 ? 1 : 0))
          fail($sformatf("trial %0d: transfer before the entry edge without its usual response", trial));
        if (behind_held) begin
          check_held(1, $sformatf("trial %0d: write behind", trial));
        end else begin
          if (ahb_taken_in_reset[1] || !ahb_in_reset[1] || ahb_waits[1] != 0)
            fail($sformatf("trial %0d: write on the entry edge without its usual response", trial));
          check_held(3, $sformatf("trial %0d: read behind the write on the entry edge", trial));
        end
      end
      repeat (2) @(posedge hclk);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
      ahb_ops.push_back(ahb_read_op(ADDR_STATUS, 32'h0));
      ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, scale));
      ahb_ops.push_back(ahb_read_op(ADDR_LN_LEN, 32'd1024));
      ahb_ops.push_back(ahb_read_op(ADDR_GELU_LEN, 32'd1024));
      ahb_run();
      wait_clk(40);
    end

    // A fabric reset that starts around the first cycle of an ERROR. The
    // slave enters reset d edges after a read of an empty address is taken.
    // At d = -1 the read is taken in reset and waits for the release. At d =
    // 0 and 1 the ERROR is under way and completes, and the write behind it is
    // held, also with an IDLE transfer between, which must get a zero-wait
    // OKAY and no second ERROR. At d = 2 the ERROR ends on the entry edge, so
    // the write is taken there and gets its usual OKAY.
    for (int variant = 0; variant < 6; variant++) begin
      int d = (variant < 4) ? variant - 1 : variant - 4;
      bit idle_between = variant >= 4;
      int write_index = idle_between ? 2 : 1;
      logic [31:0] scale;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b0, 12'h100, '0, RESP_ERROR));
      if (idle_between) begin
        ahb_ops.push_back(ahb_op(1'b0, ADDR_SM_SCALE, '0, RESP_OKAY));
        ahb_ops[1].trans = HTRANS_IDLE;
      end
      ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h77, (d == 0 || d == 1) ? RESP_ERROR : RESP_OKAY));
      hclk_shift = 0.23 + 0.1 * d;
      @(negedge hclk);
      fork
        begin
          repeat (2) @(negedge hclk);
          #(0.1);
          ahb_run();
        end
        begin
          repeat (2 + d) @(negedge hclk);
          #(0.3);
          hrst_n = 1'b0;
          repeat (RESET_CYCLES) @(posedge hclk);
          #(hclk_period * 0.2);
          hrst_n = 1'b1;
        end
      join
      if (d < 0)
        check_held(0, "read of an empty address taken in reset");
      else if (!ahb_in_reset[0])
        fail($sformatf("d %0d: ERROR under way at the reset ends after it", d));
      if (d == 0 || d == 1)
        check_held(write_index, $sformatf("d %0d, IDLE between %0d: write behind an ERROR under way", d,
                                          idle_between));
      if (d == 2 && (ahb_taken_in_reset[1] || !ahb_in_reset[1] || ahb_waits[1] != 0))
        fail("d 2: write on the entry edge without its usual response");
      scale = (ahb_resp[write_index] == RESP_OKAY && !ahb_in_reset[write_index]) ? 32'h77 : 32'h0;
      repeat (2) @(posedge hclk);
      ahb_check(ADDR_SM_SCALE, scale);
      wait_clk(20);
    end

    // rst_n falls while a fabric reset alone holds a transfer. Once the slave
    // sees the core reset, it ends that transfer with ERROR and answers as a
    // default slave. After the core reset ends, a transfer taken in the
    // fabric reset is held again.
    fork
      begin
        #(0.19);
        hrst_n = 1'b0;
        repeat (60) @(posedge hclk);
        #(hclk_period * 0.2);
        hrst_n = 1'b1;
      end
      begin
        @(negedge hrst_n);
        repeat (4) @(negedge hclk);
        fork
          begin
            ahb_write(ADDR_SM_SCALE, 32'h33, RESP_ERROR);
            if (!ahb_in_reset[0] || rst_n !== 1'b0)
              fail("a transfer held by the fabric reset does not end with ERROR in the core reset");
          end
          begin
            repeat (6) @(negedge hclk);
            #(0.41);
            rst_n = 1'b0;
            ready_low_expected = 1'b1;
          end
        join
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_ERROR));
        ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h0, RESP_OKAY));
        ahb_ops[1].trans = HTRANS_IDLE;
        ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_COMMIT, RESP_ERROR));
        ahb_ops.push_back(ahb_op(1'b1, 12'h000, 32'h0, RESP_OKAY));
        ahb_ops[3].foreign = 1'b1;
        ahb_ops[3].waits = 2;
        ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA, 32'h0, RESP_ERROR));
        ahb_run();
        for (int i = 0; i < ahb_ops.size(); i++)
          if (!ahb_in_reset[i] || rst_n !== 1'b0)
            fail($sformatf("transfer %0d in both resets ends after one of them", i));
        if (ahb_done_cycle[1] != ahb_done_cycle[0] + 1)
          fail("IDLE transfer in both resets has wait states");
        repeat (4) @(negedge hclk);
        #(0.23);
        rst_n = 1'b1;
        while (!core_reset_unseen())
          @(negedge hclk);
        repeat (2) @(negedge hclk);
        ahb_write(ADDR_LN_LEN, 32'd64, RESP_ERROR);
        check_held(0, "length write taken after the core reset, in the fabric reset");
      end
    join
    ctrl_load = 1'b0;
    wait_clk(100);
    ahb_check(ADDR_STATUS, 32'h0, STATUS_VALID | STATUS_PENDING);
    ahb_check(ADDR_SM_SCALE, 32'h0);
    ahb_check(ADDR_LN_LEN, 32'd1024);
    program_config(config_of[(generation + 1) % 2]);
    generation++;
    gen_lo = generation;
    gen_hi = generation;
    commit_config();
    wait_status(STATUS_PENDING, 32'h0, "the commit after both resets");
    wait_clk(60);

    // transfers on the second and third hclk edges after hrst_n rises
    for (int edge_index = 2; edge_index <= 3; edge_index++) begin
      fork
        fabric_reset(0.27);
        begin
          @(posedge hrst_n);
          repeat (edge_index - 1) @(negedge hclk);
          ahb_ops.delete();
          if (edge_index == 2) begin
            ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h66, RESP_ERROR));
            ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h0));
          end else begin
            ahb_ops.push_back(ahb_op(1'b1, ADDR_SM_SCALE, 32'h77));
            ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h77));
          end
          ahb_run();
        end
      join
    end
    program_config(config_of[generation % 2]);
    commit_config();
    wait_status(STATUS_PENDING, 32'h0, "the commit after a fabric reset");

    // fabric reset cutting gamma and beta writes inside the window
    feed_on = 1'b0;
    wait_drained();
    resume = seg_next;
    if (generation % 2 != 0) begin
      program_config(config_of[0]);
      commit_config();
      wait_status(STATUS_PENDING, 32'h0, "the commit");
      generation++;
      gen_lo = generation;
      gen_hi = generation;
    end
    open_window();
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA, gamma_word(cut_set, 0), RESP_ANY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h4, gamma_word(cut_set, 1), RESP_ANY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA, gamma_word(cut_set, 256), RESP_ANY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'h4, gamma_word(cut_set, 257), RESP_ANY));
    fork
      ahb_run();
      begin
        @(negedge hclk);
        @(negedge hclk);
        fabric_reset(0.3);
      end
    join
    okays = 0;
    while (okays < 4 && ahb_resp[okays] == RESP_OKAY)
      okays++;
    for (int i = okays; i < 4; i++)
      if (ahb_resp[i] != RESP_ERROR)
        fail($sformatf("write %0d answered OKAY after a write cut by the reset", i));
    if (okays == 4)
      fail("the fabric reset cut none of the writes");
    $display("fabric reset cut the window after %0d of 4 writes", okays);
    ctrl_load = 1'b0;
    input_closed = 1'b0;
    gen_floor = okays;
    gen_lo = okays;
    gen_hi = okays;
    seg_next = cut_first;
    seg_limit = last_with_label(2) + 1;
    wait_drained();

    // put gamma and beta back and commit again
    open_window();
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA, gamma_word(gamma_set, 0)));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h4, gamma_word(gamma_set, 1)));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA, gamma_word(gamma_set, 256)));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'h4, gamma_word(gamma_set, 257)));
    ahb_run();
    close_window();
    generation = 0;
    gen_floor = 0;
    gen_lo = 0;
    gen_hi = 0;
    configure(config_of[0]);
    seg_next = resume;
    seg_limit = resume;
    feed_on = 1'b1;
    wait_clk(60);

    // both resets together, after which the core waits for a commit
    for (int i = 0; i < 2; i++) begin
      fork
        core_reset(0.11 + 0.4 * i, i == 0 ? RESET_CYCLES : 30);
        fabric_reset(0.11 + 0.4 * i);
        begin
          @(negedge rst_n);
          ready_low_expected = 1'b1;
        end
        begin
          @(negedge hrst_n);
          @(posedge hrst_n);
          ahb_write(ADDR_CTRL, CTRL_COMMIT, RESP_ERROR);
        end
      join
      ctrl_load = 1'b0;
      wait_clk(150);
      ahb_check(ADDR_STATUS, 32'h0, STATUS_VALID | STATUS_PENDING);
      program_config(config_of[(generation + 1) % 2]);
      generation++;
      gen_lo = generation;
      gen_hi = generation;
      commit_config();
      wait_status(STATUS_PENDING, 32'h0, "the commit after both resets");
      wait_clk(80);
    end

    // fabric reset, then a core reset with no set held
    fabric_reset(0.23);
    wait_clk(60);
    fork
      core_reset(0.31);
      begin
        @(negedge rst_n);
        ready_low_expected = 1'b1;
      end
    join
    wait_clk(150);
    program_config(config_of[(generation + 1) % 2]);
    generation++;
    gen_lo = generation;
    gen_hi = generation;
    commit_config();
    wait_status(STATUS_PENDING, 32'h0, "the commit after the core reset");
    wait_clk(60);

    // core reset with the window open: it reads closed and refuses gamma
    // writes during the reset, and LOAD reopens it afterwards
    open_window();
    fork
      core_reset(0.17, 40);
      begin
        @(negedge rst_n);
        closed = 1'b0;
        for (int i = 0; i < 12 && !closed; i++) begin
          ahb_read(ADDR_STATUS, value);
          closed = (value & STATUS_WINDOW) == 0;
        end
        if (!closed)
          fail("the load window still reads open during a core reset");
        else
          ahb_write(ADDR_GAMMA, gamma_word(gamma_set, 0), RESP_ERROR);
        if (rst_n !== 1'b0)
          fail("the core reset ended before the refused gamma write");
      end
    join
    wait_clk(10);
    wait_status(STATUS_WINDOW, STATUS_WINDOW, "the window after a core reset");
    ahb_write(ADDR_GAMMA, gamma_word(gamma_set, 0));
    close_window();
    wait_clk(80);

    // core reset while a load request waits behind rows held at the output
    out_hold_low = 1'b1;
    wait_clk(120);
    if (expect_queue.size() == 0)
      fail("no row inside when LOAD is set before the core reset");
    ahb_write(ADDR_CTRL, CTRL_LOAD);
    ctrl_load = 1'b1;
    wait_clk(30);
    ahb_check(ADDR_STATUS, STATUS_VALID, STATUS_VALID | STATUS_WINDOW);
    core_reset(0.29);
    out_hold_low = 1'b0;
    wait_status(STATUS_WINDOW, STATUS_WINDOW, "the window after a core reset with LOAD pending");
    input_closed = 1'b1;
    if (expect_queue.size() != 0)
      fail($sformatf("window open with %0d rows still to leave", expect_queue.size()));
    ahb_write(ADDR_GAMMA, gamma_word(gamma_set, 0));
    close_window();
    wait_clk(80);

    // core reset during the output pass of a softmax row, after 1 to 4 beats
    feed_on = 1'b0;
    wait_drained();
    resume = seg_next;
    stall_override = 0;
    for (int i = 0; i < 4; i++) begin
      row = first_with_label(4) + i;
      seg_next = row;
      seg_limit = row + 1;
      while (!(expect_queue.size() != 0 && expect_queue[0].segment == row &&
               expect_queue[0].done > i))
        @(negedge clk);
      core_reset(0.09 + 0.2 * i);
      wait_clk(60);
    end

    // Scan-test core resets of two edges during the output pass of a softmax
    // row, after 1 to 4 beats, while the probability lanes stream
    set_test_mode(1'b1);
    for (int i = 0; i < 4; i++) begin
      row = first_with_label(4) + i;
      seg_next = row;
      seg_limit = row + 1;
      while (!(expect_queue.size() != 0 && expect_queue[0].segment == row &&
               expect_queue[0].done > i))
        @(negedge clk);
      wait_clk(i / 2);
      scan_core_reset();
      wait_clk(60);
    end

    // and in mixed traffic with output stalls, then both resets to leave scan test
    stall_override = 20;
    seg_next = resume;
    seg_limit = resume;
    feed_on = 1'b1;
    wait_clk(80);
    for (int i = 0; i < 4; i++) begin
      wait_clk(23 + 9 * i);
      scan_core_reset();
      wait_clk(50);
    end
    wait_clk(20);
    end_scan_test();
    wait_clk(150);
    program_config(config_of[(generation + 1) % 2]);
    generation++;
    gen_lo = generation;
    gen_hi = generation;
    commit_config();
    wait_status(STATUS_PENDING, 32'h0, "the commit after scan test");
    wait_clk(200);

    // Scan-test fabric resets of two edges, the first taking a length write
    // in reset and the second cutting its wait state. Each write waits for
    // the release and ends with ERROR, and the fabric side reads cleared.
    feed_on = 1'b0;
    wait_drained();
    set_test_mode(1'b1);
    for (int k = 0; k < 2; k++) begin
      @(negedge hclk);
      fork
        ahb_write(ADDR_LN_LEN, 32'd64, RESP_ERROR);
        begin
          repeat (k) @(negedge hclk);
          scan_fabric_reset();
        end
      join
      check_held(0, $sformatf("length write in a scan-test fabric reset, case %0d", k));
      ahb_ops.delete();
      ahb_ops.push_back(ahb_read_op(ADDR_LN_LEN, 32'd1024));
      ahb_ops.push_back(ahb_read_op(ADDR_STATUS, 32'h0));
      ahb_ops.push_back(ahb_read_op(ADDR_SM_SCALE, 32'h0));
      ahb_run();
      program_config(config_of[generation % 2]);
      commit_config();
      wait_status(STATUS_PENDING, 32'h0, "the commit after a scan-test fabric reset");
    end
    end_scan_test();
    wait_clk(150);
    program_config(config_of[(generation + 1) % 2]);
    generation++;
    gen_lo = generation;
    gen_hi = generation;
    commit_config();
    wait_status(STATUS_PENDING, 32'h0, "the commit after scan test");
    seg_limit = seg_next + 4;
    wait_drained();

    // sticky flags survive a core reset and not a fabric reset
    feed_on = 1'b0;
    wait_drained();
    seg_next = early;
    seg_limit = early + 1;
    wait_drained();
    wait_clk(64);
    ahb_check(ADDR_ERROR, 32'h1);
    core_reset(0.19);
    wait_clk(60);
    ahb_check(ADDR_ERROR, 32'h1);
    fabric_reset(0.19);
    repeat (3) @(posedge hclk);
    ahb_check(ADDR_ERROR, 32'h0);
    $display("%0d core resets, %0d with a beat offered in the first cycle after", reset_events,
             first_cycle_offers);
    $display("AHB outputs checked on %0d hclk cycles in a fabric reset alone, %0d as a default slave", held_checks,
             default_checks);
    if (first_cycle_offers < 15)
      fail("too few core resets ended with a beat waiting");
  endtask

  // main sequence
  initial begin
    static int watchdog_cycles = 60000;
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    stream_random = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    test_random = 32'h7F4A_7C15 ^ (32'(seed) * 32'hC2B2_AE35);
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period,
             hclk_period);
    load_cases();

    fork
      begin
        wait_clk(watchdog_cycles);
        fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    // Both resets from the start, together for at least 8 hclk cycles. The
    // core is released first, after 24 cycles, and the fabric after 18 hclk
    // cycles.
    fork
      begin
        repeat (24) @(posedge clk);
        #(clk_period * 0.2);
        rst_n = 1'b1;
      end
      begin
        repeat (18) @(posedge hclk);
        #(hclk_period * 0.2);
        hrst_n = 1'b1;
        repeat (4) @(posedge hclk);
      end
    join
    ready_low_expected = 1'b1;

    // the ID register gives the lane count, which sets the GELU latency
    begin
      logic [31:0] id;
      ahb_read(ADDR_ID, id);
      lanes = int'(id[7:0]);
      $display("ID %h, %0d lanes", id, lanes);
      if (lanes != 8 && lanes != 4)
        fail($sformatf("ID reads %h", id));
    end

    // The ahb, commit and resets runs move requests and resets across rows,
    // and these hold the input closed, so they skip the GELU pace check.
    pace_check = (test_name != "ahb" && test_name != "commit" && test_name != "resets");

    case (test_name)
      "workload": test_workload();
      "gelu": test_gelu();
      "framing": test_framing();
      "ahb": test_ahb();
      "commit": test_commit();
      "resets": test_resets();
      "softmax", "layernorm", "mixed", "stalls": play(0, segment_count - 1);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
