// Test sequences of tb_fabric

  task automatic test_registers();
    response_t responses[4];
    logic [31:0] first;
    logic [31:0] second;
    $display("registers");

    // reset values
    expect_read(ADDR_ID, 32'h4E4C_5508, "ID");
    expect_read(ADDR_CTRL, 32'd0, "CTRL");
    expect_read(ADDR_STATUS, 32'd0, "STATUS");
    expect_read(ADDR_ERROR, 32'd0, "ERROR");
    check_shadow("after reset");

    // every field, random and all ones
    repeat (4) begin
      write_random_shadow();
      check_shadow("after random writes");
    end
    foreach (shadow_addresses[i]) begin
      if (!checked_address(shadow_addresses[i])) begin
        write_word(shadow_addresses[i], 32'hFFFF_FFFF);
        shadow_model = shadow_written(shadow_model, shadow_addresses[i], 32'hFFFF_FFFF);
      end
    end
    check_shadow("after all ones");
    write_word(ADDR_SM_LEN, 32'd8);
    write_word(ADDR_LN_LEN, 32'd1024);
    shadow_model = shadow_written(shadow_model, ADDR_SM_LEN, 32'd8);
    shadow_model = shadow_written(shadow_model, ADDR_LN_LEN, 32'd1024);
    check_shadow("after boundary lengths");

    // a read right behind a write to the same register
    first = $urandom();
    second = 32'(8 * $urandom_range(1, 128));
    issue(1'b1, ADDR_GELU_C, first);
    issue(1'b0, ADDR_GELU_C, '0);
    issue(1'b1, ADDR_GELU_LEN, second);
    issue(1'b0, ADDR_GELU_LEN, '0);
    foreach (responses[i]) begin
      collect(responses[i]);
    end
    shadow_model = shadow_written(shadow_model, ADDR_GELU_C, first);
    shadow_model = shadow_written(shadow_model, ADDR_GELU_LEN, second);
    check_response(responses[0], 1'b0, 0, "pipelined write GELU_C");
    check_response(responses[1], 1'b0, 0, "pipelined read GELU_C");
    check_response(responses[2], 1'b0, 1, "pipelined write GELU_LEN");
    check_response(responses[3], 1'b0, 0, "pipelined read GELU_LEN");
    if (responses[1].data !== {16'd0, first[15:0]}) begin
      fail("read behind a write of GELU_C returned the old value");
    end
    if (responses[3].data !== {21'd0, second[10:0]}) begin
      fail("read behind a write of GELU_LEN returned the old value");
    end

    // IDLE and BUSY
    issue(1'b1, ADDR_SM_SCALE, 32'h1234, 3'd2, TRANS_IDLE);
    issue(1'b0, ADDR_GAMMA, '0, 3'd0, TRANS_BUSY);
    issue(1'b1, ADDR_SM_LEN, 32'd3, 3'd2, TRANS_NONSEQ, 1'b0);
    collect(responses[0]);
    collect(responses[1]);
    collect(responses[2]);
    check_response(responses[0], 1'b0, 0, "IDLE");
    check_response(responses[1], 1'b0, 0, "BUSY");
    check_response(responses[2], 1'b0, 0, "transfer to another slave");
    check_shadow("after IDLE and BUSY");
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [0:6] = '{12'h03C, 12'h040, 12'h100, 12'h3FC, 12'hC00, 12'hE04, 12'hFFC};
    logic [11:0] lengths [0:2] = '{ADDR_SM_LEN, ADDR_LN_LEN, ADDR_GELU_LEN};
    logic [31:0] bad_lengths [0:7] = '{32'd0, 32'd4, 32'd12, 32'd1025, 32'd1032, 32'd2048, 32'h0001_0400, 32'hFFFF_FFF8};
    logic [2:0] bad_sizes [0:4] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
    logic [31:0] data;
    response_t responses[4];
    $display("errors");

    // size and alignment
    foreach (bad_sizes[i]) begin
      write_word(ADDR_SM_SCALE, $urandom(), 1'b1, bad_sizes[i]);
      read_word(ADDR_SM_SCALE, data, 1'b1, bad_sizes[i]);
      write_word(ADDR_SM_LEN, 32'd64, 1'b1, bad_sizes[i]);
    end
    write_word(ADDR_SM_SCALE + 12'd1, $urandom(), 1'b1);
    write_word(ADDR_SM_SCALE + 12'd2, $urandom(), 1'b1);
    read_word(ADDR_SM_SCALE + 12'd3, data, 1'b1);
    write_word(ADDR_GAMMA + 12'd2, $urandom(), 1'b1);

    // addresses that hold nothing
    foreach (unmapped[i]) begin
      write_word(unmapped[i], $urandom(), 1'b1);
      read_word(unmapped[i], data, 1'b1);
    end

    // read-only registers
    write_word(ADDR_ID, $urandom(), 1'b1);
    write_word(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);

    // length values
    foreach (lengths[i]) begin
      foreach (bad_lengths[j]) begin
        write_word(lengths[i], bad_lengths[j], 1'b1, 3'd2, 2);
      end
    end
    check_shadow("after refused writes");
    expect_read(ADDR_ID, 32'h4E4C_5508, "ID after a refused write");

    // commit while a commit is pending, with the core kept busy
    write_random_shadow();
    commit_and_wait();
    wait_core_has(committed_sets[$], "first commit");
    while (!core_running) begin
      @(posedge clk);
    end
    hold_open = 1'b1;
    write_random_shadow();
    commit();
    commit(1'b1);
    write_word(ADDR_CTRL, 32'd3, 1'b1, 3'd2, 2);
    expect_read(ADDR_CTRL, 32'd1, "CTRL while a commit is pending");
    expect_read(ADDR_STATUS, 32'd5, "STATUS while a commit is pending");
    hold_open = 1'b0;
    wait_status(0, 1'b0, 400, "commit never acknowledged");
    wait_core_has(committed_sets[$], "commit held back by a busy core");
    expect_read(ADDR_STATUS, 32'd4, "STATUS after the commit");

    // table writes outside the window
    write_word(ADDR_GAMMA, $urandom(), 1'b1);
    write_word(ADDR_BETA + 12'h3FC, $urandom(), 1'b1);
    hold_open = 1'b1;
    clk_cycles(10);
    write_word(ADDR_CTRL, 32'd2);
    hclk_cycles(20);
    write_word(ADDR_GAMMA + 12'h008, $urandom(), 1'b1);
    expect_read(ADDR_STATUS, 32'd4, "STATUS with the load requested and the core busy");
    hold_open = 1'b0;
    wait_status(1, 1'b1, 600, "window never opened");
    fill_tables();

    // table reads, even inside the window
    read_word(ADDR_GAMMA + 12'h010, data, 1'b1);
    read_word(ADDR_BETA + 12'h014, data, 1'b1);

    // a table write whose address phase overlaps a CTRL write
    issue(1'b1, ADDR_CTRL, 32'd2, 3'd2);
    issue(1'b1, ADDR_GAMMA + 12'h018, $urandom());
    issue(1'b1, ADDR_BETA + 12'h01C, 32'h0BAD_0BAD);
    collect(responses[0]);
    collect(responses[1]);
    collect(responses[2]);
    check_response(responses[0], 1'b0, 1, "CTRL keeping LOAD");
    check_response(responses[1], 1'b1, 1, "gamma write behind a CTRL write");
    check_response(responses[2], 1'b0, 0, "beta write after that");

    close_window();
    clk_cycles(300);
  endtask

  task automatic test_commit();
    response_t responses[4];
    logic [31:0] late;
    $display("commit");
    for (int i = 0; i < 24; i++) begin
      boundary_max = $urandom_range(0, 40);
      drain_max = $urandom_range(0, 40);
      clk_cycles($urandom_range(0, 60));
      write_random_shadow();

      // the commit, a read of its state and a shadow write behind it
      late = $urandom();
      committed_sets.push_back(shadow_model);
      issue(1'b1, ADDR_CTRL, 32'd1);
      issue(1'b0, ADDR_CTRL, '0);
      issue(1'b1, ADDR_GELU_ONE, late);
      issue(1'b0, ADDR_STATUS, '0);
      foreach (responses[j]) begin
        collect(responses[j]);
      end
      shadow_model = shadow_written(shadow_model, ADDR_GELU_ONE, late);
      check_response(responses[0], 1'b0, 1, "commit");
      if (responses[1].data !== 32'd1) begin
        fail($sformatf("CTRL read behind a commit gave %08h", responses[1].data));
      end
      if (responses[3].data[0] !== 1'b1 && responses[3].data[2] !== 1'b1) begin
        fail($sformatf("STATUS read behind a commit gave %08h", responses[3].data));
      end

      if (i % 3 == 0) begin
        wait_status(0, 1'b0, 400, "commit never acknowledged");
        wait_core_has(committed_sets[$], "commit");
        expect_read(ADDR_STATUS, 32'd4, "STATUS after a commit");
      end else begin
        wait_core_has(committed_sets[$], "commit");
        wait_status(0, 1'b0, 400, "commit never acknowledged");
      end
    end
    boundary_max = 20;
    drain_max = 30;
    check_shadow("after commits");
  endtask

  int window_closes = 0;
  logic window_open_seen = 1'b0;

  always @(posedge clk) begin
    if (window_open_seen && !window_open) begin
      window_closes++;
    end
    window_open_seen <= window_open;
  end

  task automatic test_window();
    response_t responses[4];
    int closes;
    $display("load window");

    // writes, a commit inside the window and the clear
    open_window();
    for (int i = 0; i < 40; i++) begin
      write_table(1'($urandom_range(0, 1)), $urandom_range(0, 127), 1'($urandom_range(0, 1)), $urandom());
    end
    write_random_shadow();
    commit_and_wait(1'b1);
    wait_core_has(committed_sets[$], "commit inside the window");
    expect_read(ADDR_STATUS, 32'd6, "STATUS after a commit inside the window");
    issue(1'b1, ADDR_CTRL, 32'd0);
    issue(1'b1, ADDR_GAMMA + 12'h028, $urandom());
    collect(responses[0]);
    collect(responses[1]);
    check_response(responses[1], 1'b1, 1, "gamma write behind the clear");
    expect_read(ADDR_STATUS, 32'd4, "STATUS after the clear");
    clk_cycles(300);

    // the window reads closed from the transfer right behind the clear
    open_window();
    issue(1'b1, ADDR_CTRL, 32'd0);
    issue(1'b0, ADDR_STATUS, '0);
    collect(responses[0]);
    collect(responses[1]);
    if (responses[1].data[1] !== 1'b0) begin
      fail("STATUS read right behind the clear shows the window open");
    end
    clk_cycles(100);

    // clear and set again at once
    for (int i = 0; i < 6; i++) begin
      open_window();
      write_table(1'b0, i, 1'b0, $urandom());
      closes = window_closes;
      issue(1'b1, ADDR_CTRL, 32'd0);
      issue(1'b1, ADDR_CTRL, 32'd2);
      issue(1'b1, ADDR_GAMMA + 12'h030, $urandom());
      issue(1'b0, ADDR_STATUS, '0);
      foreach (responses[j]) begin
        collect(responses[j]);
      end
      check_response(responses[2], 1'b1, 1, "gamma write after a clear and set");
      if (responses[3].data[1] !== 1'b0) begin
        fail("window reads open right after a clear and set");
      end
      wait_status(1, 1'b1, 600, "window never reopened");
      if (window_closes == closes) begin
        fail("core never saw the window close between clear and set");
      end
      write_table(1'b1, i, 1'b1, $urandom());
      clk_cycles($urandom_range(0, 30));
      close_window();
      clk_cycles(100);
    end

    // request withdrawn before the window opens
    hold_open = 1'b1;
    clk_cycles(10);
    write_word(ADDR_CTRL, 32'd2);
    hclk_cycles(4);
    write_word(ADDR_CTRL, 32'd0);
    write_word(ADDR_GAMMA, $urandom(), 1'b1);
    hold_open = 1'b0;
    clk_cycles(200);
    if (!core_running) begin
      fail("core did not resume after a withdrawn load request");
    end
    write_word(ADDR_GAMMA, $urandom(), 1'b1);

    // withdrawn and set again before the window opens
    hold_open = 1'b1;
    clk_cycles(10);
    write_word(ADDR_CTRL, 32'd2);
    write_word(ADDR_CTRL, 32'd0);
    write_word(ADDR_CTRL, 32'd2);
    hold_open = 1'b0;
    wait_status(1, 1'b1, 600, "window never opened after withdraw and set");
    write_table(1'b0, 100, 1'b1, $urandom());
    close_window();
    clk_cycles(400);

    // LOAD cleared and set again at every distance from the set, with table
    // writes streaming behind; the read monitors judge every write that lands
    boundary_max = 2;
    drain_max = 2;
    for (int i = 0; i < 52; i++) begin
      response_t response;
      while (!core_running) begin
        @(posedge clk);
      end
      issue(1'b1, ADDR_CTRL, 32'd2);
      for (int j = 0; j < i / 4; j++) begin
        issue(1'b0, ADDR_ID, '0);
      end
      issue(1'b1, ADDR_CTRL, 32'd0);
      issue(1'b1, ADDR_CTRL, 32'd2);
      for (int j = 0; j < i % 4; j++) begin
        issue(1'b0, ADDR_ID, '0);
      end
      for (int j = 0; j < 12; j++) begin
        issue(1'b1, ADDR_BETA + 12'(8 * $urandom_range(0, 127) + 4), $urandom());
      end
      for (int j = 0; j < 15 + i / 4 + i % 4; j++) begin
        collect(response);
        if (!response.shape_ok) begin
          fail("malformed response in the load stress");
        end
      end
      wait_status(1, 1'b1, 600, "window never opened in the load stress");
      close_window();
      clk_cycles($urandom_range(20, 80));
    end
    boundary_max = 20;
    drain_max = 30;
  endtask

  // clear and event on one edge
  bit coincidence_seen = 1'b0;
  bit coincidence_check = 1'b0;

  always @(posedge hclk) begin
    if (coincidence_check && u_regs.error_reg[0] !== 1'b1) begin
      fail("a clear and an event on one edge left LENGTH clear");
    end
    coincidence_check <= hrst_n && u_regs.error_clear[0] && length_event_h;
    if (hrst_n && u_regs.error_clear[0] && length_event_h) begin
      coincidence_seen <= 1'b1;
    end
  end

  task automatic pulse_error(input bit mode);
    @(posedge clk);
    if (mode) mode_error <= 1'b1;
    else length_error <= 1'b1;
    @(posedge clk);
    mode_error <= 1'b0;
    length_error <= 1'b0;
  endtask

  task automatic wait_error_flags(input logic [1:0] expected, input string what);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      read_word(ADDR_ERROR, data);
      count++;
    end while (data[1:0] !== expected && count < 40);
    if (data !== {30'd0, expected}) begin
      fail($sformatf("ERROR reads %08h, expected %0d: %s", data, expected, what));
    end

    // let a second event queued behind the first one arrive too
    clk_cycles(16);
    hclk_cycles(16);
  endtask

  task automatic test_events();
    int tries;
    $display("error events");

    // Refused gamma and beta writes of the earlier tests may have set TABLE.
    write_word(ADDR_ERROR, 32'd4);
    expect_read(ADDR_ERROR, 32'd0, "after clearing TABLE");

    pulse_error(1'b0);
    wait_error_flags(2'b01, "length event");
    write_word(ADDR_ERROR, 32'd2);
    expect_read(ADDR_ERROR, 32'd1, "after clearing MODE only");
    write_word(ADDR_ERROR, 32'd1);
    expect_read(ADDR_ERROR, 32'd0, "after clearing LENGTH");
    pulse_error(1'b1);
    wait_error_flags(2'b10, "mode event");
    fork
      pulse_error(1'b0);
      pulse_error(1'b1);
    join
    wait_error_flags(2'b11, "both events");
    write_word(ADDR_ERROR, 32'd3);
    expect_read(ADDR_ERROR, 32'd0, "after clearing both");

    // a burst of events gives the flag once and nothing after the clear
    repeat (20) pulse_error(1'b0);
    wait_error_flags(2'b01, "burst");
    clk_cycles(40);
    hclk_cycles(20);
    write_word(ADDR_ERROR, 32'd1);
    clk_cycles(40);
    expect_read(ADDR_ERROR, 32'd0, "burst after the clear");

    // clears racing events until one lands on the same edge
    tries = 0;
    while (!coincidence_seen && tries < 400) begin
      fork
        begin
          clk_cycles($urandom_range(0, 7));
          pulse_error(1'b0);
        end
        begin
          repeat (6) begin
            write_word(ADDR_ERROR, 32'd1);
          end
        end
      join
      tries++;
    end
    if (!coincidence_seen) begin
      fail("no clear met an event on one edge");
    end
    clk_cycles(40);
    write_word(ADDR_ERROR, 32'd3);
    expect_read(ADDR_ERROR, 32'd0, "after the race");
  endtask

  // no transfer may complete with OKAY on an edge where the slave was already in reset
  logic reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (!reset_seen && !hrst_n && data_phase_transfer && ahb_hready && data_active && !ahb_hresp) begin
      fail("a transfer completed with OKAY while the slave was in reset");
    end
    reset_seen <= hrst_n;
  end

  task automatic test_resets();
    nlu_config_t old_set;
    nlu_config_t new_set;
    response_t responses[$];
    response_t response;
    logic [31:0] data;
    int count;
    int kept_new;
    int kept_old;
    $display("resets");
    kept_new = 0;
    kept_old = 0;
    boundary_max = 0;
    drain_max = 0;

    // fabric reset alone in each cycle of a commit
    for (int offset = 0; offset < 24; offset++) begin
      write_random_shadow();
      commit_and_wait();
      wait_core_has(committed_sets[$], "set before the fabric reset");
      old_set = committed_sets[$];
      write_random_shadow();
      commit();
      new_set = committed_sets[$];
      #(offset * hclk_period * 0.37);
      fabric_reset();
      settle();
      shadow_model = shadow_reset_value();
      count = 0;
      while (cfg != old_set && cfg != new_set && count < 100) begin
        @(posedge clk);
        count++;
      end
      if (!cfg_valid || (cfg != old_set && cfg != new_set)) begin
        fail($sformatf("fabric reset at offset %0d left the core with neither set", offset));
      end
      expect_read(ADDR_STATUS, 32'd0, "STATUS after a fabric reset");
      expect_read(ADDR_CTRL, 32'd0, "CTRL after a fabric reset");
      check_shadow("after a fabric reset");
    end

    // fabric reset while a busy core holds a commit back, the core going
    // idle at every distance from the reset
    for (int offset = 0; offset < 30; offset++) begin
      write_random_shadow();
      commit_and_wait();
      wait_core_has(committed_sets[$], "set before the held-back commit");
      old_set = committed_sets[$];
      while (!core_running) begin
        @(posedge clk);
      end
      hold_open = 1'b1;
      write_random_shadow();
      commit();
      new_set = committed_sets[$];
      hclk_cycles(4);
      fork
        fabric_reset();
        begin
          #(offset * 0.4);
          hold_open = 1'b0;
        end
      join
      settle();
      shadow_model = shadow_reset_value();
      clk_cycles(100);
      if (!cfg_valid || (cfg != old_set && cfg != new_set)) begin
        fail($sformatf("held-back commit cut by a fabric reset at offset %0d left neither set", offset));
      end
      if (cfg == new_set) begin
        kept_new++;
      end else begin
        kept_old++;
      end
    end
    $display("held-back commits across a fabric reset: %0d applied, %0d dropped", kept_new, kept_old);

    // core reset alone in each cycle of a commit
    for (int offset = 0; offset < 24; offset++) begin
      write_random_shadow();
      commit();
      #(offset * clk_period * 0.71);
      core_reset();
      wait_core_has(committed_sets[$], $sformatf("core reset at offset %0d", offset));
      wait_status(0, 1'b0, 400, "commit or reload never acknowledged");
      expect_read(ADDR_STATUS, 32'd4, "STATUS after a core reset");
    end

    // core reset alone with no commit: the core reloads the held set
    old_set = committed_sets[$];
    count = applies;
    core_reset();
    wait_core_has(old_set, "reload after a core reset");
    @(posedge clk);
    if (applies == count) begin
      fail("no reload after a core reset");
    end

    // fabric reset, then a core reset: the core waits for a commit
    fabric_reset();
    settle();
    shadow_model = shadow_reset_value();
    core_reset();
    clk_cycles(500);
    if (cfg_valid) begin
      fail("core took a set while CONFIG_VALID was clear");
    end
    if (!close_request) begin
      fail("core input not held closed while waiting for a commit");
    end
    write_random_shadow();
    commit_and_wait();
    wait_core_has(committed_sets[$], "commit after both resets");

    // both resets together in each cycle of a commit
    for (int offset = 0; offset < 12; offset++) begin
      write_random_shadow();
      commit();
      #(offset * hclk_period * 0.41);
      both_reset();
      settle();
      shadow_model = shadow_reset_value();
      clk_cycles(200);
      if (cfg_valid) begin
        fail($sformatf("core took a set after both resets at offset %0d", offset));
      end
      expect_read(ADDR_STATUS, 32'd0, "STATUS after both resets");
      write_random_shadow();
      commit_and_wait();
      wait_core_has(committed_sets[$], "commit after both resets");
    end

    // fabric reset in each cycle of a stream of table writes
    for (int offset = 0; offset < 16; offset++) begin
      int words [$];
      logic [31:0] values [$];
      open_window();
      for (int i = 0; i < 12; i++) begin
        words.push_back($urandom_range(0, 255));
        values.push_back($urandom());
        issue(1'b1, (words[i] < 128 ? ADDR_GAMMA : ADDR_BETA) + 12'(8 * (words[i] % 128)), values[i]);
      end
      hclk_cycles(2);
      #(offset * hclk_period * 0.53);
      fabric_reset();
      for (int i = 0; i < 12; i++) begin
        collect(response);
        if (!response.shape_ok) begin
          fail("table write around a fabric reset ended with a malformed response");
        end
      end
      words.delete();
      values.delete();
      settle();
      shadow_model = shadow_reset_value();
      write_random_shadow();
      commit_and_wait();
      clk_cycles(300);
    end

    // core reset in the middle of table writes
    for (int offset = 0; offset < 8; offset++) begin
      int words [$];
      logic [31:0] values [$];
      open_window();
      for (int i = 0; i < 12; i++) begin
        words.push_back($urandom_range(0, 255));
        values.push_back($urandom());
        issue(1'b1, (words[i] < 128 ? ADDR_GAMMA : ADDR_BETA) + 12'(8 * (words[i] % 128)) + 12'd4, values[i]);
      end
      hclk_cycles(2);
      #(offset * hclk_period * 0.7);
      core_reset();
      for (int i = 0; i < 12; i++) begin
        collect(response);
        if (!response.shape_ok) begin
          fail("table write around a core reset ended with a malformed response");
        end
      end
      words.delete();
      values.delete();
      wait_status(1, 1'b1, 600, "window never reopened after a core reset");
      write_table(1'b0, offset, 1'b1, $urandom());
      close_window();
      clk_cycles(300);
    end

    // a transfer taken in a fabric reset alone waits for the release
    hclk_cycles(2);
    hrst_n_raw <= 1'b0;
    hclk_cycles(3);
    issue(1'b0, ADDR_ID, '0);
    hclk_cycles(RESET_CYCLES);
    hrst_n_raw <= 1'b1;
    collect(response);
    check_held(response, "read taken while the slave is in reset");
    settle();

    // address phase on the edge that releases the slave, then on the next
    for (int late = 0; late < 2; late++) begin
      hrst_n_raw <= 1'b0;
      hclk_cycles(RESET_CYCLES + 2);
      @(posedge hclk);
      #(hclk_period / 4.0);
      hrst_n_raw <= 1'b1;
      if (late == 1) begin
        @(posedge hclk);
        #(hclk_period / 4.0);
      end
      issue(1'b0, ADDR_ID, '0);
      issue(1'b1, ADDR_SM_SCALE, 32'h0000_5A5A);
      issue(1'b0, ADDR_SM_SCALE, '0);
      collect(response);
      if (late == 0) begin
        check_response(response, 1'b1, -1, "read sampled on the edge that releases the slave");
      end else begin
        check_response(response, 1'b0, 0, "read in the first cycle after the fabric reset");
        if (response.data !== 32'h4E4C_5508) begin
          fail("first read after the fabric reset returned a wrong ID");
        end
      end
      collect(response);
      check_response(response, 1'b0, 0, "write right after the fabric reset");
      collect(response);
      check_response(response, 1'b0, 0, "read right after the fabric reset");
      if (response.data !== 32'h0000_5A5A) begin
        fail("write right after the fabric reset did not land");
      end
      settle();
    end
    shadow_model = shadow_reset_value();
    shadow_model = shadow_written(shadow_model, ADDR_SM_SCALE, 32'h0000_5A5A);

    // data phases that a fabric reset meets: two writes with a wait state,
    // which the slave enters reset on, and an ERROR under way
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: issue(1'b1, ADDR_SM_LEN, 32'd512);
        1: issue(1'b1, ADDR_SM_LEN, 32'd7);
        default: issue(1'b1, 12'hFF0, 32'd0);
      endcase
      hrst_n_raw <= 1'b0;
      fork
        collect(response);
        begin
          hclk_cycles(RESET_CYCLES);
          hrst_n_raw <= 1'b1;
        end
      join
      settle();
      if (kind < 2) begin
        check_held(response, $sformatf("write of kind %0d whose wait state a fabric reset cuts", kind));
      end else begin
        check_response(response, 1'b1, 1, "ERROR under way as a fabric reset starts");
        if (response.edge_number >= slave_release_edge) begin
          fail("an ERROR under way as a fabric reset starts ends after the reset");
        end
      end
    end
    shadow_model = shadow_reset_value();
    check_shadow("after cut transfers");

    // Transfers around the edge on which the slave enters reset, which is
    // `lead` edges after the first address phase is taken. Every transfer
    // taken up to that edge gets its usual response, and the first one taken
    // after it is held. An ERROR under way completes once, and an IDLE behind
    // it gets a zero-wait OKAY.
    for (int kind = 0; kind < 5; kind++) begin
      int lead;
      int held_index;
      lead = (kind == 0) ? 1 : (kind < 3) ? 0 : kind - 2;
      @(posedge hclk);
      #(hclk_period / 4.0);
      case (kind)
        0: begin
          issue(1'b1, ADDR_LN_LEN, 32'd64);
          issue(1'b1, ADDR_SM_SCALE, 32'h0000_0042);
          held_index = 1;
        end
        1: begin
          issue(1'b1, ADDR_SM_SCALE, 32'h0000_0042);
          issue(1'b0, ADDR_SM_SCALE, '0);
          held_index = 1;
        end
        default: begin
          issue(1'b0, 12'h100, '0);
          issue(1'b0, ADDR_STATUS, '0, 3'd2, TRANS_IDLE);
          issue(1'b1, ADDR_SM_SCALE, 32'h0000_0042);
          held_index = 2;
        end
      endcase
      repeat (lead) @(posedge hclk);
      if (lead > 0) begin
        #(hclk_period / 4.0);
      end
      hrst_n_raw <= 1'b0;
      hclk_cycles(RESET_CYCLES + 2);
      hrst_n_raw <= 1'b1;
      responses.delete();
      for (int i = 0; i <= held_index; i++) begin
        collect(response);
        responses.push_back(response);
      end
      settle();
      case (kind)
        0: check_response(responses[0], 1'b0, 1, "length write one edge before the slave enters reset");
        1: check_response(responses[0], 1'b0, 0, "write on the edge on which the slave enters reset");
        default: begin
          check_response(responses[0], 1'b1, 1, $sformatf("ERROR %0d edges before the slave enters reset", lead));
          check_response(responses[1], 1'b0, 0, "IDLE behind an ERROR under way");
        end
      endcase
      if (responses[held_index - 1].edge_number >= slave_release_edge) begin
        fail($sformatf("entry edge case %0d: a transfer before the held one ends after the reset", kind));
      end
      check_held(responses[held_index], $sformatf("first transfer taken in reset, entry edge case %0d", kind));
    end
    shadow_model = shadow_reset_value();
    check_shadow("after transfers around the entry edge");

    // IDLE, BUSY and another slave's transfer get a zero-wait OKAY in a
    // fabric reset alone, around a held transfer
    hrst_n_raw <= 1'b0;
    hclk_cycles(4);
    issue(1'b1, ADDR_SM_SCALE, 32'h1, 3'd2, TRANS_IDLE);
    issue(1'b0, ADDR_GAMMA, '0, 3'd2, TRANS_BUSY);
    issue(1'b1, ADDR_SM_LEN, 32'd3, 3'd2, TRANS_NONSEQ, 1'b0);
    issue(1'b1, ADDR_SM_SCALE, 32'h2, 3'd2, TRANS_IDLE);
    issue(1'b1, ADDR_SM_SCALE, 32'h3);
    issue(1'b0, ADDR_STATUS, '0, 3'd2, TRANS_IDLE);
    for (int i = 0; i < 4; i++) begin
      collect(response);
      check_response(response, 1'b0, 0, $sformatf("IDLE case, transfer %0d in a fabric reset alone", i));
    end
    hclk_cycles(2);
    if (response_queue.size() != 0 || hrst_n) begin
      fail("IDLE case: the transfer behind ends before the release");
    end
    hrst_n_raw <= 1'b1;
    collect(response);
    check_held(response, "write behind IDLE and BUSY in a fabric reset alone");
    collect(response);
    check_response(response, 1'b0, 0, "IDLE behind a held transfer");
    settle();
    check_shadow("after the IDLE case");

    // A slave alone on its bus is ready in a fabric reset alone while it
    // holds nothing, so the next transfer is taken in reset and held. The
    // COMMIT held so must not land.
    lone_bus = 1'b1;
    for (int trial = 0; trial < 2; trial++) begin
      hrst_n_raw <= 1'b0;
      hclk_cycles(4 + trial);
      if (trial == 1) begin
        issue(1'b1, ADDR_SM_SCALE, 32'h1, 3'd2, TRANS_IDLE);
      end
      issue(1'b1, ADDR_CTRL, 32'd1);
      if (trial == 1) begin
        collect(response);
        check_response(response, 1'b0, 0, "IDLE on a lone bus in a fabric reset alone");
      end
      hclk_cycles(4);
      if (response_queue.size() != 0 || hrst_n) begin
        fail($sformatf("lone bus, trial %0d: a transfer taken in reset ends before the release", trial));
      end
      hrst_n_raw <= 1'b1;
      collect(response);
      check_held(response, $sformatf("lone bus, trial %0d: COMMIT taken in reset", trial));
      settle();
      expect_read(ADDR_STATUS, 32'd0, "STATUS after a COMMIT held on a lone bus");
      expect_read(ADDR_CTRL, 32'd0, "CTRL after a COMMIT held on a lone bus");
    end
    lone_bus = 1'b0;

    // a commit and an event in the first cycle after a core reset
    write_random_shadow();
    rst_n_raw <= 1'b0;
    clk_cycles(RESET_CYCLES);
    rst_n_raw <= 1'b1;
    @(posedge rst_n);
    @(posedge clk);
    length_error <= 1'b1;
    @(posedge clk);
    length_error <= 1'b0;
    commit_and_wait();
    wait_core_has(committed_sets[$], "commit right after a core reset");
    wait_error_flags(2'b01, "event in the first cycle after a core reset");
    write_word(ADDR_ERROR, 32'd3);
    clk_cycles(300);

    // A held transfer ends with ERROR once the slave sees the core reset,
    // which makes it a default slave. Once the core reset ends, a transfer
    // taken in the fabric reset alone is held again.
    write_random_shadow();
    commit_and_wait();
    hrst_n_raw <= 1'b0;
    hclk_cycles(4);
    issue(1'b1, ADDR_SM_SCALE, 32'h1234);
    hclk_cycles(4);
    if (response_queue.size() != 0) begin
      fail("a transfer taken in a fabric reset alone ends before the release");
    end
    rst_n_raw <= 1'b0;
    collect(response);
    check_response(response, 1'b1, -1, "held transfer met by a core reset");
    if (hrst_n || !core_in_reset) begin
      fail("held transfer ends before the slave sees the core reset");
    end
    issue(1'b0, ADDR_STATUS, '0);
    issue(1'b1, ADDR_SM_SCALE, 32'h0, 3'd2, TRANS_IDLE);
    issue(1'b1, ADDR_CTRL, 32'd1);
    issue(1'b1, ADDR_GAMMA, 32'h0);
    collect(response);
    check_response(response, 1'b1, 1, "read in both resets");
    collect(response);
    check_response(response, 1'b0, 0, "IDLE in both resets");
    collect(response);
    check_response(response, 1'b1, 1, "commit in both resets");
    collect(response);
    check_response(response, 1'b1, 1, "gamma write in both resets");
    if (hrst_n || !core_in_reset) begin
      fail("transfers in both resets end after one of them");
    end
    clk_cycles(4);
    rst_n_raw <= 1'b1;
    while (core_in_reset) begin
      @(posedge hclk);
    end
    hclk_cycles(2);
    issue(1'b1, ADDR_LN_LEN, 32'd64);
    hclk_cycles(6);
    hrst_n_raw <= 1'b1;
    collect(response);
    check_held(response, "length write held after the core reset ends");
    settle();
    shadow_model = shadow_reset_value();
    check_shadow("after both resets with held transfers");
    clk_cycles(200);
    if (cfg_valid) begin
      fail("core took a set after both resets with held transfers");
    end
    write_random_shadow();
    commit_and_wait();
    wait_core_has(committed_sets[$], "commit after both resets with held transfers");

    // Scan test: test_mode takes the reset pins past the synchronizers, so a
    // reset of two rising edges acts on the first of them. A length write is
    // taken on that edge, then one has its wait state cut. Both wait for the
    // release and end with ERROR.
    @(negedge hclk);
    test_mode = 1'b1;
    for (int cut = 0; cut < 2; cut++) begin
      @(negedge hclk);
      issue(1'b1, ADDR_LN_LEN, 32'd64);
      repeat (cut) @(negedge hclk);
      scan_fabric_reset();
      collect(response);
      check_held(response, $sformatf("length write in a scan-test fabric reset, case %0d", cut));
      settle();
      shadow_model = shadow_reset_value();
      check_shadow("after a scan-test fabric reset");
      expect_read(ADDR_STATUS, 32'd0, "STATUS after a scan-test fabric reset");
      write_random_shadow();
      commit_and_wait();
      wait_core_has(committed_sets[$], "commit after a scan-test fabric reset");
    end

    // a scan-test core reset reloads the held set, both together wait for a commit
    old_set = committed_sets[$];
    count = applies;
    scan_core_reset();
    wait_core_has(old_set, "reload after a scan-test core reset");
    @(posedge clk);
    if (applies == count) begin
      fail("no reload after a scan-test core reset");
    end
    wait_status(0, 1'b0, 400, "reload never acknowledged");
    expect_read(ADDR_STATUS, 32'd4, "STATUS after a scan-test core reset");
    fork
      scan_fabric_reset();
      scan_core_reset();
    join
    settle();
    shadow_model = shadow_reset_value();
    clk_cycles(200);
    if (cfg_valid) begin
      fail("core took a set after both scan-test resets");
    end
    expect_read(ADDR_STATUS, 32'd0, "STATUS after both scan-test resets");
    write_random_shadow();
    commit_and_wait();
    wait_core_has(committed_sets[$], "commit after both scan-test resets");
    @(negedge hclk);
    test_mode = 1'b0;
    settle();
    boundary_max = 20;
    drain_max = 30;
  endtask
