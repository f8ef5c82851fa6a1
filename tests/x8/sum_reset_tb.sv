// Core resets around the end of pass one of a softmax row, for merlin_nlu_x8
`timescale 1ns / 1ps

// The exponential sum's done flag must be clear after every edge at which
// the sum is in reset. The checker also counts the resets that the sum
// entered with a row's last sum at its input, the only edge on which a flag
// without the reset would be set.
module nlu_sum_flag_check (
  input logic clk,
  input logic rst_n,
  input logic sum_valid,
  input logic accumulate,
  input logic row_end
);

  bit in_reset = 1'b0;

  initial nlu_sum_reset_tb.flag_checkers++;

  always @(posedge clk) begin
    if (in_reset && sum_valid !== 1'b0)
      nlu_sum_reset_tb.fail($sformatf("%m: sum_valid %b after an edge in reset", sum_valid));
    if (!in_reset && rst_n === 1'b0 && accumulate === 1'b1 && row_end === 1'b1)
      nlu_sum_reset_tb.flag_exposures++;
    in_reset = (rst_n === 1'b0);
  end

endmodule

bind nlu_exp_sum nlu_sum_flag_check u_sum_flag_check (
  .clk(clk),
  .rst_n(rst_n),
  .sum_valid(sum_valid),
  .accumulate(accumulate),
  .row_end(last[DEPTH-1])
);

module nlu_sum_reset_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SM_LEN = 12'h010;
  localparam int CONFIG_WORDS = 11;
  localparam int SEGMENT_WORDS = 24;
  localparam int ROWS = 8;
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
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  merlin_nlu_x8 dut (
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

  // clocks
  real clk_period = 1.0;
  real hclk_period = 2.5;

  initial begin
    #(0.01);
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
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

  longint clk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // results
  int error_count = 0;
  int check_count = 0;
  int flag_checkers = 0;
  int flag_exposures = 0;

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

  initial begin
    #(200_000);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // The rows are the softmax run's first eight, 64 elements each with one
  // register set, and their expected beats come from the reference model.
  logic [135:0] in_mem [8192];
  logic [66:0] out_mem [16384];
  logic [31:0] seg_mem [512 * SEGMENT_WORDS];
  logic [31:0] config_mem [64 * CONFIG_WORDS];

  function automatic int row_field(int row, int field);
    return int'(seg_mem[row * SEGMENT_WORDS + field]);
  endfunction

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

  task automatic configure(int config_set);
    logic [31:0] value;
    for (int i = 0; i < CONFIG_WORDS; i++)
      ahb_transfer(1'b1, ADDR_SM_LEN + 12'(4 * i), config_mem[config_set * CONFIG_WORDS + i], value);
    ahb_transfer(1'b1, ADDR_CTRL, 32'h1, value);
    for (int i = 0; i < 200; i++) begin
      ahb_transfer(1'b0, ADDR_STATUS, '0, value);
      if (value[0] == 1'b0)
        return;
    end
    fail("the commit never completes");
    finish_run();
  endtask

  // Stream driver and monitor at the falling edge of clk. A row's beats are
  // expected from its first beat on, and a core reset drops every row inside.
  int row_request = -1;
  int row_sending = -1;
  int beat_next = 0;
  longint last_beat_edge = -1;
  int expect_row[$];
  int expect_done = 0;
  longint first_out_edge = -1;
  int reset_low_cycles = 0;

  always @(negedge clk) begin
    logic [135:0] word;
    logic [66:0] expected;
    if (rst_n !== 1'b1) begin
      reset_low_cycles++;
      in_valid = 1'b0;
      row_sending = -1;
      beat_next = 0;
      if (test_mode === 1'b1 || reset_low_cycles > 4) begin
        check_count++;
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b out_valid %b while rst_n is low", in_ready, out_valid));
      end
    end else begin
      if (reset_low_cycles > 0) begin
        expect_row.delete();
        expect_done = 0;
        reset_low_cycles = 0;
      end

      // output side
      if (out_valid === 1'b1) begin
        check_count++;
        if (first_out_edge < 0)
          first_out_edge = clk_cycle + 1;
        if (expect_row.size() == 0) begin
          fail($sformatf("output beat %h with no row inside", out_data));
        end else begin
          expected = out_mem[row_field(expect_row[0], 8) + expect_done];
          if ({out_last, out_data} !== {expected[64], expected[63:0]})
            fail($sformatf("row %0d beat %0d: got %h last %b, %h last %b expected", expect_row[0],
                           expect_done, out_data, out_last, expected[63:0], expected[64]));
          expect_done++;
          if (expect_done == row_field(expect_row[0], 2)) begin
            void'(expect_row.pop_front());
            expect_done = 0;
          end
        end
      end

      // input side
      if (row_sending < 0 && row_request >= 0) begin
        row_sending = row_request;
        row_request = -1;
        beat_next = 0;
      end
      in_valid = (row_sending >= 0);
      if (row_sending >= 0) begin
        word = in_mem[row_field(row_sending, 0) + beat_next];
        in_data = word[127:0];
        in_last = word[128];
        in_mode = word[130:129];
        if (in_ready === 1'b1) begin
          if (beat_next == 0)
            expect_row.push_back(row_sending);
          beat_next++;
          if (beat_next == row_field(row_sending, 1)) begin
            last_beat_edge = clk_cycle + 1;
            row_sending = -1;
            beat_next = 0;
          end
        end
      end
    end
  end

  task automatic send_row(int row);
    longint taken_before = last_beat_edge;
    row_request = row;
    while (last_beat_edge == taken_before)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    for (int i = 0; expect_row.size() != 0 || row_sending >= 0; i++) begin
      if (i > 2000) begin
        fail("rows still inside after 2000 cycles");
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  // A functional reset is released a little after a rising edge, and a
  // scan-test reset changes a tenth of a period after a falling edge, as a
  // tester keeps it still around the rising edges.
  task automatic core_reset();
    if (test_mode === 1'b1) begin
      #(clk_period * 0.1);
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      @(negedge clk);
      #(clk_period * 0.1);
    end else begin
      #(clk_period * 0.13);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      #(clk_period * 0.2);
    end
    rst_n = 1'b1;
  endtask

  // One row is sent and the core reset at the given cycle after its last
  // beat is taken. The next row is then offered in the first cycle after
  // the reset and must match the model in full.
  task automatic trial(int offset, int row);
    send_row(row);
    repeat (offset) @(negedge clk);
    core_reset();
    send_row((row + 1) % ROWS);
    wait_drained();
    @(negedge clk);
  endtask

  initial begin
    string mode;
    int reach;
    int exposures_before;
    logic [31:0] value;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("reset=%s", mode))
      mode = "functional";
    $readmemh("tests/cases/softmax_in.hex", in_mem);
    $readmemh("tests/cases/softmax_out.hex", out_mem);
    $readmemh("tests/cases/softmax_seg.hex", seg_mem);
    $readmemh("tests/cases/config.hex", config_mem);
    for (int row = 0; row < ROWS; row++)
      if (row_field(row, 4) != 1 || row_field(row, 16) != row_field(0, 16) || row_field(row, 1) != 8) begin
        fail($sformatf("softmax case %0d is not a 64-element row of the first set", row));
        finish_run();
      end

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
    configure(row_field(0, 16) & 'hFF);
    if (mode == "scan") begin
      @(negedge clk);
      #(clk_period * 0.1);
      test_mode = 1'b1;
    end

    // Reference row: the sweep runs from its last input beat to three
    // cycles past its first output beat.
    first_out_edge = -1;
    send_row(0);
    wait_drained();
    reach = int'(first_out_edge - last_beat_edge) + 3;
    $display("reset %s: last input beat to first output beat %0d cycles, resets at 0 to %0d cycles after it",
             mode, reach - 3, reach);

    exposures_before = flag_exposures;
    for (int offset = 0; offset <= reach; offset++)
      trial(offset, offset % ROWS);

    // end of scan test
    if (mode == "scan") begin
      @(negedge clk);
      #(clk_period * 0.1);
      test_mode = 1'b0;
      fork
        begin
          #(0.11);
          hrst_n = 1'b0;
          repeat (9) @(posedge hclk);
          #(hclk_period * 0.2);
          hrst_n = 1'b1;
        end
        begin
          #(0.11);
          rst_n = 1'b0;
          repeat (24) @(posedge clk);
          #(clk_period * 0.2);
          rst_n = 1'b1;
        end
      join
      repeat (8) @(negedge clk);
    end

    if (flag_checkers == 0)
      $display("done flag of the exponential sum: no checker bound, ports checked only");
    else if (flag_exposures == exposures_before)
      fail("no core reset met the last sum of a row, so the sweep misses the case that it is for");
    else
      $display("done flag of the exponential sum: %0d of %0d resets entered with the last sum of a row",
               flag_exposures - exposures_before, reach + 1);
    finish_run();
  end

endmodule
