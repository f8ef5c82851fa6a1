// Four-state run from all X: the control outputs must be known once the resets have acted
`timescale 1ns / 1ps

// design under test, the 4-lane block unless the command line names another top
`ifndef TOP_MODULE
`define TOP_MODULE merlin_nlu
`endif

module merlin_nlu_xprop_tb #(
  // 1: ahb_hready is tied to ahb_hreadyout, as for a slave alone on its bus
  parameter bit LONE_SLAVE = 1'b0,
  parameter int SCAN_CHAINS = 24
);

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam int RESET_CYCLES = 8;
  localparam realtime WATCHDOG = 20us;

  // registers
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] GELU_LEN = 12'h024;
  localparam logic [11:0] GELU_CLIP = 12'h028;
  localparam logic [11:0] GELU_C = 12'h02C;
  localparam logic [11:0] GELU_ONE = 12'h030;
  localparam logic [11:0] GELU_MULT = 12'h034;
  localparam logic [11:0] GELU_SHIFT = 12'h038;

  localparam int ROW_ELEMENTS = 64;
  localparam int ROW_BEATS = ROW_ELEMENTS / 8;
  localparam int MODE_GELU = 2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  // Payload inputs are X whenever they carry nothing, so that no control output may depend on them.
  logic in_valid = 1'b0;
  logic [127:0] in_data = 'x;
  logic in_last = 1'bx;
  logic [1:0] in_mode = 'x;
  logic out_ready = 1'b1;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;

  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [SCAN_CHAINS-1:0] scan_out;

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
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // Clocks are asynchronous, so hclk starts a third of a core period late.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CLK_PERIOD / 3);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  int errors = 0;

  initial $timeformat(-9, 1, " ns", 0);

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endtask

  // Both resets are low from the start, together for their power-up minimum
  // of 8 hclk cycles. The core is released first, and the fabric reset ends
  // after the slave has seen that.
  bit core_out_of_reset = 1'b0;
  bit fabric_out_of_reset = 1'b0;

  initial begin
    repeat (RESET_CYCLES + 1) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    core_out_of_reset = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES + 6) @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1'b1;
    fabric_out_of_reset = 1'b1;
  end

  // control outputs
  always @(negedge clk) begin
    if (core_out_of_reset && $isunknown({in_ready, out_valid, out_last}))
      fail($sformatf("in_ready %b, out_valid %b, out_last %b at %t", in_ready, out_valid, out_last, $realtime));
  end

  // The slave's outputs must be known a few cycles into the reset. Five
  // cycles cover the synchronizers, the core reset as the slave sees it and
  // the response flops.
  int fabric_reset_cycles = 0;

  always @(negedge hclk) begin
    if (!fabric_out_of_reset)
      fabric_reset_cycles++;
    if ((fabric_out_of_reset || fabric_reset_cycles > 5) && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b at %t", ahb_hreadyout, ahb_hresp, $realtime));
  end

  // output beats
  int out_beats = 0;
  int out_rows = 0;

  always @(negedge clk) begin
    if (core_out_of_reset && out_valid === 1'b1 && out_ready === 1'b1) begin
      out_beats++;
      if ($isunknown(out_data))
        fail($sformatf("out_data %h in beat %0d", out_data, out_beats));
      if (out_last === 1'b1)
        out_rows++;
    end
  end

  // On a shared bus, ahb_hready is high except in a data phase of ours.
  bit data_phase = 1'b0;
  assign ahb_hready = (LONE_SLAVE || data_phase) ? ahb_hreadyout : 1'b1;

  // One AHB-Lite transfer, driven at falling edges. A value seen at a falling
  // edge is what the next rising edge samples, because the outputs come from flops.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic response);
    bit ready;

    // address phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      ready = ahb_hready === 1'b1;
      @(negedge hclk);
    end while (!ready);

    // data phase
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? wdata : 'x;
    do begin
      ready = ahb_hreadyout === 1'b1;
      rdata = ahb_hrdata;
      response = ahb_hresp;
      @(negedge hclk);
    end while (!ready);
    data_phase = 1'b0;
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic response;
    ahb_transfer(1'b1, address, data, rdata, response);
    if (response !== 1'b0)
      fail($sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, 'x, data, response);
    if (response !== 1'b0)
      fail($sformatf("read of %h: response %b", address, response));
    if ($isunknown(data))
      fail($sformatf("read of %h: data %h", address, data));
  endtask

  // one GELU row of random elements
  task automatic send_gelu_row();
    for (int beat = 0; beat < ROW_BEATS; beat++) begin
      bit ready;
      @(negedge clk);
      in_valid = 1'b1;
      in_data = {$urandom, $urandom, $urandom, $urandom};
      in_last = beat == ROW_BEATS - 1;
      in_mode = 2'(MODE_GELU);
      do begin
        ready = in_ready === 1'b1;
        @(negedge clk);
      end while (!ready);
      in_valid = 1'b0;
      in_data = 'x;
      in_last = 1'bx;
      in_mode = 'x;
    end
  endtask

  initial begin
    #WATCHDOG;
    $fatal(1, "XPROP FAIL: watchdog at %t", $realtime);
  end

  initial begin
    logic [31:0] value;

    // The slave leaves reset on the second hclk edge after the release.
    wait (core_out_of_reset && fabric_out_of_reset);
    repeat (2) @(posedge hclk);

    // every sticky error flag known and clear
    ahb_read(ERROR, value);
    if (value !== 32'h0)
      fail($sformatf("ERROR reads %h after the reset", value));

    // configuration write, read back and commit
    ahb_write(GELU_LEN, ROW_ELEMENTS);
    ahb_write(GELU_CLIP, 32'd10247);
    ahb_write(GELU_C, 32'd3546);
    ahb_write(GELU_ONE, 32'd3546);
    ahb_write(GELU_MULT, 32'd37854);
    ahb_write(GELU_SHIFT, 32'd36);
    ahb_read(GELU_LEN, value);
    if (value !== ROW_ELEMENTS)
      fail($sformatf("GELU_LEN reads %h", value));
    ahb_write(CTRL, 32'h1);

    // The commit is done when COMMIT_PENDING is clear and CONFIG_VALID set.
    do ahb_read(STATUS, value);
    while (value[0] !== 1'b0 || value[2] !== 1'b1);

    send_gelu_row();
    wait (out_rows == 1);
    repeat (20) @(negedge clk);

    if (out_beats != ROW_BEATS)
      fail($sformatf("%0d output beats for a row of %0d", out_beats, ROW_BEATS));
    if (errors != 0)
      $error("XPROP FAIL: %0d errors", errors);
    else
      $display("XPROP PASS: control outputs known from the end of reset to %0t, over a commit and %0d output beats%s",
               $realtime, out_beats, LONE_SLAVE ? ", ahb_hready tied to ahb_hreadyout" : "");
    $finish;
  end

endmodule
