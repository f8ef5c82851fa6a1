// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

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
  merlin_nlu dut (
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

  initial begin
    foreach (lfsr[chain]) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h3b5);
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // The bit sent before edge N leaves the chain after edge N + LENGTH - 1,
      // inverted once per flop, because the scan flops have QN only.
      foreach (LENGTH[chain]) begin
        automatic int length = LENGTH[chain];
        if (cycle >= length) begin
          automatic logic expected = sent[chain][cycle - length] ^ length[0];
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
      if (failed != 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      end
    end
    $finish;
  end

endmodule
