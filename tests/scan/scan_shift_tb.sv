// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

// design under test, the 4-lane block unless the command line names another top
`ifndef TOP_MODULE
`define TOP_MODULE merlin_nlu
`endif

module scan_shift_tb;

  // chain table written by scripts/scan_shift.py
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int PATTERN_BITS = 64;

  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + PATTERN_BITS;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // Functional inputs are held at rest, and the resets are inactive. With
  // test_mode high the flops see the reset pins straight.
  `TOP_MODULE dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hrst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'd0),
    .in_last(1'b0),
    .in_mode(2'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_last(out_last),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern of each chain
  bit sent [CHAINS][CYCLES];
  logic [15:0] lfsr [CHAINS];

  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int compared [CHAINS];
  int probe_failed = 0;

  initial begin
    foreach (lfsr[chain]) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h3b5);
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // The bit sent before edge N leaves the chain after edge N + LENGTH - 1,
      // with the chain's stated inversion.
      foreach (LENGTH[chain]) begin
        automatic int length = LENGTH[chain];
        if (cycle >= length) begin
          automatic logic expected = sent[chain][cycle - length] ^ INVERSION[chain];
          compared[chain]++;
          if (scan_out[PORT[chain]] !== expected) begin
            if (wrong[chain] == 0) first_wrong[chain] = cycle;
            wrong[chain]++;
          end
        end
      end

      // Each chain starts with 0011 so that both edges pass early, then runs its own LFSR.
      foreach (LENGTH[chain]) begin
        bit value;
        if (cycle < 4) begin
          value = cycle >= 2;
        end else begin
          value = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
        end
        sent[chain][cycle] = value;
        scan_in[PORT[chain]] = value;
      end

      #(PERIOD / 2) {clk, hclk} = 2'b11;
      #(PERIOD / 2) {clk, hclk} = 2'b00;
    end

`ifdef SCAN_PROBE_QN
    // Probe flop loaded with 1 and then 0 through its chain. Every other bit
    // sent is the complement, so a wrong position shows as a wrong value.
    for (int step = 0; step < 2; step++) begin
      automatic bit value = step == 0;
      automatic bit sent_bit = value ^ PROBE_LOAD;
      automatic logic state_n = 1'bx;
      automatic logic unloaded;

      for (int cycle = 0; cycle < LENGTH[PROBE_CHAIN]; cycle++) begin
        scan_in = '0;
        scan_in[PORT[PROBE_CHAIN]] = cycle == 0 ? sent_bit : !sent_bit;
        #(PERIOD / 2) {clk, hclk} = 2'b11;
        #(PERIOD / 2) {clk, hclk} = 2'b00;
        if (cycle + 1 == PROBE_POSITION) state_n = `SCAN_PROBE_QN;
      end
      unloaded = scan_out[PORT[PROBE_CHAIN]] ^ PROBE_UNLOAD;

      if (state_n !== !value || unloaded !== value) begin
        probe_failed++;
        $display("FAIL probe %s, scan_in[%0d] position %0d: loaded %0d, QN %b, unloaded %b",
                 PROBE_NAME, PORT[PROBE_CHAIN], PROBE_POSITION, value, state_n, unloaded);
      end else begin
        $display("pass probe %s, scan_in[%0d] position %0d: loaded %0d, QN %b, unloaded %b",
                 PROBE_NAME, PORT[PROBE_CHAIN], PROBE_POSITION, value, state_n, unloaded);
      end
    end
`endif

    // results
    begin
      automatic int failed = 0;
      foreach (LENGTH[chain]) begin
        if (wrong[chain] != 0 || compared[chain] < PATTERN_BITS) begin
          failed++;
          $display("FAIL scan_in[%0d] %s %0d flops: %0d of %0d bits wrong, first at cycle %0d",
                   PORT[chain], DOMAIN[chain], LENGTH[chain], wrong[chain], compared[chain], first_wrong[chain]);
        end else begin
          $display("pass scan_in[%0d] %s %0d flops: %0d bits", PORT[chain], DOMAIN[chain], LENGTH[chain], compared[chain]);
        end
      end
      if (failed != 0 || probe_failed != 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains, %0d of 2 probe loads", failed, CHAINS, probe_failed);
      end else begin
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      end
    end
    $finish;
  end

endmodule
