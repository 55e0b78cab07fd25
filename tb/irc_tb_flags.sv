  // CASES
  // Each check of a row of the interface's case table for FLAGS[1] and ID ends
  // with a line "case Cn pass" or "case Cn FAIL". A run fails when a case that
  // it is due to check printed no line.
  logic [20:1] cases_due = '0;
  int          case_checks [21];

  function automatic void case_done(string id, int errors, string what);
    int number;
    number = id.substr(1, id.len() - 1).atoi();
    if (id.len() < 2 || id[0] != "C" || number < 1 || number > 20) begin
      fail($sformatf("bench: no case %s in the table", id));
      return;
    end
    case_checks[number]++;
    $display("case %s %s: %s", id, error_count == errors ? "pass" : "FAIL", what);
  endfunction

  function automatic void check_cases_due();
    for (int number = 1; number <= 20; number++)
      if (cases_due[number] && case_checks[number] == 0) fail($sformatf("case C%0d was not checked", number));
  endfunction

  // PLACED FLAGS ACCESSES
  // A read returns FLAGS as it stands after E2, and the core half takes a write
  // on W = E1 + 2, so a write is placed as a BIST_START write with W for C1.
  // Both hold only three or more idle hclk cycles after the access before,
  // which each placement checks.
  task automatic spaced_access(input realtime h1, input logic [11:0] addr, input logic is_write,
                               input logic [31:0] data, output ahb_result_t result, input string what);
    realtime previous;
    result = '{data: '0, error: 1'b0, aborted: 1'b1, waits: 0};
    if (h1 == 0) begin
      fail($sformatf("bench: no hclk edge places the %s", what));
      return;
    end
    wait_until(h1 - 3 * HCLK_PERIOD + 5ns, what);
    previous = u_ahb.end_edge;
    access_at(h1, addr, is_write, data, result, what);
    if (h1 - previous < 5 * HCLK_PERIOD - 0.001ns)
      fail($sformatf("bench: the %s follows the access before by %0d idle hclk cycles, three needed", what,
                     int'($floor((h1 - previous) / HCLK_PERIOD + 0.001)) - 2));
    if (result.aborted || result.error)
      fail($sformatf("%s %s", what, result.aborted ? "aborted" : "answered ERROR"));
  endtask

  function automatic logic [1:0] flags_now();
    return {memory_flag, overrun_flag};
  endfunction

  task automatic flags_at(input longint e2, input logic [1:0] value, input string when);
    ahb_result_t result;
    spaced_access(data_edge_for(e2), REG_FLAGS, 1'b0, 32'h0, result, {"FLAGS read ", when});
    if (!result.aborted && !result.error && result.data !== {30'b0, value})
      fail($sformatf("FLAGS %s reads 0x%08x, expected 0x%08x", when, result.data, {30'b0, value}));
  endtask

  task automatic flags_write_at(input longint w, input logic [31:0] data, input string when);
    ahb_result_t result;
    spaced_access(start_edge_for(w), REG_FLAGS, 1'b1, data, result,
                  $sformatf("FLAGS write 0x%08x %s", data, when));
  endtask

  // Away from any D, so the bench view follows the write when it ends
  task automatic flags_write(input logic [31:0] data);
    u_ahb.write(REG_FLAGS, data);
    engine_write("FLAGS", 0, data);
  endtask

  // FAILING TESTS IN BLANKING
  // No frame streams and no solve runs while a stuck cell is planted. Each
  // test starts at least 1 us ahead, so the access before has ended.
  task automatic plant_for_test(input longint c1, input cell_t stuck);
    plant_cell(stuck);
    follow_test(c1, fail_result(stuck));
    clear_cell_after(test_d);
  endtask

  // A TAP start, FLAGS[1] as it was while the test runs and 1 after D
  task automatic flags_blank_test(input cell_t stuck);
    longint c1;
    string  what;
    what = {"the test with a stuck cell in ", stuck.path};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    plant_for_test(c1, stuck);
    start_at(c1, {"start of ", what});
    check_running(port_tested(stuck), {"after the failing port was read in ", what});
    after_edge(test_d + 20, {"end of ", what});
    check_flags({"after ", what});
    check_result(fail_result(stuck), {"after ", what});
    step_index++;
  endtask

  // A TAP start with FLAGS[0] set, which the start leaves, read on C1 + 3
  task automatic flags_start_with_overrun(input cell_t stuck);
    longint c1;
    int     errors;
    string  what;
    what = {"the test with a stuck cell in ", stuck.path, " started with FLAGS[0] set"};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (data_edge_for(c1 + 3) == 0) c1++;
    plant_for_test(c1, stuck);
    errors = error_count;
    fork
      start_at(c1, {"start of ", what});
      flags_at(c1 + 3, flags_now(), {"on C1 + 3 of ", what});
    join
    check_running(port_tested(stuck), {"after the failing port was read in ", what});
    case_done("C6", errors,
              $sformatf("FLAGS 0x%0x on C1 + 3 of a TAP start and while the test runs", flags_expected()));
    after_edge(test_d + 20, {"end of ", what});
    check_flags({"after ", what});
    step_index++;
  endtask

  // OVERRUN RUN
  // FLAGS[1] from a failing test before the first frame
  task automatic flags_overrun_first();
    cell_t stuck;
    stuck = '{path: "u_part1.u_red", port: "A", word: 40, bit_index: 9, value: 1'b1, part: 1, sram: 3};
    flags_blank_test(stuck);
  endtask

  // Two more overruns, each with FLAGS written with a different mask
  task automatic flags_overrun_masks();
    cell_t stuck;
    int    errors;
    stuck = '{path: "u_part2.u_blk2", port: "A", word: 77, bit_index: 58, value: 1'b0, part: 2, sram: 2};

    // a second overrun, then bits 31 to 2 alone and 0x3
    write_cfg(CFG_OMEGA, 1);
    write_cfg(CFG_THRESH, 0);
    step_overrun(PATTERN_BLOCKS, 0, 47, 1'b1);
    write_cfg(CFG_OMEGA, 240);
    write_cfg(CFG_THRESH, 4);
    step_frame(PATTERN_BLOCKS, 0, 48, 1'b1);
    if (!overrun_flag || !memory_flag) fail("bench expected FLAGS 0x3 after frame 48");
    errors = error_count;
    flags_write(32'hFFFF_FFFC);
    check_flags("after writing 0xFFFFFFFC");
    case_done("C12", errors, "0xFFFFFFFC answers OKAY and leaves both flags");
    errors = error_count;
    flags_write(32'h3);
    check_flags("after writing 0x3");
    check_status(32'h0001_C080, "after writing 0x3 to FLAGS");
    case_done("C11", errors, "0x3 clears both flags, and STATUS[16] keeps the fail");

    // a third overrun, a failing test started with FLAGS[0] set, then all ones
    write_cfg(CFG_OMEGA, 1);
    write_cfg(CFG_THRESH, 0);
    step_overrun(PATTERN_BLOCKS, 0, 49, 1'b1);
    write_cfg(CFG_OMEGA, 240);
    write_cfg(CFG_THRESH, 4);
    step_frame(PATTERN_BLOCKS, 0, 50, 1'b1);
    if (!overrun_flag || memory_flag) fail("bench expected FLAGS 0x1 after frame 50");
    flags_start_with_overrun(stuck);
    errors = error_count;
    flags_write(32'hFFFF_FFFF);
    check_flags("after writing 0xFFFFFFFF");
    check_status(32'h0001_C080, "after writing 0xFFFFFFFF to FLAGS");
    case_done("C12", errors, "0xFFFFFFFF answers OKAY and clears both flags");
    step_frame(PATTERN_BLOCKS, 0, 51, 1'b1);
    step_frame(PATTERN_BLOCKS, 0, 52, 1'b1);
  endtask

  // BIST_FAIL RUN
  // Four failing tests in blanking after the fault-free one, each with placed
  // accesses around C1 and D

  // A TAP start with FLAGS[1] set, read on C1 + 3. A clear during the test, a
  // read on D and a clear 24 edges or more after D.
  task automatic flags_read_on_d(input cell_t stuck);
    longint c1;
    longint d;
    longint w;
    int     errors;
    string  what;
    what = {"the test with a stuck cell in ", stuck.path};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (data_edge_for(c1 + 3) == 0 || data_edge_for(c1 + TEST_CYCLES) == 0) c1++;
    plant_for_test(c1, stuck);
    d = test_d;
    if (!memory_flag) fail("bench expected FLAGS[1] set before the start");
    errors = error_count;
    fork
      start_at(c1, {"start of ", what});
      flags_at(c1 + 3, flags_now(), {"on C1 + 3 of ", what});
    join
    case_done("C6", errors, "FLAGS[1] 1 on C1 + 3 of a TAP start");
    check_running(port_tested(stuck), {"after the failing port was read in ", what});

    // cleared during the test, set on D
    flags_write(32'h2);
    check_flags({"after a clear during ", what});
    after_edge(d - 1000, {"end of ", what});
    errors = error_count;
    flags_at(d, {1'b1, overrun_flag}, {"on D of ", what});
    case_done("C2", errors, "FLAGS[1] 1 on D of a TAP start, after a clear during the test");

    // a clear after D, with STATUS[16] and BIST_RESULT still showing the fail
    w = d + 24;
    while (start_edge_for(w) == 0) w++;
    errors = error_count;
    flags_write_at(w, 32'h2, $sformatf("with W on D + %0d", w - d));
    engine_write("FLAGS", 0, 32'h2);
    check_flags({"after a clear that follows D of ", what});
    check_status(32'h0001_FFFF, {"after a clear that follows D of ", what});
    check_result(fail_result(stuck), {"after a clear that follows D of ", what});
    case_done("C10", errors, $sformatf("FLAGS[1] 1 on D and 0 after a clear with W on D + %0d", w - d));
    step_index++;
  endtask

  // A TAP start that trst_n follows 2 ns after C1, after a clear that followed
  // a failing D. BIST_RESULT on C1 + 1 still shows that fail, STATUS[16] keeps
  // it and FLAGS[1] stays 0 while the test runs, and D sets FLAGS[1].
  task automatic flags_read_before_d(input cell_t stuck, input logic [22:0] previous);
    longint c1;
    longint d;
    int     errors;
    string  what;
    what = {"the test with a stuck cell in ", stuck.path};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (data_edge_for(c1 + 1) == 0 || data_edge_for(c1 + TEST_CYCLES - 1) == 0) c1++;
    plant_for_test(c1, stuck);
    d = test_d;
    if (memory_flag || !bist_failed) fail("bench expected FLAGS[1] clear and STATUS[16] set before the start");
    errors = error_count;
    fork
      begin
        start_at(c1, {"start of ", what});
        wait_until(edge_at(c1) + 2ns, "trst_n assertion after C1");
        trst_n = 1'b0;
        release_tap_reset();
      end
      result_at(c1 + 1, previous, {"on C1 + 1 of ", what});
    join
    check_running(port_tested(stuck), {"after the failing port was read in ", what});
    case_done("C10", errors,
              "BIST_RESULT shows the fail on C1 + 1 of the next start, STATUS[16] to D - 1, FLAGS[1] stays 0");

    after_edge(d - 1000, {"end of ", what});
    errors = error_count;
    flags_at(d - 1, {1'b0, overrun_flag}, {"on D - 1 of ", what});
    check_flags({"after ", what});
    case_done("C2", errors, "FLAGS[1] 0 on D - 1 and 1 after D of a TAP start that trst_n follows 2 ns after C1");
    step_index++;
  endtask

  // A clear with W on D. The set wins in the RTL, and in the netlist W may
  // fall one edge later, so either outcome passes if every read after agrees.
  task automatic flags_clear_on_d(input cell_t stuck);
    logic [31:0] first;
    logic [31:0] again;
    longint      c1;
    longint      d;
    int          errors;
    string       what;
    what = {"the test with a stuck cell in ", stuck.path};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1 + TEST_CYCLES) == 0) c1++;
    plant_for_test(c1, stuck);
    d = test_d;
    start_at(c1, {"start of ", what});
    check_running(port_tested(stuck), {"after the failing port was read in ", what});

    after_edge(d - 1000, {"end of ", what});
    errors = error_count;
    flags_write_at(d, 32'h2, {"with W on D of ", what});
    u_ahb.read(REG_FLAGS, first);
    repeat (20) @(posedge clk);
    u_ahb.read(REG_FLAGS, again);
    if (first[31:2] !== 30'b0 || first[0] !== overrun_flag || (first[1] !== 1'b0 && first[1] !== 1'b1))
      fail($sformatf("FLAGS after a clear with W on D reads 0x%08x", first));
    if (again !== first)
      fail($sformatf("FLAGS after a clear with W on D reads 0x%08x, then 0x%08x", first, again));
    memory_flag = first[1];
    check_status(32'h0001_FFFF, {"after a clear with W on D of ", what});
    check_result(fail_result(stuck), {"after a clear with W on D of ", what});
    case_done("C9", errors, $sformatf("a clear with W on D answers OKAY and leaves FLAGS[1] at %b, %s", first[1],
                                      first[1] ? "the set winning" : "as a W one edge late would"));
    step_index++;
  endtask

  // A BIST_START write with FLAGS[1] set leaves it. A clear 50 or more edges
  // before D, FLAGS[1] 0 on D - 1 and 1 after D, and STATUS[16] 1 throughout
  // from the failing test before.
  task automatic flags_clear_before_d(input cell_t stuck);
    logic [31:0] flags_before;
    longint      c1;
    longint      d;
    longint      w;
    int          errors;
    string       what;
    what = {"the test with a stuck cell in ", stuck.path, " started over AHB-Lite"};
    announce("bist");
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1) == 0 || data_edge_for(c1 + TEST_CYCLES - 1) == 0) c1++;
    plant_for_test(c1, stuck);
    d = test_d;
    if (!bist_failed) fail("bench expected STATUS[16] set before the start");
    flags_before = flags_expected();
    errors = error_count;
    ahb_start_at(c1, {"of ", what});
    check_flags({"after the BIST_START write of ", what});
    if (flags_before != 0)
      case_done("C6", errors, $sformatf("FLAGS 0x%0x after a BIST_START write", flags_before));
    check_running(port_tested(stuck), {"after the failing port was read in ", what});

    after_edge(d - 1000, {"end of ", what});
    w = d - 64;
    while (start_edge_for(w) == 0) w++;
    errors = error_count;
    flags_write_at(w, 32'h2, $sformatf("with W on D - %0d", d - w));
    engine_write("FLAGS", 0, 32'h2);
    check_status(32'h0001_C0FF, {"between a clear and D of ", what});
    flags_at(d - 1, {1'b0, overrun_flag}, {"on D - 1 of ", what});
    check_flags({"after ", what});
    check_status(32'h0001_FFFF, {"after ", what});
    case_done("C8", errors, $sformatf("a clear with W on D - %0d, FLAGS[1] 0 on D - 1 and 1 after D", d - w));
    case_done("C5", errors, "two failing tests with a clear between, STATUS[16] 1 throughout");
    case_done("C2", errors, "FLAGS[1] 0 on D - 1 and 1 after D of a BIST_START test");
    step_index++;
  endtask

  task automatic flags_bist_fail();
    cell_t red;
    cell_t black;
    cell_t blk2;
    cell_t blk1;
    red = '{path: "u_part2.u_red", port: "B", word: 200, bit_index: 5, value: 1'b1, part: 2, sram: 3};
    black = '{path: "u_part1.u_black", port: "A", word: 99, bit_index: 30, value: 1'b0, part: 1, sram: 4};
    blk2 = '{path: "u_part3.u_blk2", port: "A", word: 411, bit_index: 63, value: 1'b1, part: 3, sram: 2};
    blk1 = '{path: "u_part0.u_blk1", port: "A", word: 17, bit_index: 0, value: 1'b0, part: 0, sram: 1};
    flags_read_on_d(red);
    flags_read_before_d(black, fail_result(red));
    flags_clear_on_d(blk2);
    flags_clear_before_d(blk1);
  endtask

  // BIST_AHB RUN
  // A failing test started over AHB-Lite, and a BIST_START write with C1 on
  // D - 1 that waits across its D and begins a fault-free test. FLAGS[1] reads
  // 1 through that test and after its D, where STATUS[16] and BIST_RESULT clear.
  task automatic flags_restart_on_d(input cell_t stuck);
    longint c1;
    longint d;
    int     errors;
    string  what;
    what = {"the test with a stuck cell in ", stuck.path, " started over AHB-Lite"};
    announce("bist");
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1) == 0 || start_edge_for(c1 + TEST_CYCLES - 1) == 0 ||
           data_edge_for(c1 + 2 * TEST_CYCLES - 1) == 0)
      c1++;
    plant_for_test(c1, stuck);
    d = test_d;
    if (memory_flag) fail("bench expected FLAGS[1] clear before the start");
    ahb_start_at(c1, {"of ", what});
    check_running(port_tested(stuck), {"after the failing port was read in ", what});

    // The bench view takes the next test before its C1 and misses this D
    after_edge(d - 1000, {"end of ", what});
    follow_test(d - 1, 23'h000002);
    errors = error_count;
    ahb_start_at(d - 1, {"on D - 1 of ", what});
    memory_flag = 1'b1;
    bist_failed = 1'b1;
    check_flags({"after a BIST_START write on D - 1 of ", what});
    check_result(23'h000001, {"after a BIST_START write on D - 1 of ", what});
    check_status(32'h0001_FFFF, {"after a BIST_START write on D - 1 of ", what});
    case_done("C7", errors, "a BIST_START write with C1 on D - 1 of a failing test begins a test, FLAGS[1] 1");
    step_index++;

    announce("bist");
    d = test_d;
    after_edge(test_c1 + TEST_CYCLES / 2, "halfway through the test begun on D - 1");
    errors = error_count;
    check_flags("halfway through the test begun on D - 1");
    check_status(32'h0001_FFFF, "halfway through the test begun on D - 1");
    after_edge(d - 1000, "end of the test begun on D - 1");
    result_at(d, 23'h000002, "on D of the fault-free test begun on D - 1");
    check_flags("after the fault-free test begun on D - 1");
    check_status(32'h0001_FFFF, "after the fault-free test begun on D - 1");
    case_done("C7", errors, "FLAGS[1] 1 through the fault-free test begun on D - 1");
    case_done("C4", errors,
              "BIST_RESULT 0x000002 on D of a fault-free test after a failing one, STATUS[16] 0, FLAGS[1] 1");
    step_index++;
  endtask

  task automatic flags_bist_ahb();
    cell_t red;
    red = '{path: "u_part1.u_red", port: "B", word: 64, bit_index: 18, value: 1'b0, part: 1, sram: 3};
    flags_restart_on_d(red);
  endtask

  // RST_CORE RUN
  // A TAP start held through rst_n, so C1 = R3, and a FLAGS write with H1 on
  // Q2, which ends with ERROR. FLAGS[1] reads 0 from the reset to D - 1.
  task automatic flags_held_start(input cell_t stuck);
    ahb_result_t result;
    longint      c0;
    longint      r1;
    longint      d;
    int          errors;
    string       what;
    what = {"the test with a stuck cell in ", stuck.path, " held through rst_n"};
    u_tap.shift_ir(IR_BIST_CTRL);
    announce("reset");
    plant_cell(stuck);
    c0 = edge_after($realtime + 400ns);
    fork
      start_at(c0, "start held through rst_n");
      begin
        wait_until(edge_at(c0) - START_LEAD + 1ns, "rst_n assertion after the Update-DR edge");
        assert_core_reset();
      end
    join
    engine_reset();
    step_index++;

    announce("bist");
    r1 = window_release($realtime + 500ns);
    while (data_edge_for(r1 + 2 + TEST_CYCLES - 1) == 0) r1 = window_release(edge_at(r1));
    follow_test(r1 + 2, fail_result(stuck));
    d = test_d;
    clear_cell_after(d);
    errors = error_count;
    fork
      release_core_reset(r1, "rst_n release with a start held");
      begin
        access_at(last_error_edge(r1), REG_FLAGS, 1'b1, 32'h3, result, "FLAGS write with H1 on Q2");
        if (result.aborted || !result.error) fail("the FLAGS write with H1 on Q2 did not end with ERROR");
      end
    join
    check_flags("after a FLAGS write with H1 on Q2");
    check_result(23'h000001, "after a start held through rst_n");
    check_running(port_tested(stuck), {"after the failing port was read in ", what});

    after_edge(d - 1000, {"end of ", what});
    flags_at(d - 1, 2'b00, {"on D - 1 of ", what});
    check_flags({"after ", what});
    case_done("C17", errors,
              "a FLAGS write with H1 on Q2 ends with ERROR, FLAGS[1] 0 from rst_n to D - 1, 1 after D");
    case_done("C2", errors, "FLAGS[1] 0 on D - 1 and 1 after D of a TAP start held through rst_n, C1 = R3");
    step_index++;
  endtask

  // rst_n before D of a failing test, with FLAGS[1] set by the test before
  task automatic flags_stopped_test(input cell_t stuck);
    longint c1;
    int     errors;
    string  what;
    what = {"the test with a stuck cell in ", stuck.path};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    plant_cell(stuck);
    follow_test(c1, fail_result(stuck));
    if (!memory_flag) fail("bench expected FLAGS[1] set before the start");
    errors = error_count;
    start_at(c1, {"start of ", what});
    check_running(port_tested(stuck), {"after the failing port was read in ", what});
    step_index++;

    announce("reset");
    stop_test({"after rst_n stopped ", what});
    irc_sram_fault_pkg::clear();
    check_flags({"1000 cycles after rst_n stopped ", what});
    case_done("C13", errors, "rst_n before D of a failing test, then FLAGS[1], BIST_RESULT and STATUS[16:14] 0");
    case_done("C15", errors, "FLAGS[1] 1 after a failing D up to an rst_n pulse, 0 after it");
    step_index++;
  endtask

  // rst_n 0.5 ns after D of a failing test, while a FLAGS write waits. Every
  // access during the reset ends with ERROR, and FLAGS[1] reads 0 after it.
  // The write's H1 is the last hclk edge before the assertion, so the core
  // half has not taken it. A write that rst_n meets on its A1 or later ends
  // with OKAY on A1 + 3.
  task automatic flags_reset_on_d(input cell_t stuck);
    ahb_result_t waiting;
    ahb_result_t during;
    longint      c1;
    longint      d;
    longint      r1;
    int          errors;
    string       what;
    what = {"the test with a stuck cell in ", stuck.path};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (!clear_of_hclk(edge_at(c1 + TEST_CYCLES) + 0.5ns)) c1++;
    plant_cell(stuck);
    follow_test(c1, fail_result(stuck));
    d = test_d;
    start_at(c1, {"start of ", what});
    check_running(port_tested(stuck), {"after the failing port was read in ", what});
    step_index++;

    announce("reset");
    after_edge(d - 1000, {"end of ", what});
    errors = error_count;
    fork
      access_at(hclk_after(edge_at(d) + 0.5ns - HCLK_PERIOD), REG_FLAGS, 1'b1, 32'h2, waiting,
                "FLAGS write at an rst_n assertion 0.5 ns after D");
      begin
        wait_until(edge_at(d) + 0.5ns, "rst_n assertion 0.5 ns after D");
        if (ahb_hreadyout !== 1'b0) fail("the FLAGS write ended before rst_n was asserted");
        assert_core_reset();
      end
    join
    irc_sram_fault_pkg::clear();
    engine_reset();
    if (waiting.aborted || !waiting.error) fail("the FLAGS write waiting at rst_n did not end with ERROR");
    u_ahb.transfer(REG_FLAGS, 1'b0, 3'd2, 32'h0, during);
    if (during.aborted || !during.error) fail("FLAGS read while rst_n is low did not end with ERROR");
    u_ahb.transfer(REG_BIST_RESULT, 1'b0, 3'd2, 32'h0, during);
    if (during.aborted || !during.error) fail("BIST_RESULT read while rst_n is low did not end with ERROR");
    r1 = release_edge(edge_at(cycle + 40));
    release_core_reset(r1, "rst_n release after a pulse on D");
    while ($realtime < edge_at(r1) + 5 * HCLK_PERIOD) @(posedge hclk);
    check_flags("after an rst_n pulse 0.5 ns after a failing D");
    check_result(23'h000000, "after an rst_n pulse 0.5 ns after a failing D");
    check_status(32'h0001_FFFF, "after an rst_n pulse 0.5 ns after a failing D");
    u_tap.shift_ir(IR_BIST_STATUS);
    check_bist_status_now(23'h000000, "after an rst_n pulse 0.5 ns after a failing D");
    case_done("C14", errors,
              "rst_n 0.5 ns after a failing D, accesses during it end with ERROR, FLAGS[1] 0 after it");
    case_done("C16", errors, "a FLAGS write waiting at rst_n ends with ERROR, FLAGS[1] 0 after the reset");
    step_index++;
  endtask

  task automatic flags_rst_core();
    cell_t first;
    cell_t second;
    cell_t third;
    first = '{path: "u_part0.u_blk0", port: "A", word: 5, bit_index: 3, value: 1'b1, part: 0, sram: 0};
    second = '{path: "u_part0.u_black", port: "A", word: 310, bit_index: 21, value: 1'b0, part: 0, sram: 4};
    third = '{path: "u_part0.u_blk2", port: "A", word: 480, bit_index: 50, value: 1'b0, part: 0, sram: 2};
    flags_held_start(first);
    flags_stopped_test(second);
    flags_reset_on_d(third);
  endtask

  // RST_AHB RUN
  // A failing test started over both ports on one edge, read on D
  task automatic flags_both_ports(input cell_t stuck);
    longint c1;
    longint d;
    int     errors;
    string  what;
    what = {"the test with a stuck cell in ", stuck.path, " started over both ports"};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1) == 0 || data_edge_for(c1 + TEST_CYCLES) == 0) c1++;
    plant_for_test(c1, stuck);
    d = test_d;
    if (memory_flag) fail("bench expected FLAGS[1] clear before the start");
    fork
      ahb_start_at(c1, {"of ", what});
      start_at(c1, {"TAP start of ", what});
    join
    check_result(23'h000001, {"after the starts of ", what});
    check_running(port_tested(stuck), {"after the failing port was read in ", what});

    after_edge(d - 1000, {"end of ", what});
    errors = error_count;
    flags_at(d, {1'b1, overrun_flag}, {"on D of ", what});
    check_result(fail_result(stuck), {"after ", what});
    check_status(32'h0001_FFFF, {"after ", what});
    case_done("C2", errors, "FLAGS[1] 1 on D of a test started over both ports on one edge");
    step_index++;
  endtask

  // hresetn alone while a FLAGS write of 0x2 waits, 2 ns after H1, after E1,
  // before W or after W. The AHB half forgets the write. The core half may
  // have taken it before W and has taken it after W, and FLAGS, STATUS and
  // BIST_RESULT agree with the outcome.
  function automatic realtime flags_cut_time(int cut, longint w);
    case (cut)
      0: return start_edge_for(w) + 2ns;
      1: return edge_at(w - 2) + 2ns;
      2: return edge_at(w) - 2ns;
      default: return edge_at(w) + 2ns;
    endcase
  endfunction

  function automatic string flags_cut_name(int cut);
    case (cut)
      0: return "2 ns after H1";
      1: return "2 ns after E1";
      2: return "2 ns before W";
      default: return "2 ns after W";
    endcase
  endfunction

  task automatic flags_write_meets_hresetn(input int cut, input logic [22:0] result_value);
    ahb_result_t result;
    ahb_result_t first;
    longint      w;
    logic        flag_before;
    logic        taken;
    int          errors;
    string       where;
    where = {flags_cut_name(cut), " of a waiting FLAGS write"};
    flag_before = memory_flag;
    w = edge_after($realtime + 1us);
    while (start_edge_for(w) == 0 || !clear_of_clk(flags_cut_time(cut, w)) ||
           !clear_of_hclk(flags_cut_time(cut, w)))
      w++;
    errors = error_count;
    fork
      begin
        access_at(start_edge_for(w), REG_FLAGS, 1'b1, 32'h2, result, {"FLAGS write with hresetn ", where});
        if (!result.aborted) fail($sformatf("the FLAGS write with hresetn %s was not dropped", where));
      end
      begin
        wait_until(flags_cut_time(cut, w), {"hresetn assertion ", where});
        if (ahb_hreadyout !== 1'b0) fail($sformatf("the FLAGS write ended before hresetn %s", where));
        hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
        u_ahb.transfer(REG_FLAGS, 1'b0, 3'd2, 32'h0, first);
      end
    join

    // taken or not, and the same in every register
    if (first.aborted || first.error) fail($sformatf("the first FLAGS read after hresetn %s failed", where));
    taken = flag_before && first.data[1] === 1'b0;
    if (first.data !== {30'b0, taken ? 1'b0 : flag_before, overrun_flag})
      fail($sformatf("FLAGS after hresetn %s reads 0x%08x, FLAGS[1] was %b", where, first.data, flag_before));
    if (cut == 3 && flag_before && !taken) fail($sformatf("the FLAGS write with hresetn %s was lost", where));
    memory_flag = flag_before && !taken;
    repeat (20) @(posedge clk);
    check_flags({"again after hresetn ", where});
    check_status(32'h0001_FFFF, {"after hresetn ", where});
    check_result(result_value, {"after hresetn ", where});
    case_done("C18", errors, $sformatf("hresetn %s: %s", where,
                                       !flag_before ? "FLAGS[1] was already 0 and stays 0" :
                                       taken ? "taken, FLAGS[1] 0" : "not taken, FLAGS[1] 1"));
  endtask

  // A failing test over both ports, then one whose D a BIST_START write with
  // C1 on D - 2 waits across, hresetn and trst_n alone, a FLAGS read on G1 and
  // the cuts above
  task automatic flags_rst_ahb();
    cell_t   both;
    cell_t   stuck;
    longint  c1;
    longint  d;
    int      errors;
    int      waits;
    int      usual;
    realtime address;
    string   what;
    both = '{path: "u_part3.u_blk0", port: "A", word: 250, bit_index: 33, value: 1'b1, part: 3, sram: 0};
    stuck = '{path: "u_part2.u_blk1", port: "A", word: 130, bit_index: 45, value: 1'b1, part: 2, sram: 1};
    flags_both_ports(both);

    what = {"the test with a stuck cell in ", stuck.path};
    announce("bist");
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    while (start_edge_for(c1 + TEST_CYCLES - 2) == 0) c1++;
    plant_for_test(c1, stuck);
    d = test_d;
    start_at(c1, {"start of ", what});
    check_running(port_tested(stuck), {"after the failing port was read in ", what});
    flags_write(32'h2);
    check_flags({"after a clear during ", what});

    after_edge(d - 1000, {"end of ", what});
    errors = error_count;
    ahb_start_at(d - 2, {"on D - 2 of ", what});
    check_flags({"after a BIST_START write on D - 2 of ", what});
    check_result(fail_result(stuck), {"after a BIST_START write on D - 2 of ", what});
    check_status(32'h0001_FFFF, {"after a BIST_START write on D - 2 of ", what});
    repeat (200) @(posedge clk);
    check_result(fail_result(stuck), {"200 cycles after a BIST_START write on D - 2 of ", what});
    case_done("C7", errors, "a BIST_START write with C1 on D - 2 of a failing test is ignored, FLAGS[1] 1");
    step_index++;

    // resets alone
    errors = error_count;
    ahb_reset_pulse();
    check_flags("after an hresetn pulse with FLAGS[1] set");
    tap_reset_pulse();
    check_flags("after a trst_n pulse with FLAGS[1] set");
    check_result(fail_result(stuck), "after hresetn and trst_n pulses with FLAGS[1] set");
    case_done("C19", errors, "FLAGS[1] kept through hresetn alone and trst_n alone");

    // The request of a read on G1 rises one hclk edge late, so the read ends
    // as one whose address phase came a cycle later. The reference read lies
    // 41 hclk cycles on, at that clk phase within 0.04 ns. Against a read at
    // the read's own phase the difference is 0 to 2 wait states.
    errors = error_count;
    ahb_reset_idle(REG_FLAGS, flags_expected(), "FLAGS read", waits);
    address = u_ahb.address_edge;
    read_waits(address + 41 * HCLK_PERIOD, REG_FLAGS, usual);
    if (waits != usual + 1)
      fail($sformatf("FLAGS read on G1 after hresetn took %0d wait states, %0d one cycle later without the reset",
                     waits, usual));
    case_done("C20", errors,
              $sformatf("FLAGS read on G1 after hresetn reads 0x%0x with %0d wait states, %0d one cycle later",
                        flags_expected(), waits, usual));

    for (int cut = 0; cut < 4; cut++) flags_write_meets_hresetn(cut, fail_result(stuck));
  endtask
