  // MEMORY TEST REGISTERS
  // BIST_START reads 0 and takes a word of 0 or 1, BIST_RESULT is read-only.
  // A test started here would show busy in the reads that follow.
  task automatic check_test_registers();
    logic [31:0] bad_starts [5];
    u_ahb.check(REG_BIST_START, 32'h0, '1, "BIST_START after reset");
    u_ahb.check(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after reset");
    u_ahb.write(REG_BIST_START, 32'h0);
    u_ahb.check(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after writing 0 to BIST_START");
    bad_starts = '{32'h0000_0002, 32'h0000_0003, 32'h8000_0001, 32'h0001_0000, 32'hFFFF_FFFF};
    foreach (bad_starts[i])
      u_ahb.expect_error(REG_BIST_START, 1'b1, 3'd2, bad_starts[i],
                         $sformatf("BIST_START write 0x%08x", bad_starts[i]));
    u_ahb.expect_error(REG_BIST_RESULT, 1'b1, 3'd2, 32'h1, "BIST_RESULT write");
    u_ahb.expect_error(REG_BIST_START, 1'b1, 3'd0, 32'h1, "byte BIST_START write");
    u_ahb.expect_error(REG_BIST_RESULT, 1'b1, 3'd0, 32'h1, "byte BIST_RESULT write");
    u_ahb.check(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after the rejected BIST_START writes");
  endtask

  // PLACED STARTS AND READS OVER AHB-LITE
  // The core half takes a BIST_START write on C1 = E1 + 2, where E1 is the
  // first clk edge after H1, so H1 lies 1 ns clear of the edges C1 - 3 and C1 - 2.
  function automatic realtime start_edge_for(longint c1);
    return data_edge_for(c1 - 1);
  endfunction

  function automatic logic clear_of_clk(realtime moment);
    longint next_edge;
    next_edge = edge_after(moment);
    return edge_at(next_edge) - moment >= 1ns && moment - edge_at(next_edge - 1) >= 1ns;
  endfunction

  task automatic ahb_start_at(input longint c1, input string what);
    ahb_result_t result;
    realtime     h1;
    h1 = start_edge_for(c1);
    if (h1 == 0) begin
      fail($sformatf("bench: no hclk edge gives C1 to the BIST_START write %s", what));
      return;
    end
    access_at(h1, REG_BIST_START, 1'b1, 32'h1, result, {"BIST_START write ", what});
    if (result.aborted || result.error)
      fail($sformatf("BIST_START write %s %s", what, result.aborted ? "aborted" : "answered ERROR"));
  endtask

  task automatic result_at(input longint e2, input logic [22:0] value, input string when);
    ahb_result_t result;
    realtime     h1;
    h1 = data_edge_for(e2);
    if (h1 == 0) begin
      fail($sformatf("bench: no hclk edge gives E2 to the BIST_RESULT read %s", when));
      return;
    end
    access_at(h1, REG_BIST_RESULT, 1'b0, 32'h0, result, {"BIST_RESULT read ", when});
    if (result.aborted || result.error) fail($sformatf("BIST_RESULT read %s did not end with OKAY", when));
    else if (result.data !== {9'b0, value})
      fail($sformatf("BIST_RESULT %s reads 0x%08x, expected 0x%08x", when, result.data, {9'b0, value}));
  endtask

  task automatic check_result(input logic [22:0] value, input string when);
    u_ahb.check(REG_BIST_RESULT, {9'b0, value}, '1, {"BIST_RESULT ", when});
  endtask

  task automatic check_bist_status_now(input logic [22:0] value, input string when);
    logic [31:0] captured;
    u_tap.shift_dr(23, 32'h0, captured);
    check_bist_status(captured[22:0], value, when);
  endtask

  // The result of the test, the same through all three paths
  task automatic check_all_paths(input logic [22:0] value, input string when);
    check_result(value, when);
    check_status(32'h0001_FFFF, when);
    u_tap.shift_ir(IR_BIST_STATUS);
    check_bist_status_now(value, when);
  endtask

  // RESETS ALONE
  // hresetn falls after an hclk edge and rises 1 ns after one, as the AHB system releases it
  task automatic ahb_reset_pulse();
    @(posedge hclk);
    #3ns;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
  endtask

  task automatic tap_reset_pulse();
    @(negedge tck);
    #5ns;
    trst_n = 1'b0;
    release_tap_reset();
  endtask

  // rst_n stops the running test and loses every result
  task automatic stop_test(input string when);
    stop_by_core_reset(when);
    check_result(23'h000000, when);
  endtask

  // CORE RESET WINDOW
  // H1 on Q2 gets ERROR and H1 on Q2 + 1 is served
  task automatic window_access(input longint r1, input logic served, input logic is_write,
                               input logic [11:0] addr, output ahb_result_t result, input string what);
    access_at(last_error_edge(r1) + (served ? HCLK_PERIOD : 0), addr, is_write, 32'h1, result, what);
    if (result.aborted) fail($sformatf("%s was aborted", what));
    else if (result.error == served)
      fail($sformatf("%s answered %s", what, result.error ? "ERROR, expected OKAY" : "OKAY, expected ERROR"));
  endtask

  function automatic longint window_release(realtime earliest);
    longint r1;
    r1 = release_edge(earliest);
    while (!clear_of_clk(last_error_edge(r1) + HCLK_PERIOD)) r1 = release_edge(edge_at(r1));
    return r1;
  endfunction

  // One access on Q2 or Q2 + 1 after a pulse of rst_n
  task automatic reset_then_access(input logic served, input logic is_write, input logic [11:0] addr,
                                   output ahb_result_t result, input string what);
    longint r1;
    announce("reset");
    @(posedge clk);
    #3.1ns;
    assert_core_reset();
    engine_reset();
    r1 = window_release($realtime + 400ns);
    fork
      release_core_reset(r1, {"rst_n release before ", what});
      window_access(r1, served, is_write, addr, result, what);
    join
    step_index++;
  endtask

  // No test after an access that got ERROR, nor after a reset that met a waiting start
  task automatic check_no_test(input string when);
    repeat (200) @(posedge clk);
    check_result(23'h000000, when);
    check_status(32'h0001_FFFF, when);
    check_bist_status_now(23'h000000, when);
  endtask

  task automatic reset_window();
    ahb_result_t result;
    longint      r1;
    longint      c1;
    realtime     h1;

    // during rst_n, then H1 on Q2
    announce("reset");
    @(posedge clk);
    #3.1ns;
    assert_core_reset();
    engine_reset();
    u_ahb.expect_error(REG_BIST_START, 1'b1, 3'd2, 32'h1, "BIST_START write while rst_n is low");
    u_ahb.expect_error(REG_BIST_RESULT, 1'b0, 3'd2, 32'h0, "BIST_RESULT read while rst_n is low");
    r1 = window_release($realtime + 400ns);
    fork
      release_core_reset(r1, "rst_n release before a BIST_START write on Q2");
      window_access(r1, 1'b0, 1'b1, REG_BIST_START, result, "BIST_START write with H1 on Q2");
    join
    step_index++;
    check_no_test("after BIST_START writes during rst_n and on Q2");

    // BIST_RESULT on Q2 and Q2 + 1
    reset_then_access(1'b0, 1'b0, REG_BIST_RESULT, result, "BIST_RESULT read with H1 on Q2");
    reset_then_access(1'b1, 1'b0, REG_BIST_RESULT, result, "BIST_RESULT read with H1 on Q2 + 1");
    if (!result.error && result.data !== 32'h0)
      fail($sformatf("BIST_RESULT read with H1 on Q2 + 1 reads 0x%08x", result.data));

    // H1 on Q2 + 1 starts a test, busy low 2 ns before C1 + 2
    announce("reset");
    @(posedge clk);
    #3.1ns;
    assert_core_reset();
    engine_reset();
    r1 = window_release($realtime + 400ns);
    h1 = last_error_edge(r1) + HCLK_PERIOD;
    c1 = edge_after(h1) + 2;
    follow_test(c1, 23'h000002);
    fork
      release_core_reset(r1, "rst_n release before a BIST_START write on Q2 + 1");
      window_access(r1, 1'b1, 1'b1, REG_BIST_START, result, "BIST_START write with H1 on Q2 + 1");
      bist_status_at(edge_at(c1 + 2) - 2ns, 23'h000000,
                     "with Select-DR-Scan 2 ns before C1 + 2 of a start on Q2 + 1");
    join
    step_index++;
    announce("bist");
    check_result(23'h000001, "after a start on Q2 + 1");
    check_status(32'h0001_FFFF, "after a start on Q2 + 1");
    step_index++;
    announce("reset");
    stop_test("after rst_n stopped a test started on Q2 + 1");
    step_index++;

    // rst_n while a BIST_START write waits, 1 ns after H1 and 2 ns after C1
    announce("reset");
    short_core_reset(REG_BIST_START, 32'h1, REG_BIST_RESULT, 32'h0, "BIST_START write");
    step_index++;
    check_no_test("after an rst_n pulse while a BIST_START write waits");

    announce("reset");
    c1 = edge_after($realtime + 400ns);
    while (start_edge_for(c1) == 0) c1++;
    fork
      begin
        access_at(start_edge_for(c1), REG_BIST_START, 1'b1, 32'h1, result,
                  "BIST_START write taken before rst_n");
        if (result.aborted || !result.error)
          fail("the BIST_START write taken before an rst_n pulse did not end with ERROR");
      end
      begin
        wait_until(edge_at(c1) + 2ns, "rst_n assertion after C1 of a waiting BIST_START write");
        if (ahb_hreadyout !== 1'b0) fail("the BIST_START write ended before rst_n was asserted");
        assert_core_reset();
        engine_reset();
        r1 = release_edge($realtime + 40ns);
        release_core_reset(r1, "rst_n release after a BIST_START write taken on C1");
      end
    join
    while ($realtime < edge_at(r1) + 5 * HCLK_PERIOD) @(posedge hclk);
    step_index++;
    check_no_test("after an rst_n pulse while a BIST_START write taken on C1 waits");
  endtask

  // FIRST TEST
  // The start lands in a frame and in a solve, with C1 + 4 on beat `beat` of
  // line `line`, as the TAP start of the bist run does
  task automatic ahb_start_frame(input pattern_t pattern, input logic [31:0] seed, input int line,
                                 input int beat);
    logic [31:0] status;
    longint      c1;
    longint      offset;
    int          delay;
    logic        planned;
    announce($sformatf("start %s 0 %0d 1 %0d %0d", pattern_name(pattern), seed, line, beat));
    offset = longint'(line * (width_active / 8 + line_gap) + beat);
    planned = 1'b0;
    fork
      begin
        sync_pulse();
        #(SKEW);
        for (delay = 0; delay < 32; delay++) begin
          c1 = cycle + longint'(delay) + offset - 2;
          if (start_edge_for(c1) != 0 && data_edge_for(c1 + TEST_CYCLES - 1) != 0) break;
        end
        if (delay == 32) fail("bench: no start edge with a BIST_START write and a read on D - 1");
        planned = 1'b1;
        repeat (delay) begin
          @(posedge clk);
          #(SKEW);
        end
        begin_frame(CHECK_MODEL);
        stream_frame(pattern, 0, seed, width_active, height_active);
        if (stream_first + 1 + offset != c1 + 4)
          fail($sformatf("bench: beat %0d of line %0d taken on edge %0d, C1 is %0d", beat, line,
                         stream_first + 1 + offset, c1));
      end
      begin
        @(sync_rise);
        after_sync_check();
        u_tap.shift_ir(IR_BIST_STATUS);
        wait (planned);
        u_ahb.read(REG_STATUS, status);
        if (status[ST_SOLVING] !== 1'b1) fail("no solve runs when the memory test starts");
        follow_test(c1, 23'h000002);
        fork
          ahb_start_at(c1, "in a frame");
          bist_status_at(edge_at(c1 + 2) + 2ns, 23'h000001,
                         "with Select-DR-Scan 2 ns after C1 + 2 of a start over AHB-Lite");
        join
        check_status(32'h0001_FFFF, "after the memory test start over AHB-Lite");
      end
    join
    end_frame(CHECK_MODEL);
    step_index++;
  endtask

  // trst_n and hresetn alone and a second start leave the test running. Busy
  // on D - 1 on both paths, then the result, which hresetn and trst_n keep.
  task automatic first_test_end();
    longint d;
    announce("bist");
    d = test_d;

    // resets alone and a second start
    tap_reset_pulse();
    u_tap.check_idcode("after a trst_n pulse during a test started over AHB-Lite");
    u_tap.shift_ir(IR_BIST_STATUS);
    check_bist_status_now(23'h000001, "after a trst_n pulse during a test started over AHB-Lite");
    ahb_reset_pulse();
    check_result(23'h000001, "after an hresetn pulse during the memory test");
    check_status(32'h0001_FFFF, "after an hresetn pulse during the memory test");
    u_ahb.write(REG_BIST_START, 32'h1);
    check_result(23'h000001, "after a BIST_START write during the memory test");

    // busy on D - 1
    after_edge(d - 1000, "end of the first test");
    fork
      result_at(d - 1, 23'h000001, "on D - 1");
      bist_status_at(edge_at(d) - 2ns, 23'h000001, "with Select-DR-Scan 2 ns before D");
    join
    check_all_paths(23'h000002, "after the test started over AHB-Lite");
    u_ahb.check(REG_BIST_START, 32'h0, '1, "BIST_START after a start");

    // result kept through hresetn and trst_n
    ahb_reset_pulse();
    check_result(23'h000002, "after an hresetn pulse that follows the test");
    tap_reset_pulse();
    u_tap.shift_ir(IR_BIST_STATUS);
    check_bist_status_now(23'h000002, "after a trst_n pulse that follows the test");
    check_status(32'h0001_FFFF, "after hresetn and trst_n pulses that follow the test");
    step_index++;
  endtask

  // STARTS THAT MEET
  // AHB-Lite and TAP with the same C1 give one test, and the TAP request,
  // acknowledged, starts nothing after D. A TAP start on D - 2 is ignored.
  task automatic same_edge_starts();
    longint c1;
    longint d;
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1) == 0 || data_edge_for(c1 + TEST_CYCLES) == 0) c1++;
    follow_test(c1, 23'h000002);
    d = test_d;

    // starts
    fork
      ahb_start_at(c1, "with the C1 of a TAP start");
      start_at(c1, "TAP start with the C1 of an AHB-Lite start");
    join
    check_result(23'h000001, "after starts over both ports on one edge");

    // end of the test
    after_edge(d - 1000, "end of the test started over both ports");
    fork
      start_at(d - 2, "TAP start on D - 2 of a test started over both ports");
      status_at(d, test_status(1'b0, 1'b1, 1'b0, 6'b0), TEST_MASK,
                "on D of a test started over both ports on one edge");
    join
    repeat (200) @(posedge clk);
    check_result(23'h000002, "200 cycles after D of a test started over both ports");
    check_status(32'h0001_FFFF, "200 cycles after D of a test started over both ports");
    step_index++;
  endtask

  // hresetn falls 2 ns after C1 of a waiting BIST_START write, which the core
  // has taken, and a TAP start follows on C1 + 1. D counts from the first.
  // An AHB-Lite start on D - 2 is ignored.
  task automatic ahb_start_then_tap();
    ahb_result_t result;
    longint      c1;
    longint      d;
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1) == 0 || start_edge_for(c1 + TEST_CYCLES - 2) == 0) c1++;
    follow_test(c1, 23'h000002);
    d = test_d;

    // starts
    fork
      begin
        access_at(start_edge_for(c1), REG_BIST_START, 1'b1, 32'h1, result,
                  "BIST_START write that hresetn meets");
        if (!result.aborted) fail("the BIST_START write waiting at an hresetn assertion was not dropped");
      end
      begin
        wait_until(edge_at(c1) + 2ns, "hresetn assertion after C1 of a waiting BIST_START write");
        if (ahb_hreadyout !== 1'b0) fail("the BIST_START write ended before hresetn was asserted");
        hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
      end
      start_at(c1 + 1, "TAP start one edge after an AHB-Lite start");
    join
    check_result(23'h000001, "after hresetn met a BIST_START write that the core had taken");
    check_status(32'h0001_FFFF, "after hresetn met a BIST_START write that the core had taken");
    u_tap.shift_ir(IR_BIST_STATUS);

    // end of the test
    after_edge(d - 1000, "end of the test started before an hresetn pulse");
    fork
      bist_status_at(edge_at(d) + 2ns, 23'h000002,
                     "with Select-DR-Scan 2 ns after D of a test with a TAP start on C1 + 1");
      ahb_start_at(d - 2, "on D - 2");
    join
    check_result(23'h000002, "after a BIST_START write on D - 2");
    check_status(32'h0001_FFFF, "after a BIST_START write on D - 2");
    step_index++;
  endtask

  // An AHB-Lite start on C1 + 2 is ignored. BIST_RESULT on D, which is C1 + 1
  // of a TAP start on D - 1, still shows the result, and that start begins a test.
  task automatic tap_start_then_late_ahb();
    longint c1;
    longint d;
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1 + 2) == 0 || data_edge_for(c1 + TEST_CYCLES) == 0) c1++;
    follow_test(c1, 23'h000002);
    d = test_d;

    // starts
    fork
      start_at(c1, "TAP start two edges before an AHB-Lite start");
      ahb_start_at(c1 + 2, "two edges after a TAP start");
    join
    check_result(23'h000001, "after an AHB-Lite start two edges after a TAP start");

    // end of the test
    after_edge(d - 1000, "end of the test with an AHB-Lite start on C1 + 2");
    fork
      begin
        start_at(d - 1, "TAP start on D - 1");
        follow_test(d - 1, 23'h000002);
      end
      result_at(d, 23'h000002, "on D of a test with an AHB-Lite start on C1 + 2, C1 + 1 of a TAP start");
    join
    check_result(23'h000001, "after a TAP start on D - 1");
    check_status(32'h0001_FFFF, "after a TAP start on D - 1");
    u_tap.shift_ir(IR_BIST_STATUS);
    check_bist_status_now(23'h000001, "after a TAP start on D - 1");
    step_index++;
    announce("reset");
    stop_test("after rst_n stopped the test started on D - 1");
    step_index++;
  endtask

  // An AHB-Lite start on C1 + 1 is ignored. One on D - 1 begins the next
  // test, which a TAP start two edges later leaves alone, and the stuck cell
  // is planted once this test has left its SRAM. D counts from the first
  // start in both tests, or a start on D - 1 would be ignored or the next D
  // would move.
  task automatic tap_start_then_ahb(input cell_t stuck);
    longint c1;
    longint d;
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1 + 1) == 0 || start_edge_for(c1 + TEST_CYCLES - 1) == 0 ||
           data_edge_for(c1 + 2 * TEST_CYCLES - 1) == 0)
      c1++;
    follow_test(c1, 23'h000002);
    d = test_d;

    // starts
    fork
      start_at(c1, "TAP start one edge before an AHB-Lite start");
      ahb_start_at(c1 + 1, "one edge after a TAP start");
    join
    check_result(23'h000001, "after an AHB-Lite start one edge after a TAP start");

    // stuck cell for the next test
    after_edge(c1 + 4 + 20480 * longint'(stuck.part + 1) + 100, "stuck cell after its partition is tested");
    plant_cell(stuck);

    // end of the test
    after_edge(d - 1000, "end of the test with an AHB-Lite start on C1 + 1");

    // The bench view takes the next test before its C1, so no check reads it from here to D + 1
    follow_test(d - 1, fail_result(stuck));
    fork
      ahb_start_at(d - 1, "on D - 1");
      start_at(d + 1, "TAP start two edges after an AHB-Lite start on D - 1");
    join
    check_result(23'h000001, "after a BIST_START write on D - 1");
    check_status(32'h0001_FFFF, "after a BIST_START write on D - 1");
    u_tap.shift_ir(IR_BIST_STATUS);
    step_index++;
  endtask

  // STUCK CELL
  // No fail bit while busy, and STATUS[16] keeps the passing test before
  task automatic failing_test(input cell_t stuck);
    longint d;
    string  what;
    int     errors;
    what = {"the test with a stuck cell in ", stuck.path};
    announce("bist");
    d = test_d;

    // while busy
    after_edge(port_tested(stuck), "reads after the failing port was tested");
    errors = error_count;
    check_result(23'h000001, {"after the failing port was read in ", what});
    check_status(32'h0001_FFFF, {"after the failing port was read in ", what});
    check_bist_status_now(23'h000001, {"after the failing port was read in ", what});
    check_flags({"after the failing port was read in ", what});
    case_done("C3", errors, {"after the failing port was read in ", what});

    // result on D
    after_edge(d - 1000, {"end of ", what});
    result_at(d, fail_result(stuck), {"on D of ", what});
    check_all_paths(fail_result(stuck), {"after ", what});
    irc_sram_fault_pkg::clear();
    step_index++;
  endtask

  // The result stays readable up to C1 + 2 of the next start. rst_n then
  // stops that test and clears busy, done and STATUS[16].
  task automatic stopped_after_fail(input cell_t stuck);
    longint c1;
    int     errors;
    announce("bist");
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1) == 0) c1++;
    follow_test(c1, 23'h000002);
    fork
      ahb_start_at(c1, "after the test with a stuck cell");
      bist_status_at(edge_at(c1 + 2) - 2ns, fail_result(stuck),
                     "with Select-DR-Scan 2 ns before C1 + 2 of the start after a failing test");
    join
    check_result(23'h000001, "while the test after a failing test runs");
    check_status(32'h0001_FFFF, "while the test after a failing test runs");
    errors = error_count;
    check_flags("after a BIST_START write that follows a failing test");
    case_done("C6", errors, "FLAGS[1] 1 after a BIST_START write");
    step_index++;
    announce("reset");
    errors = error_count;
    stop_test("after rst_n stopped a test started over AHB-Lite");
    case_done("C15", errors, "FLAGS[1] 1 after a failing D up to an rst_n pulse, 0 after it");
    step_index++;
  endtask

  // HRESETN AROUND C1
  // hresetn falls while a BIST_START write waits, at one of four places before
  // its C1 or 2 ns after it. Before C1 the core half may take the write or
  // not, and the first read after the release tells which. After C1 it has
  // taken it. Taken, the test runs from C1 = E1 + 2, and a second write is
  // ignored. Not taken, no test follows up to the D that it would have had.
  function automatic realtime cut_time(int cut, longint c1);
    case (cut)
      0: return start_edge_for(c1) - 2ns;
      1: return start_edge_for(c1) + 2ns;
      2: return edge_at(c1 - 2) + 2ns;
      3: return edge_at(c1) - 2ns;
      default: return edge_at(c1) + 2ns;
    endcase
  endfunction

  function automatic string cut_name(int cut);
    case (cut)
      0: return "2 ns before H1";
      1: return "2 ns after H1";
      2: return "2 ns after E1";
      3: return "2 ns before C1";
      default: return "2 ns after C1";
    endcase
  endfunction

  function automatic logic cut_fits(int cut, longint c1);
    realtime moment;
    if (start_edge_for(c1) == 0 || data_edge_for(c1 + TEST_CYCLES - 1) == 0) return 1'b0;
    moment = cut_time(cut, c1);
    return clear_of_clk(moment) && clear_of_hclk(moment);
  endfunction

  task automatic ahb_reset_around_c1(input int cut);
    ahb_result_t result;
    ahb_result_t first;
    logic [31:0] captured;
    logic [22:0] kept;
    logic        done_kept;
    longint      c1_kept;
    longint      d_kept;
    longint      c1;
    longint      d;
    logic        taken;
    string       where;
    where = {cut_name(cut), " of a waiting BIST_START write"};
    announce("bist");
    u_tap.shift_ir(IR_BIST_STATUS);
    kept = bist_done ? 23'h000002 : 23'h000000;
    done_kept = bist_done;
    c1_kept = test_c1;
    d_kept = test_d;
    c1 = edge_after($realtime + 1us);
    while (!cut_fits(cut, c1)) c1++;
    follow_test(c1, 23'h000002);
    d = test_d;

    // write, hresetn and a capture 2 ns after C1 + 2
    fork
      begin
        access_at(start_edge_for(c1), REG_BIST_START, 1'b1, 32'h1, result,
                  {"BIST_START write with hresetn ", where});
        if (!result.aborted) fail($sformatf("the BIST_START write with hresetn %s was not dropped", where));
      end
      begin
        wait_until(cut_time(cut, c1), {"hresetn assertion ", where});
        if (ahb_hreadyout !== 1'b0) fail($sformatf("the BIST_START write ended before hresetn %s", where));
        hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
        u_ahb.transfer(REG_BIST_RESULT, 1'b0, 3'd2, 32'h0, first);
      end
      scan_dr_at(edge_at(c1 + 2) + 2ns, 23, 32'h0, captured,
                 {"BIST_STATUS capture 2 ns after C1 + 2, hresetn ", where});
    join

    // taken or not, and never half
    if (first.aborted || first.error) fail($sformatf("the first BIST_RESULT read after hresetn %s failed", where));
    taken = first.data === 32'h1;
    if (!taken && first.data !== {9'b0, kept})
      fail($sformatf("BIST_RESULT after hresetn %s reads 0x%08x, neither busy nor 0x%08x", where, first.data,
                     {9'b0, kept}));
    if (captured[22:0] !== (taken ? 23'h000001 : kept))
      fail($sformatf("BIST_STATUS 2 ns after C1 + 2 with hresetn %s reads 0x%06x, BIST_RESULT 0x%08x", where,
                     captured[22:0], first.data));
    $display("hresetn %s: %s", where, taken ? "taken, a test runs from C1" : "not taken, no test");
    if (cut == 4 && !taken) fail($sformatf("the BIST_START write with hresetn %s was lost", where));
    if (!taken) begin
      test_serial++;
      bist_busy = 1'b0;
      bist_done = done_kept;
      test_c1 = c1_kept;
      test_d = d_kept;
    end
    check_status(32'h0001_FFFF, {"after hresetn ", where});
    if (taken) begin
      u_ahb.write(REG_BIST_START, 32'h1);
      check_result(23'h000001, {"after a second BIST_START write, hresetn ", where});
    end

    // D of the test, or of the test that did not start
    after_edge(d - 1000, {"end of the span after hresetn ", where});
    fork
      result_at(d - 1, taken ? 23'h000001 : kept, {"on D - 1, hresetn ", where});
      bist_status_at(edge_at(d) + 2ns, taken ? 23'h000002 : kept,
                     {"with Select-DR-Scan 2 ns after D, hresetn ", where});
    join
    check_result(taken ? 23'h000002 : kept, {"after D, hresetn ", where});
    check_status(32'h0001_FFFF, {"after D, hresetn ", where});
    step_index++;
  endtask

  // NO PROBE
  // trst_n stays low and tck stopped to the end of the run, as on a board with
  // no JTAG probe. BIST_RESULT and STATUS are read every 2,000 cycles between
  // the resets, and no test may show in them.
  logic no_test_watch = 1'b0;
  logic no_test_reading = 1'b0;
  int   no_test_reads = 0;

  initial begin : no_test_watcher
    forever begin
      wait (no_test_watch);
      repeat (2000) @(posedge clk);
      if (no_test_watch) begin
        no_test_reading = 1'b1;
        u_ahb.check(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT with no probe");
        u_ahb.check(REG_STATUS, 32'h0, 32'h0001_C000, "STATUS[16:14] with no probe");
        no_test_reads++;
        no_test_reading = 1'b0;
      end
    end
  end

  task automatic pause_watch();
    no_test_watch = 1'b0;
    wait (!no_test_reading);
  endtask

  task automatic remove_probe();
    wait (!u_tap.busy);
    @(negedge tck);
    #(SKEW);
    trst_n = 1'b0;
    tck_stopped = 1'b1;
  endtask

  // A start held in the TAP would be taken on R3 and show busy from R1 + 4,
  // before the first read that the core serves
  task automatic core_reset_no_probe(input string when);
    ahb_result_t result;
    longint      r1;
    pause_watch();
    announce("reset");
    @(posedge clk);
    #3.1ns;
    assert_core_reset();
    engine_reset();
    r1 = window_release($realtime + 400ns);
    fork
      release_core_reset(r1, {"rst_n release ", when});
      window_access(r1, 1'b1, 1'b0, REG_BIST_RESULT, result, {"BIST_RESULT read with H1 on Q2 + 1 ", when});
    join
    if (!result.error && result.data !== 32'h0)
      fail($sformatf("BIST_RESULT with H1 on Q2 + 1 %s reads 0x%08x", when, result.data));
    check_status(32'h0001_FFFF, {"after rst_n ", when});
    step_index++;
    no_test_watch = 1'b1;
  endtask

  task automatic ahb_reset_no_probe(input string when);
    pause_watch();
    ahb_reset_pulse();
    check_result(23'h000000, {"after hresetn ", when});
    no_test_watch = 1'b1;
  endtask

  // hresetn in a frame and in its solve
  task automatic frame_with_ahb_reset(input pattern_t pattern, input logic [31:0] seed);
    logic [31:0] status;
    announce(frame_text("frame", pattern, 0, seed, 1'b1));
    fork
      begin
        sync_pulse();
        begin_frame(CHECK_MODEL);
        stream_frame(pattern, 0, seed, width_active, height_active);
      end
      begin
        @(sync_rise);
        after_sync_check();
        u_ahb.read(REG_STATUS, status);
        if (status[ST_SOLVING] !== 1'b1) fail("no solve runs at the hresetn pulse with no probe");
        ahb_reset_no_probe("in a frame and a solve with no probe");
        check_status(32'h0001_FFBF & ~(32'h1 << role_slv), "after hresetn in a frame and a solve with no probe");
      end
    join
    end_frame(CHECK_MODEL);
    acc_flags[role_acc] = 1'b1;
    wait_solve_end();
    step_index++;
  endtask

  task automatic no_probe_start();
    longint c1;
    longint d;
    pause_watch();
    announce("bist");
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1) == 0 || data_edge_for(c1 + TEST_CYCLES - 1) == 0) c1++;
    follow_test(c1, 23'h000002);
    d = test_d;
    ahb_start_at(c1, "with no probe");
    check_result(23'h000001, "after a BIST_START write with no probe");
    check_status(32'h0001_FFFF, "after a BIST_START write with no probe");
    after_edge(d - 1000, "end of the test started with no probe");
    result_at(d - 1, 23'h000001, "on D - 1 of the test started with no probe");
    check_result(23'h000002, "after the test started with no probe");
    check_status(32'h0001_FFFF, "after the test started with no probe");
    step_index++;
  endtask

  task automatic no_probe();
    remove_probe();
    core_reset_no_probe("with no probe");
    step_write("FRAME_SIZE", 0, size_word(512, 128));
    write_cfg(CFG_RSCALE, 65535);
    step_frame(PATTERN_BLOCKS, 0, 131, 1'b1);
    frame_with_ahb_reset(PATTERN_HASH, 132);
    step_frame(PATTERN_BLOCKS, 0, 133, 1'b1);

    // again after a second rst_n, with hresetn in blanking
    core_reset_no_probe("again with no probe");
    step_write("FRAME_SIZE", 0, size_word(512, 128));
    write_cfg(CFG_RSCALE, 65535);
    step_frame(PATTERN_HASH, 0, 134, 1'b1);
    ahb_reset_no_probe("in blanking with no probe");
    step_frame(PATTERN_BLOCKS, 0, 135, 1'b1);
    step_frame(PATTERN_HASH, 0, 136, 1'b1);
    $display("no probe: %0d reads of BIST_RESULT and STATUS between the resets, no test", no_test_reads);
    if (no_test_reads == 0) fail("no BIST_RESULT read while no probe was attached");
    no_probe_start();
  endtask

  task automatic test_bist_ahb();
    cell_t stuck;
    stuck = '{path: "u_part2.u_black", port: "B", word: 301, bit_index: 7, value: 1'b0, part: 2, sram: 4};

    // after the power-on reset
    u_tap.shift_ir(IR_BIST_STATUS);
    check_all_paths(23'h000000, "after the power-on reset");
    u_ahb.check(REG_BIST_START, 32'h0, '1, "BIST_START after the power-on reset");
    reset_window();

    // first test in a frame and in a solve
    step_write("FRAME_SIZE", 0, size_word(512, 128));
    write_cfg(CFG_RSCALE, 65535);
    line_gap = 4;
    step_frame(PATTERN_BLOCKS, 0, 121, 1'b1);
    step_frame(PATTERN_BLOCKS, 0, 122, 1'b1);
    write_cfg(CFG_OMEGA, 1);
    write_cfg(CFG_THRESH, 0);
    ahb_start_frame(PATTERN_HASH, 123, 70, 33);
    first_test_end();

    // starts that meet, and the stuck cell
    same_edge_starts();
    ahb_start_then_tap();
    tap_start_then_late_ahb();
    tap_start_then_ahb(stuck);
    failing_test(stuck);
    stopped_after_fail(stuck);

    // hresetn around C1 of a waiting start, then no probe to the end
    for (int cut = 0; cut < 5; cut++) ahb_reset_around_c1(cut);
    flags_bist_ahb();
    no_probe();
  endtask
