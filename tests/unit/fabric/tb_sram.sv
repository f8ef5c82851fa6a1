// Unit testbench of nlu_sram_1r1w: read latency, hold, masked writes and the macro's gated clocks
`timescale 1ns / 1ps

// Bound into the macro: reports each rising edge of its clocks with the request it carries
module tb_sram_macro_probe (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  // The requests come from flops on the ungated clocks, so they change in the
  // time step of the macro's own edge. We read them as they stood 1 ps earlier,
  // which is what the macro samples, whatever order the simulator takes.
  logic read_request;
  logic write_request;

  initial begin
    read_request = ren_in;
    write_request = wen_in;
  end

  always @(ren_in)
    read_request <= #1ps ren_in;

  always @(wen_in)
    write_request <= #1ps wen_in;

  always @(posedge rclk)
    if (rclk === 1'b1)
      tb_sram.macro_read_edge(read_request);

  always @(posedge wclk)
    if (wclk === 1'b1)
      tb_sram.macro_write_edge(write_request);

endmodule

module tb_sram;

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic scan_en = 1'b0;
  logic wr_en = 1'b0;
  logic [6:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] wr_mask = '0;
  logic rd_en = 1'b0;
  logic [6:0] rd_addr = '0;
  logic [63:0] rd_data;

  logic [63:0] expected [0:127];
  logic [63:0] previous = '0;
  int errors = 0;

  always #0.5 rclk = ~rclk;
  always #1.25 wclk = ~wclk;

  nlu_sram_1r1w dut (
    .wclk(wclk),
    .rclk(rclk),
    .scan_en(scan_en),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // macro clock edges, one call per rising edge from the probe
  int read_edges = 0;
  int write_edges = 0;
  int read_edge_total = 0;
  int write_edge_total = 0;
  int read_request_total = 0;
  int write_request_total = 0;
  int scan_cycles = 0;

  function automatic void macro_read_edge(logic request);
    read_edges++;
    read_edge_total++;
    if (scan_en !== 1'b1 && request !== 1'b1) begin
      $error("macro rclk edge with ren_in %b", request);
      errors++;
    end
  endfunction

  function automatic void macro_write_edge(logic request);
    write_edges++;
    write_edge_total++;
    if (scan_en !== 1'b1 && request !== 1'b1) begin
      $error("macro wclk edge with wen_in %b", request);
      errors++;
    end
  endfunction

  // Edges per cycle: the wrapper registers a request on one edge and the
  // macro acts on the next, so a cycle holds one macro edge when the edge that
  // starts it follows a request or comes in scan shift, and none otherwise.
  // The first cycle of each clock is not judged, because the wrapper's request
  // flop has no reset.
  logic read_registered = 1'b0;
  logic write_registered = 1'b0;
  bit read_edge_due = 1'b0;
  bit write_edge_due = 1'b0;
  bit read_cycles_judged = 1'b0;
  bit write_cycles_judged = 1'b0;

  always @(posedge rclk) begin
    read_edge_due = scan_en || read_registered;
    read_registered = rd_en;
    read_request_total += int'(rd_en);
    scan_cycles += int'(scan_en);
  end

  always @(negedge rclk) begin
    if (read_cycles_judged && read_edges != int'(read_edge_due)) begin
      $error("%0d macro rclk edges in a cycle that needs %0d (scan_en %b)", read_edges, read_edge_due, scan_en);
      errors++;
    end
    read_edges = 0;
    read_cycles_judged = 1'b1;
  end

  always @(posedge wclk) begin
    write_edge_due = scan_en || write_registered;
    write_registered = wr_en;
    write_request_total += int'(wr_en);
  end

  always @(negedge wclk) begin
    if (write_cycles_judged && write_edges != int'(write_edge_due)) begin
      $error("%0d macro wclk edges in a cycle that needs %0d (scan_en %b)", write_edges, write_edge_due, scan_en);
      errors++;
    end
    write_edges = 0;
    write_cycles_judged = 1'b1;
  end

  // Read data model: a request taken on edge t shows after edge t+2 and holds
  // until the next one shows. Scan shift leaves the data undefined until the
  // next read.
  logic [1:0] read_stage = '0;
  logic [6:0] read_stage_address [2];
  logic [63:0] read_model;
  bit read_model_valid = 1'b0;

  always @(posedge rclk) begin
    if (read_stage[1]) begin
      read_model = expected[read_stage_address[1]];
      read_model_valid = 1'b1;
    end
    if (scan_en)
      read_model_valid = 1'b0;
    read_stage = {read_stage[0], rd_en};
    read_stage_address[1] = read_stage_address[0];
    read_stage_address[0] = rd_addr;
  end

  always @(negedge rclk)
    if (read_model_valid && rd_data !== read_model) begin
      $error("read data %h, last read gave %h", rd_data, read_model);
      errors++;
    end

  task automatic write_word(input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    @(negedge wclk);
    wr_en = 1'b1;
    wr_addr = address;
    wr_data = data;
    wr_mask = mask;
    @(negedge wclk);
    wr_en = 1'b0;
    wr_data = ~data;
    expected[address] = (expected[address] & ~mask) | (data & mask);
  endtask

  // A read sampled at edge t is valid just after edge t+2 and holds after it.
  task automatic read_check(input logic [6:0] address);
    logic [63:0] sampled;
    @(negedge rclk);
    previous = rd_data;
    rd_en = 1'b1;
    rd_addr = address;
    @(posedge rclk);
    #0.1;
    rd_en = 1'b0;
    rd_addr = ~address;
    @(posedge rclk);
    #0.1;
    if (rd_data === expected[address] && rd_data !== previous) begin
      $error("read of word %0d visible one edge early", address);
      errors++;
    end
    @(posedge rclk);
    #0.1;
    sampled = rd_data;
    if (sampled !== expected[address]) begin
      $error("word %0d read %h, expected %h", address, sampled, expected[address]);
      errors++;
    end
    repeat (5) @(posedge rclk);
    if (rd_data !== sampled) begin
      $error("read data of word %0d did not hold", address);
      errors++;
    end
  endtask

  // Both ports at random, reads in the lower half and writes in the upper
  // half, so that no read meets a write to its word.
  task automatic random_traffic(input int cycles, input int read_percent, input int write_percent);
    fork
      begin
        repeat (cycles) begin
          @(negedge rclk);
          rd_en = ($urandom_range(99) < read_percent);
          rd_addr = 7'($urandom_range(63));
        end
        @(negedge rclk);
        rd_en = 1'b0;
      end
      begin
        repeat (cycles * 2 / 5) begin
          @(negedge wclk);
          wr_en = ($urandom_range(99) < write_percent);
          if (wr_en) begin
            wr_addr = 7'($urandom_range(64, 127));
            wr_data = {$urandom(), $urandom()};
            wr_mask = {$urandom(), $urandom()};
            expected[wr_addr] = (expected[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
          end
        end
        @(negedge wclk);
        wr_en = 1'b0;
      end
    join
    repeat (3) @(posedge wclk);
    for (int i = 64; i < 128; i += 9)
      read_check(7'(i));
  endtask

  initial begin
    for (int i = 0; i < 128; i++) begin
      expected[i] = {$urandom(), $urandom()};
      write_word(7'(i), expected[i], '1);
    end

    // masked halves
    write_word(7'd5, 64'h1111_2222_3333_4444, 64'h0000_0000_FFFF_FFFF);
    write_word(7'd5, 64'hAAAA_BBBB_CCCC_DDDD, 64'hFFFF_FFFF_0000_0000);
    write_word(7'd6, 64'h0123_4567_89AB_CDEF, 64'h00FF_00FF_00FF_00FF);
    repeat (3) @(posedge wclk);

    for (int i = 0; i < 128; i++) begin
      read_check(7'(i));
    end

    // back-to-back reads, one word on each edge after the second
    @(negedge rclk);
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          rd_en = 1'b1;
          rd_addr = 7'(i + 10);
          @(negedge rclk);
        end
        rd_en = 1'b0;
      end
      begin
        repeat (2) @(posedge rclk);
        for (int i = 0; i < 4; i++) begin
          @(posedge rclk);
          #0.1;
          if (rd_data !== expected[i + 10]) begin
            $error("back-to-back read %0d gave %h", i + 10, rd_data);
            errors++;
          end
        end
      end
    join

    // single requests far apart, then dense and sparse traffic
    random_traffic(400, 3, 5);
    random_traffic(400, 90, 90);
    random_traffic(400, 40, 40);

    // Scan shift: both macro clocks run in every cycle, with and without requests
    repeat (4) @(posedge rclk);
    @(negedge rclk);
    scan_en = 1'b1;
    repeat (20) @(negedge rclk);
    repeat (20) begin
      rd_en = ($urandom_range(99) < 50);
      rd_addr = 7'($urandom_range(127));
      @(negedge rclk);
    end
    rd_en = 1'b0;
    repeat (4) @(negedge rclk);
    scan_en = 1'b0;

    // after scan shift the gates follow the requests again
    repeat (6) @(posedge wclk);
    write_word(7'd3, 64'h0F0F_F0F0_1234_5678, '1);
    repeat (3) @(posedge wclk);
    for (int i = 0; i < 8; i++)
      read_check(7'(i));

    $display("macro edges: %0d wclk for %0d writes, %0d rclk for %0d reads, %0d rclk cycles in scan shift",
             write_edge_total, write_request_total, read_edge_total, read_request_total, scan_cycles);
    if (errors == 0)
      $display("PASS tb_sram");
    else
      $fatal(1, "FAIL tb_sram: %0d errors", errors);
    $finish;
  end

endmodule

bind fakeregfile_128x64 tb_sram_macro_probe u_probe (
  .rclk(rclk),
  .ren_in(ren_in),
  .wclk(wclk),
  .wen_in(wen_in)
);
