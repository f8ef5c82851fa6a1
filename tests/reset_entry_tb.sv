// Core resets alone in a GELU stream, with both stream ports judged from the reset entry edge on
`timescale 1ns / 1ps

`ifndef TOP_MODULE
`define TOP_MODULE merlin_nlu
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 24
`endif

module nlu_reset_entry_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SM_LEN = 12'h010;
  localparam logic [1:0] MODE_GELU = 2'd2;
  localparam int RESET_CYCLES = 8;
  localparam int PHASES = 10;
  localparam int ROW_BEATS = 16;

  // The base register set from SM_LEN to GELU_SHIFT, with GELU rows of 128 elements
  localparam int CONFIG_WORDS = 11;
  localparam logic [31:0] CONFIG [CONFIG_WORDS] = '{
    32'd1024, 32'd92, 32'd1024, 32'h4000, 32'd8, 32'd128, 32'h2807, 32'h0DDA, 32'h0DDA, 32'h93DE, 32'h24
  };

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  logic [1:0] in_mode = MODE_GELU;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic out_last;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [`SCAN_CHAINS-1:0] scan_in = '0;
  logic [`SCAN_CHAINS-1:0] scan_out;

  `TOP_MODULE dut (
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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results
  longint clk_cycle = 0;
  int error_count = 0;
  int check_count = 0;
  int lanes = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %t (clk %0d): %s", $realtime, clk_cycle, message);
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d, clk cycles %0d", check_count, error_count, clk_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1);
    end
  endtask

  initial begin
    #(50_000);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Core reset state, as edge counts from the fall and from the rise of rst_n,
  // and the stream seen at the ports
  int fall_edge = -1;
  int rise_edge = -1;
  real reset_phase = 0.0;
  int entry_checks = 0;
  bit input_taken = 1'b0;
  bit row_restart = 1'b0;
  longint beats_in = 0;
  longint beats_out = 0;
  longint last_in_edge = -1;
  longint last_out_edge = -1;
  int in_run = 0;
  int out_run = 0;

  function automatic void port_error(string name, logic value, bit beat, string beat_text);
    string where;
    where = (fall_edge == 3) ? "the edge after the entry edge" : (rise_edge < 0) ? "rst_n low" : "the core still in reset";
    fail($sformatf("phase %.2f, edge %0d after rst_n fell (%s): %s %b%s", reset_phase, fall_edge, where, name, value,
                   beat ? beat_text : ""));
  endfunction

  // Edge 1 loads the synchronizer's first stage and edge 2, the entry edge,
  // asserts the core reset. From edge 3 up to the exit edge, the second after
  // rst_n rises, no beat may be taken or leave.
  function automatic void judge_edge();
    bit take_in;
    bit take_out;
    clk_cycle++;
    take_in = (in_valid === 1'b1 && in_ready === 1'b1);
    take_out = (out_valid === 1'b1 && out_ready === 1'b1);

    if (fall_edge >= 0) begin
      fall_edge++;
      if (rise_edge >= 0)
        rise_edge++;
      if (fall_edge >= 3) begin
        check_count++;
        if (fall_edge == 3)
          entry_checks++;
        if (in_ready !== 1'b0)
          port_error("in_ready", in_ready, take_in, ", so an input beat is taken");
        if (out_valid !== 1'b0)
          port_error("out_valid", out_valid, take_out, ", so an output beat leaves");
        row_restart = 1'b1;
        in_run = 0;
        out_run = 0;
      end
      if (rise_edge == 2) begin
        fall_edge = -1;
        rise_edge = -1;
      end
    end

    // full-rate runs: a GELU beat every 8/LANES cycles at each port
    if (take_in) begin
      beats_in++;
      input_taken = 1'b1;
      in_run = (lanes > 0 && clk_cycle - last_in_edge == 8 / lanes) ? in_run + 1 : 1;
      last_in_edge = clk_cycle;
    end
    if (take_out) begin
      beats_out++;
      out_run = (lanes > 0 && clk_cycle - last_out_edge == 8 / lanes) ? out_run + 1 : 1;
      last_out_edge = clk_cycle;
    end
  endfunction

  // clocks
  real clk_period = 1.0;
  real hclk_period = 2.5;

  // The ports are judged in the clock process just before it raises clk, so
  // they hold the values that the edge takes.
  initial begin
    #(0.01);
    forever begin
      #(clk_period / 2.0);
      judge_edge();
      clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  end

  // GELU rows of random data, a new beat after each take. A core reset drops
  // the open row, so the row starts again at its first beat.
  int beat_next = 0;

  function automatic void next_beat();
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_last = (beat_next == ROW_BEATS - 1);
    in_mode = MODE_GELU;
  endfunction

  always @(negedge clk) begin
    if (row_restart) begin
      beat_next = 0;
      next_beat();
    end else if (input_taken) begin
      beat_next = (beat_next + 1) % ROW_BEATS;
      next_beat();
    end
    row_restart = 1'b0;
    input_taken = 1'b0;
  end

  // AHB master on a lone bus, judged at the falling edge of hclk
  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    for (int waits = 0; ahb_hreadyout !== 1'b1; waits++) begin
      if (waits > 100) begin
        fail($sformatf("AHB transfer to %h never completes", addr));
        finish_run();
      end
      @(negedge hclk);
    end
    check_count++;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB %s of %h: response %b", write ? "write" : "read", addr, ahb_hresp));
    rdata = ahb_hrdata;
  endtask

  task automatic configure();
    logic [31:0] value;
    for (int i = 0; i < CONFIG_WORDS; i++)
      ahb_transfer(1'b1, ADDR_SM_LEN + 12'(4 * i), CONFIG[i], value);
    ahb_transfer(1'b1, ADDR_CTRL, 32'h1, value);
    for (int polls = 0; polls < 200; polls++) begin
      ahb_transfer(1'b0, ADDR_STATUS, '0, value);
      if (value[0] === 1'b0) begin
        if (value[2] !== 1'b1)
          fail($sformatf("STATUS %h after the commit, CONFIG_VALID clear", value));
        return;
      end
    end
    fail("the commit never completes");
    finish_run();
  endtask

  task automatic wait_traffic(string after);
    for (int cycles = 0; in_run < ROW_BEATS || out_run < ROW_BEATS; cycles++) begin
      if (cycles == 2000) begin
        fail($sformatf("no full-rate GELU stream within 2000 cycles %s", after));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  // The reset falls at the given fraction of a period after a rising edge
  // with in_ready and out_valid both high, and is held for the minimum length.
  int resets_done = 0;
  int busy_resets = 0;

  task automatic core_reset(real phase);
    longint start;
    for (int waits = 0; in_ready !== 1'b1 || out_valid !== 1'b1 || waits == 0; waits++) begin
      if (waits == 64) begin
        fail($sformatf("phase %.2f: in_ready and out_valid never both high, no reset in mid-traffic", phase));
        return;
      end
      @(posedge clk);
      #(clk_period * phase);
    end
    busy_resets++;
    reset_phase = phase;
    start = clk_cycle;
    rst_n = 1'b0;
    fall_edge = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b1;
    rise_edge = 0;
    wait_traffic($sformatf("after the reset at phase %.2f", phase));
    resets_done++;
    $display("phase %.2f: rst_n fell after edge %0d, full-rate stream again %0d edges later", phase, start,
             clk_cycle - start);
  endtask

  initial begin
    logic [31:0] value;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("period_ns=%f", clk_period));

    // power-up: both resets together, the fabric side released first
    fork
      begin
        repeat (18) @(posedge hclk);
        #(hclk_period * 0.2);
        hrst_n = 1'b1;
      end
      begin
        repeat (24) @(posedge clk);
        #(clk_period * 0.2);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge hclk);

    // the ID register gives the lane count, which sets the GELU pace
    ahb_transfer(1'b0, ADDR_ID, '0, value);
    lanes = int'(value[7:0]);
    $display("ID %h, %0d lanes, clk %0.3f ns", value, lanes, clk_period);
    if (value[31:8] !== 24'h4E4C55 || (lanes != 4 && lanes != 8)) begin
      fail($sformatf("ID reads %h", value));
      finish_run();
    end

    next_beat();
    in_valid = 1'b1;
    configure();
    wait_traffic("after the commit");

    for (int trial = 0; trial < PHASES; trial++)
      core_reset(0.04 + 0.1 * trial);

    if (entry_checks != busy_resets)
      fail($sformatf("the edge after the entry edge was judged %0d times in %0d resets", entry_checks, busy_resets));
    if (busy_resets == 0)
      fail("no reset fell with in_ready and out_valid both high");
    if (resets_done != PHASES)
      fail($sformatf("%0d of %0d core resets ran", resets_done, PHASES));
    $display("%0d core resets in mid-traffic, %0d input and %0d output beats", busy_resets, beats_in, beats_out);
    finish_run();
  end

endmodule
