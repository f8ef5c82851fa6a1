--- a/tb/merlin_nlu_tb.sv
+++ b/tb/merlin_nlu_tb.sv
@@ -55,6 +55,7 @@
   localparam logic [31:0] STATUS_PENDING = 32'h1;
   localparam logic [31:0] STATUS_WINDOW = 32'h2;
   localparam logic [31:0] STATUS_VALID = 32'h4;
+  localparam logic [31:0] ERROR_TABLE = 32'h4;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
@@ -1075,6 +1076,7 @@
   endtask
 
   task automatic check_error_flags(int expected);
+    logic [31:0] flags;
     ahb_check(ADDR_ERROR, 32'(expected));
     if (expected == 3) begin
       ahb_write(ADDR_ERROR, 32'h0);
@@ -1083,6 +1085,16 @@
       ahb_check(ADDR_ERROR, 32'h1);
     end
     if (expected != 0) begin
+      // TABLE beside the core's flags, each cleared without the other
+      flags = (expected == 3) ? 32'h1 : 32'(expected);
+      ahb_write(ADDR_GAMMA + 12'h8, 32'h0, RESP_ERROR);
+      ahb_check(ADDR_ERROR, flags | ERROR_TABLE);
+      ahb_write(ADDR_ERROR, ERROR_TABLE);
+      ahb_check(ADDR_ERROR, flags);
+      ahb_write(ADDR_BETA + 12'h8, 32'h0, RESP_ERROR);
+      ahb_check(ADDR_ERROR, flags | ERROR_TABLE);
+      ahb_write(ADDR_ERROR, flags);
+      ahb_check(ADDR_ERROR, ERROR_TABLE);
       ahb_write(ADDR_ERROR, 32'hFFFF_FFFF);
       ahb_check(ADDR_ERROR, 32'h0);
     end
@@ -1272,6 +1284,173 @@
       fail("no trial placed the LENGTH event in the cycle of the clear");
   endtask
 
+  function automatic ahb_op_t sized_op(logic [11:0] addr, logic [2:0] size, logic [31:0] wdata);
+    ahb_op_t op = ahb_op(1'b1, addr, wdata, RESP_ERROR);
+    op.size = size;
+    return op;
+  endfunction
+
+  // ERROR read exactly, then TABLE cleared alone
+  task automatic check_table(logic [31:0] expected);
+    ahb_check(ADDR_ERROR, expected);
+    if ((expected & ERROR_TABLE) != 0) begin
+      ahb_write(ADDR_ERROR, ERROR_TABLE);
+      ahb_check(ADDR_ERROR, expected & ~ERROR_TABLE);
+    end
+  endtask
+
+  // one transfer between two reads of ERROR, the first right ahead of it and
+  // the second right after its response
+  task automatic table_case(ahb_op_t op, bit sets, string what);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_ops.push_back(op);
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, sets ? ERROR_TABLE : 32'h0));
+    ahb_run();
+    if (ahb_rdata[2] !== (sets ? ERROR_TABLE : 32'h0))
+      fail($sformatf("%s: ERROR reads %h after it", what, ahb_rdata[2]));
+    if (sets)
+      check_table(ERROR_TABLE);
+  endtask
+
+  // ERROR.TABLE with the tables idle. A refused write carries the inverse of
+  // the word that the rows expect, so a refused write that lands shows in the
+  // layer-norm rows later.
+  task automatic table_refusals(int gamma_set);
+    localparam logic [11:0] TABLES [2] = '{ADDR_GAMMA, ADDR_BETA};
+    logic [11:0] addr;
+    logic [31:0] wrong;
+
+    // outside the window
+    foreach (TABLES[t]) begin
+      table_case(ahb_op(1'b0, TABLES[t] + 12'h10, '0, RESP_ERROR), 1'b0, "table read outside the window");
+      table_case(ahb_op(1'b1, TABLES[t] + 12'h10, ~gamma_word(gamma_set, 256 * t + 4), RESP_ERROR), 1'b1,
+                 "table write outside the window");
+    end
+    table_case(ahb_op(1'b1, 12'hC00, 32'h1, RESP_ERROR), 1'b0, "write at 0xC00");
+    table_case(ahb_op(1'b1, 12'hFFC, 32'h1, RESP_ERROR), 1'b0, "write at 0xFFC");
+    table_case(sized_op(12'hC02, 3'd1, 32'h1), 1'b0, "halfword write at 0xC02");
+    table_case(ahb_op(1'b1, ADDR_ID, 32'h1, RESP_ERROR), 1'b0, "write of ID");
+    table_case(ahb_op(1'b1, ADDR_LN_LEN, 32'd12, RESP_ERROR), 1'b0, "refused length write");
+
+    // IDLE and BUSY at table addresses, and another slave's write there
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA, 32'h0, RESP_OKAY));
+    ahb_ops[1].trans = HTRANS_IDLE;
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA, 32'h0, RESP_OKAY));
+    ahb_ops[2].trans = HTRANS_BUSY;
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h4, 32'h0, RESP_OKAY));
+    ahb_ops[3].foreign = 1'b1;
+    ahb_ops[3].waits = 1;
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_run();
+
+    // two refused writes back to back, then one clear
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h18, 32'h0, RESP_ERROR));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'h18, 32'h0, RESP_ERROR));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_run();
+
+    // A refused write whose address phase is the data phase of the clear
+    // leaves TABLE set, whether it was set before or not.
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h1C, 32'h0, RESP_ERROR));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'h1C, 32'h0, RESP_ERROR));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, 32'hFFFF_FFFF));
+    ahb_ops.push_back(sized_op(ADDR_GAMMA + 12'h1C, 3'd0, 32'h0));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_run();
+
+    // clears of the other bits, or of none, leave TABLE set
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, 32'h3));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, 32'hFFFF_FFFB));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, 32'h0));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_run();
+
+    // inside the window, accepted writes of the words the rows expect
+    open_window();
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    for (int i = 0; i < 4; i++) begin
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'(4 * i), gamma_word(gamma_set, i)));
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'(4 * i), gamma_word(gamma_set, 256 + i)));
+    end
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_run();
+
+    // every size but a word, and every misalignment, on both tables
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      addr = TABLES[size % 2] + 12'(8 * size);
+      wrong = ~gamma_word(gamma_set, 256 * (size % 2) + 2 * size);
+      table_case(sized_op(addr, 3'(size), wrong), 1'b1, $sformatf("table write of size %0d", size));
+    end
+    foreach (TABLES[t])
+      for (int offset = 1; offset < 4; offset++) begin
+        wrong = ~gamma_word(gamma_set, 256 * t + 9);
+        table_case(ahb_op(1'b1, TABLES[t] + 12'h24 + 12'(offset), wrong, RESP_ERROR), 1'b1,
+                   $sformatf("table write at offset %0d", offset));
+      end
+
+    // in the data phase of a CTRL write that keeps LOAD
+    foreach (TABLES[t]) begin
+      ahb_ops.delete();
+      ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_LOAD));
+      ahb_ops.push_back(ahb_op(1'b1, TABLES[t] + 12'h30, ~gamma_word(gamma_set, 256 * t + 12), RESP_ERROR));
+      ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+      ahb_ops.push_back(ahb_op(1'b1, TABLES[t] + 12'h30, gamma_word(gamma_set, 256 * t + 12)));
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, ERROR_TABLE));
+      ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+      ahb_run();
+    end
+
+    // reads, addresses above the tables and refused register writes
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_GAMMA, '0, RESP_ERROR));
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_BETA + 12'h3FC, '0, RESP_ERROR));
+    ahb_ops.push_back(ahb_op(1'b1, 12'hC00, 32'h0, RESP_ERROR));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_STATUS, 32'h0, RESP_ERROR));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_GELU_LEN, 32'd1025, RESP_ERROR));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_run();
+    ahb_check(ADDR_STATUS, STATUS_WINDOW, STATUS_WINDOW);
+
+    // The window closes at the end of the write that clears LOAD, before the
+    // core reports it closed, so both writes behind that write are refused.
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, 32'h0));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, 32'h0));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_BETA + 12'h34, ~gamma_word(gamma_set, 256 + 13), RESP_ERROR));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h34, ~gamma_word(gamma_set, 13), RESP_ERROR));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_read_op(ADDR_STATUS, 32'h0, STATUS_WINDOW));
+    ahb_run();
+    ctrl_load = 1'b0;
+    input_closed = 1'b0;
+    check_table(ERROR_TABLE);
+  endtask
+
   // AHB: registers, responses, and the load window under layer-norm traffic
   task automatic test_ahb();
     logic [31:0] value;
@@ -1333,6 +1512,7 @@
     ahb_write(ADDR_STATUS, 32'h7, RESP_ERROR);
     ahb_check(ADDR_ID, 32'h4E4C_5500, 32'hFFFF_FF00);
     ahb_check(ADDR_STATUS, 32'h0);
+    ahb_check(ADDR_ERROR, 32'h0);
     ahb_write(ADDR_ERROR, 32'hFFFF_FFFF);
     ahb_check(ADDR_ERROR, 32'h0);
 
@@ -1361,12 +1541,14 @@
       ahb_write(HOLES[i], 32'h1, RESP_ERROR);
       ahb_read(HOLES[i], value, RESP_ERROR);
     end
+    ahb_check(ADDR_ERROR, 32'h0);
 
     // gamma and beta are written only inside the window and never read
     ahb_write(ADDR_GAMMA, 32'h0, RESP_ERROR);
     ahb_write(ADDR_BETA + 12'h3FC, 32'h0, RESP_ERROR);
     ahb_read(ADDR_GAMMA, value, RESP_ERROR);
     ahb_read(ADDR_BETA + 12'h3FC, value, RESP_ERROR);
+    check_table(ERROR_TABLE);
 
     // IDLE and BUSY with the slave selected
     ahb_ops.delete();
@@ -1425,6 +1607,7 @@
     ahb_ops.push_back(ahb_read_op(ADDR_LN_LEN, 32'd1024));
     ahb_ops.push_back(ahb_read_op(ADDR_CTRL, 32'h0));
     ahb_run();
+    check_table(ERROR_TABLE);
 
     // a second commit while one is pending, which must not set LOAD
     program_config(seg_config(0, 0));
@@ -1439,6 +1622,7 @@
     ahb_check(ADDR_STATUS, STATUS_VALID);
     ahb_check(ADDR_CTRL, 32'h0);
     load_gamma(seg_gamma(0, 0), 8);
+    table_refusals(seg_gamma(0, 0));
 
     // layer-norm traffic, then a write outside the window
     gen_lo = 0;
@@ -1446,6 +1630,7 @@
     seg_limit = 6;
     wait_clk(40);
     ahb_write(ADDR_GAMMA + 12'h8, 32'h0, RESP_ERROR);
+    check_table(ERROR_TABLE);
     wait_drained();
 
     // rows waiting in the buffers at LOAD drain with the old gamma
@@ -1460,6 +1645,7 @@
     ahb_check(ADDR_CTRL, CTRL_LOAD, CTRL_LOAD | CTRL_COMMIT);
     ahb_write(ADDR_GAMMA, 32'h0, RESP_ERROR);
     ahb_check(ADDR_STATUS, 32'h0, STATUS_WINDOW);
+    check_table(ERROR_TABLE);
     wait_clk(40);
     out_hold_low = 1'b0;
     wait_status(STATUS_WINDOW, STATUS_WINDOW, "the load window");
@@ -1492,6 +1678,7 @@
     input_closed = 1'b0;
     ahb_write(ADDR_GAMMA + 12'h8, gamma_word(third, 2), RESP_ERROR);
     ahb_check(ADDR_STATUS, STATUS_VALID, STATUS_WINDOW | STATUS_VALID);
+    check_table(ERROR_TABLE);
 
     // rows after the window
     seg_limit = 30;
@@ -1516,6 +1703,7 @@
     end
     if (!opened)
       fail("the load window never reopened");
+    check_table(ERROR_TABLE);
     input_closed = 1'b1;
     if (expect_queue.size() != 0)
       fail($sformatf("second window open with %0d rows still to leave", expect_queue.size()));
@@ -1524,6 +1712,26 @@
     write_gamma(third, 8);
     close_window();
     seg_limit = segment_count;
+
+    // refused writes while a commit of the same set waits behind rows held at the output
+    out_hold_low = 1'b1;
+    wait_clk(150);
+    if (expect_queue.size() == 0)
+      fail("no row inside for the commit");
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_CTRL, CTRL_COMMIT));
+    ahb_ops.push_back(ahb_read_op(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h8, 32'h0, RESP_ERROR));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_ERROR, ERROR_TABLE));
+    ahb_ops.push_back(sized_op(ADDR_BETA + 12'h8, 3'd3, 32'h0));
+    ahb_ops.push_back(ahb_read_op(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING));
+    ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+    ahb_run();
+    wait_clk(20);
+    out_hold_low = 1'b0;
+    wait_status(STATUS_PENDING, 32'h0, "the commit behind the rows");
+    check_table(ERROR_TABLE);
     wait_drained();
   endtask
 
@@ -1673,8 +1881,11 @@
     ahb_check(ADDR_CTRL, 32'h0);
     wait_clk(60);
 
-    // fabric reset in each cycle of a commit, leaving the old or the new set
+    // fabric reset in each cycle of a commit, leaving the old or the new set,
+    // with TABLE set before it
     for (int k = 0; k < 8; k++) begin
+      ahb_write(ADDR_BETA + 12'h10, 32'h0, RESP_ERROR);
+      ahb_check(ADDR_ERROR, ERROR_TABLE);
       program_config(config_of[(generation + 1) % 2]);
       gen_lo = generation;
       gen_hi = generation + 1;
@@ -1903,6 +2114,37 @@
       wait_clk(40);
     end
 
+    // A refused gamma or beta write taken on the entry edge, or on the edge
+    // before it, sets TABLE, and the reset clears it on the next edge. Either
+    // ERROR completes in the reset, and the read behind it is held.
+    for (int trial = 0; trial < 2; trial++) begin
+      ahb_ops.delete();
+      ahb_ops.push_back(ahb_op(1'b1, trial == 0 ? ADDR_GAMMA + 12'h4 : ADDR_BETA + 12'h4, 32'h0, RESP_ERROR));
+      ahb_ops.push_back(ahb_op(1'b0, ADDR_ERROR, '0, RESP_ERROR));
+      hclk_shift = 0.05 + 0.17 * trial;
+      fork
+        begin
+          repeat (2 - trial) @(negedge hclk);
+          #(0.1);
+          ahb_run();
+        end
+        begin
+          repeat (2) @(negedge hclk);
+          #(0.3);
+          hrst_n = 1'b0;
+          repeat (12) @(posedge hclk);
+          #(hclk_period * 0.2);
+          hrst_n = 1'b1;
+        end
+      join
+      if (ahb_taken_in_reset[0] || !ahb_in_reset[0] || ahb_waits[0] != 1)
+        fail($sformatf("table trial %0d: refused write at the entry edge without its usual ERROR", trial));
+      check_held(1, $sformatf("table trial %0d: read of ERROR behind the refused write", trial));
+      repeat (2) @(posedge hclk);
+      ahb_check(ADDR_ERROR, 32'h0);
+      wait_clk(40);
+    end
+
     // A fabric reset that starts around the first cycle of an ERROR. The
     // slave enters reset d edges after a read of an empty address is taken.
     // At d = -1 the read is taken in reset and waits for the release. At d =
@@ -2039,6 +2281,29 @@
         end
       join
     end
+
+    // A gamma or beta write taken on the first edge after hrst_n rises, or on
+    // the edge at which the slave leaves reset, is held and leaves TABLE
+    // clear. One taken on the edge after that is refused, because the reset
+    // cleared LOAD, and sets it.
+    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
+      fork
+        fabric_reset(0.27);
+        begin
+          @(posedge hrst_n);
+          repeat (edge_index - 1) @(negedge hclk);
+          ahb_ops.delete();
+          ahb_ops.push_back(ahb_op(1'b1, edge_index == 2 ? ADDR_BETA : ADDR_GAMMA, 32'h0, RESP_ERROR));
+          ahb_ops.push_back(ahb_read_op(ADDR_ERROR, edge_index == 3 ? ERROR_TABLE : 32'h0));
+          ahb_ops.push_back(ahb_op(1'b1, ADDR_GAMMA + 12'h4, 32'h0, RESP_ERROR));
+          ahb_ops.push_back(ahb_read_op(ADDR_ERROR, ERROR_TABLE));
+          ahb_run();
+          if (edge_index < 3)
+            check_held(0, $sformatf("table write on hclk edge %0d after hrst_n rises", edge_index));
+        end
+      join
+      check_table(ERROR_TABLE);
+    end
     program_config(config_of[generation % 2]);
     commit_config();
     wait_status(STATUS_PENDING, 32'h0, "the commit after a fabric reset");
@@ -2106,8 +2371,11 @@
     feed_on = 1'b1;
     wait_clk(60);
 
-    // both resets together, after which the core waits for a commit
+    // both resets together, after which the core waits for a commit and
+    // TABLE, set before, reads 0
     for (int i = 0; i < 2; i++) begin
+      ahb_write(ADDR_GAMMA + 12'h10, 32'h0, RESP_ERROR);
+      ahb_check(ADDR_ERROR, ERROR_TABLE);
       fork
         core_reset(0.11 + 0.4 * i, i == 0 ? RESET_CYCLES : 30);
         fabric_reset(0.11 + 0.4 * i);
@@ -2124,6 +2392,7 @@
       ctrl_load = 1'b0;
       wait_clk(150);
       ahb_check(ADDR_STATUS, 32'h0, STATUS_VALID | STATUS_PENDING);
+      ahb_check(ADDR_ERROR, 32'h0);
       program_config(config_of[(generation + 1) % 2]);
       generation++;
       gen_lo = generation;
