// Unit testbench of nlu_sram_1r1w: read latency, hold and masked writes
`timescale 1ns / 1ps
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
    previous = sampled;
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

    if (errors == 0)
      $display("PASS tb_sram");
    else
      $fatal(1, "FAIL tb_sram: %0d errors", errors);
    $finish;
  end

endmodule
