// Scan capture of the ERROR.TABLE flop on a stitched netlist, with the chain state made by the design itself
`timescale 1ns / 1ps

// design under test, the 4-lane block unless the command line names another top
`ifndef TOP_MODULE
`define TOP_MODULE merlin_nlu
`endif

module scan_capture_tb;

  // chain table and probe flop written by scripts/scan_shift.py
  `include "scan_chains.svh"

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 16;
  localparam int WINDOW_POLLS = 100;
  localparam realtime WATCHDOG = 200us;

  // registers
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] GAMMA_WORD_5_HALF_1 = 12'h42C;
  localparam int LOAD_BIT = 1;
  localparam int WINDOW_OPEN_BIT = 1;
  localparam int TABLE_BIT = 2;

  localparam int LONGEST = longest_fabric_chain();

  function automatic int longest_fabric_chain();
    int longest = 0;
    foreach (LENGTH[chain]) begin
      if (DOMAIN[chain] == "hclk" && LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  logic clk_free = 1'b0;
  logic hclk_free = 1'b0;
  logic hclk_shift = 1'b0;
  logic core_clock_on = 1'b0;
  logic fabric_clock_on = 1'b0;
  wire clk;
  wire hclk;

  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [CHAINS-1:0] scan_out;

  `TOP_MODULE dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'd0),
    .in_last(1'b0),
    .in_mode(2'd0),
    .out_valid(out_valid),
    .out_ready(1'b1),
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

  // Functional clocks run free and are gated only while both are low. hclk
  // starts a third of a core period late, so that no edges of the two coincide.
  always #(CLK_PERIOD / 2) clk_free = ~clk_free;

  initial begin
    #(CLK_PERIOD / 3);
    forever #(HCLK_PERIOD / 2) hclk_free = ~hclk_free;
  end

  assign clk = core_clock_on & clk_free;
  assign hclk = fabric_clock_on ? hclk_free : hclk_shift;

  // On a shared bus, ahb_hready is high except in a data phase of ours.
  bit data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  initial $timeformat(-9, 1, " ns", 0);

  initial begin
    #(WATCHDOG);
    $fatal(1, "SCAN CAPTURE FAIL: no end after %t", $realtime);
  end

  // One AHB-Lite transfer, driven at falling hclk edges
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
    ahb_hwdata = write ? wdata : '0;
    do begin
      ready = ahb_hreadyout === 1'b1;
      rdata = ahb_hrdata;
      response = ahb_hresp;
      @(negedge hclk);
    end while (!ready);
    data_phase = 1'b0;
  endtask

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // Both resets low together with both clocks running, then released
  task automatic functional_start();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    @(negedge clk_free) core_clock_on = 1'b1;
    @(negedge hclk_free) fabric_clock_on = 1'b1;
    repeat (RESET_CYCLES) @(negedge hclk);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge hclk);
  endtask

  // Called at a falling hclk edge, which is the last functional one. Scan
  // test then takes the reset pins and the chains.
  task automatic stop_clocks();
    fabric_clock_on = 1'b0;
    @(negedge clk_free) core_clock_on = 1'b0;
    #(SHIFT_PERIOD / 2);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 2);
  endtask

  task automatic shift_edge();
    #(SHIFT_PERIOD / 2) hclk_shift = 1'b1;
    #(SHIFT_PERIOD / 2) hclk_shift = 1'b0;
  endtask

  // Every hclk chain is shifted LONGEST times and fed from its own scan_out.
  // A shorter chain is fed through a delay line of the difference, so each
  // flop ends with its own state again. The probe flop alone gets the value.
  task automatic scan_load(bit value);
    logic out_bits [CHAINS][$];

    for (int edge_index = 0; edge_index < LONGEST; edge_index++) begin
      foreach (LENGTH[chain]) begin
        if (DOMAIN[chain] == "hclk") begin
          automatic int delay = LONGEST - LENGTH[chain];
          out_bits[chain].push_back(scan_out[PORT[chain]] ^ INVERSION[chain]);
          scan_in[PORT[chain]] = edge_index >= delay ? out_bits[chain][edge_index - delay] : 1'b0;
          if (chain == PROBE_CHAIN && edge_index == LONGEST - PROBE_POSITION)
            scan_in[PORT[chain]] = value ^ PROBE_LOAD;
        end
      end
      shift_edge();
    end
    scan_in = '0;
  endtask

  // The probe's chain is shifted out, and its bit taken as it passes scan_out.
  task automatic scan_unload(output logic value);
    value = 1'bx;
    for (int edge_index = 0; edge_index < LENGTH[PROBE_CHAIN]; edge_index++) begin
      if (edge_index == LENGTH[PROBE_CHAIN] - PROBE_POSITION)
        value = scan_out[PORT[PROBE_CHAIN]] ^ PROBE_UNLOAD;
      shift_edge();
    end
  endtask

  // One case: functional start, load, capture, unload
  task automatic run_case(byte letter, string title, bit loaded, bit expected);
    logic [31:0] rdata;
    logic response;
    logic [33:0] outputs_before;
    logic [33:0] outputs_after;
    logic state_n;
    logic unloaded;
    logic captured_hreadyout;
    logic captured_hresp;
    bit expected_error;
    int errors_before = failures;

    functional_start();

    // ERROR reads 0 after the reset, and the read leaves the data phase registers known.
    ahb_transfer(1'b0, ERROR, '0, rdata, response);
    if (rdata !== 32'd0 || response !== 1'b0)
      fail($sformatf("case %c: ERROR read %h, response %b, after the reset", letter, rdata, response));

    if (letter == "b") begin
      ahb_transfer(1'b1, CTRL, 32'(1 << LOAD_BIT), rdata, response);
      for (int poll = 0; poll < WINDOW_POLLS; poll++) begin
        ahb_transfer(1'b0, STATUS, '0, rdata, response);
        if (rdata[WINDOW_OPEN_BIT] === 1'b1) break;
      end
      if (rdata[WINDOW_OPEN_BIT] !== 1'b1)
        fail($sformatf("case %c: STATUS %h, the load window did not open", letter, rdata));
    end

    // An ERROR write whose data phase the capture edge ends
    if (letter == "d") begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ERROR;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      if (ahb_hready !== 1'b1)
        fail($sformatf("case %c: ahb_hready %b at the ERROR write", letter, ahb_hready));
      @(negedge hclk);
      data_phase = 1'b1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end else begin
      repeat (2) @(negedge hclk);
    end

    // load
    outputs_before = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    stop_clocks();
    scan_load(loaded);
    state_n = `SCAN_PROBE_QN;
    outputs_after = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    if (state_n !== !loaded)
      fail($sformatf("case %c: QN %b after loading %0d", letter, state_n, loaded));
    if (outputs_after !== outputs_before)
      fail($sformatf("case %c: slave outputs %h before the load and %h after it", letter, outputs_before, outputs_after));

    // capture
    scan_en = 1'b0;
    case (letter)
      "a", "b": begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = GAMMA_WORD_5_HALF_1;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        ahb_hwdata = 32'h5AA5_C33C;
      end
      "d": ahb_hwdata = 32'(1 << TABLE_BIT);
      default: ;
    endcase
    if (ahb_hready !== 1'b1)
      fail($sformatf("case %c: ahb_hready %b at the capture edge", letter, ahb_hready));
    shift_edge();
    captured_hreadyout = ahb_hreadyout;
    captured_hresp = ahb_hresp;
    state_n = `SCAN_PROBE_QN;

    // unload
    scan_en = 1'b1;
    data_phase = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    scan_unload(unloaded);

    // The refused write starts its two-cycle ERROR on the capture edge.
    expected_error = letter == "a";
    if (captured_hreadyout !== !expected_error || captured_hresp !== expected_error)
      fail($sformatf("case %c: ahb_hreadyout %b, ahb_hresp %b after the capture edge", letter, captured_hreadyout, captured_hresp));
    if (state_n !== !expected)
      fail($sformatf("case %c: QN %b after the capture edge, TABLE %0d expected", letter, state_n, expected));
    if (unloaded !== expected)
      fail($sformatf("case %c: TABLE unloaded %b, %0d expected", letter, unloaded, expected));

    $display("%s case %c, %s: TABLE loaded %0d, unloaded %b, expected %0d (response %s)",
             failures == errors_before ? "pass" : "FAIL", letter, title, loaded, unloaded, expected,
             captured_hresp === 1'b1 ? "ERROR" : captured_hresp === 1'b0 ? "OKAY" : "unknown");
  endtask

  initial begin
    if (DOMAIN[PROBE_CHAIN] != "hclk")
      $fatal(1, "SCAN CAPTURE FAIL: %s is on a %s chain", PROBE_NAME, DOMAIN[PROBE_CHAIN]);
    $display("probe %s at position %0d of %0d on scan_in[%0d], inversions %0d to its state and %0d to scan_out",
             PROBE_NAME, PROBE_POSITION, LENGTH[PROBE_CHAIN], PORT[PROBE_CHAIN], PROBE_LOAD, PROBE_UNLOAD);

    run_case("a", "gamma write outside the load window", 1'b0, 1'b1);
    run_case("b", "gamma write in the open load window", 1'b0, 1'b0);
    run_case("c", "idle bus", 1'b1, 1'b1);
    run_case("d", "data phase of an ERROR write of bit 2", 1'b1, 1'b0);

    if (failures != 0) begin
      $error("SCAN CAPTURE FAIL: %0d faults in 4 cases", failures);
    end else begin
      $display("SCAN CAPTURE PASS: 4 cases");
    end
    $finish;
  end

endmodule
