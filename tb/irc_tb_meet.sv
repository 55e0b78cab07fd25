  // MORE REGISTERS AGAINST RST_N
  // The placements of handshake_case in P1 to P6. FRAME_SIZE takes a
  // different size at each lead, so that every bit of 27:16 reads 1 in some
  // met read and 0 in another. FLAGS, STATUS and BIST_RESULT are read after a
  // failing test in blanking whose stuck cell sets a fail flag in
  // BIST_RESULT[22:16].
  localparam int MEET_PHASES = 6;

  function automatic cell_t meet_cell(int index);
    cell_t cells [7];
    cells[0] = '{path: "u_part2.u_red", port: "A", word: 33, bit_index: 7, value: 1'b1, part: 2, sram: 3};
    cells[1] = '{path: "u_part2.u_black", port: "A", word: 301, bit_index: 20, value: 1'b0, part: 2, sram: 4};
    cells[2] = '{path: "u_part3.u_blk0", port: "A", word: 12, bit_index: 40, value: 1'b1, part: 3, sram: 0};
    cells[3] = '{path: "u_part3.u_blk1", port: "A", word: 450, bit_index: 3, value: 1'b0, part: 3, sram: 1};
    cells[4] = '{path: "u_part3.u_blk2", port: "A", word: 199, bit_index: 61, value: 1'b1, part: 3, sram: 2};
    cells[5] = '{path: "u_part3.u_red", port: "A", word: 88, bit_index: 30, value: 1'b0, part: 3, sram: 3};
    cells[6] = '{path: "u_part3.u_black", port: "A", word: 500, bit_index: 11, value: 1'b1, part: 3, sram: 4};
    return cells[index % 7];
  endfunction

  task automatic meet_failing_test(input cell_t stuck);
    longint c1;
    u_tap.shift_ir(IR_BIST_CTRL);
    c1 = edge_after($realtime + 1us);
    plant_for_test(c1, stuck);
    start_at(c1, {"start of the test with a stuck cell in ", stuck.path});
    after_edge(test_d + 20, {"end of the test with a stuck cell in ", stuck.path});
  endtask

  // Whether the phase holds a time clear of the edges, as handshake_case places it
  function automatic logic meet_placed(int phase, realtime lead);
    realtime h1;
    realtime first;
    realtime last;
    string   label;
    h1 = handshake_h1($realtime + 100ns, lead, 0);
    if (h1 == 0) return 1'b1;
    phase_span(phase, h1, 0, first, last, label);
    return clear_point(first, last) != 0;
  endfunction

  // The word of V after the failing test
  function automatic logic [31:0] meet_word(logic [11:0] addr, cell_t stuck);
    case (addr)
      REG_FLAGS: return flags_expected();
      REG_STATUS: return status_expected();
      default: return {9'b0, fail_result(stuck)};
    endcase
  endfunction

  // A phase that holds no clear time prints its line without a test
  task automatic meet_after_test(input int phase, input realtime lead, input string name, input logic [11:0] addr,
                                 input logic is_write, input logic [31:0] data, input logic [11:0] check_addr,
                                 input logic [31:0] reset_value, input cell_t stuck);
    logic [31:0] value;
    value = data;
    if (meet_placed(phase, lead)) begin
      meet_failing_test(stuck);
      if (!is_write) value = meet_word(addr, stuck);
    end
    handshake_case(phase, lead, name, addr, is_write, value, check_addr, reset_value, 0);
  endtask

  task automatic meet_frame_size();
    real         leads [5] = '{1.3, 4.0, 5.3, 6.6, 7.5};
    logic [31:0] sizes [5];
    sizes = '{size_word(2560, 1365), size_word(1280, 682), size_word(3584, 2175), size_word(256, 64),
              size_word(768, 2048)};
    announce("reset");
    foreach (leads[k]) begin
      u_ahb.write(REG_FRAME_SIZE, sizes[k]);
      handshake_reference(leads[k] * 1ns, "FRAME_SIZE read", REG_FRAME_SIZE, 1'b0, sizes[k], 0);
      for (int phase = 1; phase <= MEET_PHASES; phase++) begin
        u_ahb.write(REG_FRAME_SIZE, sizes[k]);
        handshake_case(phase, leads[k] * 1ns, "FRAME_SIZE read", REG_FRAME_SIZE, 1'b0, sizes[k], REG_FRAME_SIZE,
                       FRAME_SIZE_RESET, 0);
      end
    end
    step_index++;
  endtask

  task automatic meet_test_reads();
    real leads [2] = '{1.3, 6.6};
    int  serial;
    serial = 0;
    announce("reset");
    foreach (leads[k]) begin
      for (int phase = 1; phase <= MEET_PHASES; phase++) begin
        meet_after_test(phase, leads[k] * 1ns, "FLAGS read", REG_FLAGS, 1'b0, 32'h0, REG_FLAGS, 32'h0,
                        meet_cell(serial));
        meet_after_test(phase, leads[k] * 1ns, "STATUS read", REG_STATUS, 1'b0, 32'h0, REG_STATUS, STATUS_RESET,
                        meet_cell(serial + 1));
        meet_after_test(phase, leads[k] * 1ns, "BIST_RESULT read", REG_BIST_RESULT, 1'b0, 32'h0, REG_BIST_RESULT,
                        32'h0, meet_cell(serial + 2));
        serial += 3;
      end
    end
    step_index++;
  endtask

  // FLAGS writes of 0x2 after a failing test, which the reset clears in every
  // phase. A BIST_START write met from V on has started a test that the reset
  // stops, so BIST_RESULT reads 0 after every phase.
  task automatic meet_writes();
    real leads [2] = '{1.3, 6.6};
    announce("reset");
    for (int phase = 1; phase <= MEET_PHASES; phase++)
      meet_after_test(phase, 6.6ns, "FLAGS write", REG_FLAGS, 1'b1, 32'h2, REG_FLAGS, 32'h0, meet_cell(phase));
    foreach (leads[k])
      for (int phase = 1; phase <= MEET_PHASES; phase++)
        handshake_case(phase, leads[k] * 1ns, "BIST_START write", REG_BIST_START, 1'b1, 32'h1, REG_BIST_RESULT, 32'h0,
                       0);
    step_index++;
  endtask

  // HRESETN WITH RST_N
  // Each case prints a line "case Mn pass" or "case Mn FAIL", n the row of the
  // interface's table for the two resets
  function automatic void meet_line(int row, int errors, string what);
    $display("case M%0d %s: %s", row, error_count == errors ? "pass" : "FAIL", what);
  endfunction

  task automatic release_ahb_at(input realtime g0, input string what);
    wait_until(g0 + 1ns, what);
    hresetn = 1'b1;
  endtask

  // From earliest, the first G0 whose read on G1 raises its request on G3 1 ns
  // clear of the clk edges, with its V 1 ns clear of the hclk edges
  function automatic realtime ahb_release_edge(realtime earliest);
    realtime g0;
    g0 = hclk_after(earliest);
    for (int k = 0; k < 200; k++) begin
      if (clear_of_clk(g0 + 3 * HCLK_PERIOD) &&
          clear_of_hclk(edge_at(edge_after_exact(g0 + 3 * HCLK_PERIOD) + 2)))
        return g0;
      g0 += HCLK_PERIOD;
    end
    return 0;
  endfunction

  // A1 + 3 of a register access whose request rises on the hclk edge request
  function automatic realtime request_end(realtime request);
    return hclk_after(edge_at(edge_after_exact(request) + 2)) + 3 * HCLK_PERIOD;
  endfunction

  // One read and its outcome, OKAY with data or ERROR, on end_edge unless it is 0
  task automatic meet_read(input realtime h1, input logic [11:0] addr, input logic okay, input logic [31:0] data,
                           input realtime end_edge, input string what);
    ahb_result_t result;
    access_at(h1, addr, 1'b0, 32'h0, result, what);
    if (result.aborted)
      fail($sformatf("%s was aborted", what));
    else if (result.error == okay)
      fail($sformatf("%s answered %s", what, result.error ? "ERROR, expected OKAY" : "OKAY, expected ERROR"));
    else if (end_edge != 0 && !same_time(u_ahb.end_edge, end_edge))
      fail($sformatf("%s ended %0.3f ns after H1, expected %0.3f ns", what, (u_ahb.end_edge - h1) / 1ns,
                     (end_edge - h1) / 1ns));
    else if (okay && result.data !== data)
      fail($sformatf("%s reads 0x%08x, expected 0x%08x", what, result.data, data));
  endtask

  // The first accesses after both releases
  task automatic meet_releases(input int release_order, input string met);
    ahb_result_t result;
    realtime     g0;
    realtime     q2;
    longint      r1;
    longint      r2;
    int          errors;
    string       what;
    errors = error_count;
    case (release_order)

      // rst_n first, Q2 long before G0
      0: begin
        r1 = release_edge($realtime + 100ns);
        release_core_reset(r1, {"rst_n release after ", met});
        g0 = ahb_release_edge(last_error_edge(r1) + 3 * HCLK_PERIOD);
        what = "rst_n released first, then hresetn, a LIMITS read on G1";
        fork
          release_ahb_at(g0, {"hresetn release after ", met});
          meet_read(g0 + 2 * HCLK_PERIOD, REG_LIMITS, 1'b1, LIMITS_RESET, request_end(g0 + 3 * HCLK_PERIOD), what);
        join
        what = {what, " with OKAY and its reset value, its request on G3"};
      end

      // rst_n first, R2 between G0 and G1, so Q2 is G2 and the read on G1 has its H1 on Q2
      1: begin
        g0 = ahb_release_edge($realtime + 100ns);
        r2 = edge_after_exact(g0 + 1ns);
        while (edge_at(r2) > g0 + HCLK_PERIOD - 1ns) begin
          g0 = ahb_release_edge(g0 + 1ns);
          r2 = edge_after_exact(g0 + 1ns);
        end
        r1 = r2 - 1;
        q2 = last_error_edge(r1);
        if (!same_time(q2, g0 + 2 * HCLK_PERIOD)) fail("bench: Q2 is not G2");
        what = $sformatf("rst_n released %0.2f ns before hresetn, R2 %0.2f ns after G0, %s",
                         (g0 + 1ns - edge_at(r1) + START_LEAD) / 1ns, (edge_at(r2) - g0) / 1ns,
                         "a LIMITS read on G1 with H1 on Q2");
        fork
          release_core_reset(r1, {"rst_n release after ", met});
          release_ahb_at(g0, {"hresetn release after ", met});
          meet_read(g0 + 2 * HCLK_PERIOD, REG_LIMITS, 1'b1, LIMITS_RESET, request_end(g0 + 3 * HCLK_PERIOD), what);
        join
        what = {what, " with OKAY and its reset value, its request on G3"};
      end

      // hresetn first, accesses while rst_n is low, then the window of rst_n alone
      2: begin
        g0 = hclk_after($realtime + 100ns);
        what = "hresetn released first, a LIMITS read on G1 with rst_n low";
        fork
          release_ahb_at(g0, {"hresetn release after ", met});
          meet_read(g0 + 2 * HCLK_PERIOD, REG_LIMITS, 1'b0, 32'h0, g0 + 5 * HCLK_PERIOD, what);
        join
        meet_read($realtime + 2 * HCLK_PERIOD, REG_LIMITS, 1'b0, 32'h0, $realtime + 4 * HCLK_PERIOD,
                  "the LIMITS read after it with rst_n low");
        check_id_no_wait("after the hresetn release with rst_n low");
        meet_line(2, errors, {what, " ends with ERROR on G5, the next read with ERROR on its H1 + 2,",
                              " ID with no wait state"});
        errors = error_count;
        r1 = window_release($realtime + 100ns);
        fork
          release_core_reset(r1, {"rst_n release after ", met});
          window_access(r1, 1'b0, 1'b0, REG_LIMITS, result, "LIMITS read with H1 on Q2 after both releases");
        join
        meet_read($realtime + 2 * HCLK_PERIOD, REG_LIMITS, 1'b1, LIMITS_RESET, 0,
                  "the LIMITS read after the one with H1 on Q2");
        what = {"hresetn released first, then rst_n, a LIMITS read with H1 on Q2 with ERROR and the next with its",
                " reset value"};
      end

      // both at once, 1 ns after G0, with R1 1 ns or more after the release
      default: begin
        g0 = ahb_release_edge($realtime + 100ns);
        r1 = edge_after_exact(g0 + 1ns);
        while (edge_at(r1) - g0 < 2ns || !clear_of_hclk(edge_at(r1 + 1))) begin
          g0 = ahb_release_edge(g0 + 1ns);
          r1 = edge_after_exact(g0 + 1ns);
        end
        q2 = last_error_edge(r1);
        what = $sformatf("both released 1 ns after G0, Q2 on G%0d, a LIMITS read on G1",
                         int'((q2 - g0) / HCLK_PERIOD));
        fork
          begin
            wait_until(g0 + 1ns, {"release of both resets after ", met});
            hresetn = 1'b1;
            rst_n = 1'b1;
            flush_serial++;
            check_enable = 1'b1;
          end
          if (q2 <= g0 + 2 * HCLK_PERIOD)
            meet_read(g0 + 2 * HCLK_PERIOD, REG_LIMITS, 1'b1, LIMITS_RESET, request_end(g0 + 3 * HCLK_PERIOD), what);
          else
            meet_read(g0 + 2 * HCLK_PERIOD, REG_LIMITS, 1'b0, 32'h0, g0 + 5 * HCLK_PERIOD, what);
        join
        meet_read($realtime + 2 * HCLK_PERIOD, REG_LIMITS, 1'b1, LIMITS_RESET, 0,
                  "the LIMITS read after the one on G1");
        what = {what, q2 <= g0 + 2 * HCLK_PERIOD ? " with OKAY" : " with ERROR on G5",
                ", the next read its reset value"};
      end
    endcase
    check_registers(32'h0001_FFFF, {"after both resets and ", met});
    check_result(23'h000000, {"after both resets and ", met});
    meet_line(3, errors, {what, ", every register at its reset value"});
  endtask

  // A LIMITS read at a lead of 4.0 ns, met in P4 or P5 by rst_n then hresetn,
  // hresetn then rst_n, or both at once
  task automatic meet_both(input int phase, input int order, input int release_order);
    ahb_result_t result;
    realtime     h1;
    realtime     first;
    realtime     last;
    realtime     moment;
    realtime     later;
    string       label;
    string       met;
    int          errors;
    u_ahb.write(REG_LIMITS, 32'h0000_0210);
    h1 = handshake_h1($realtime + 100ns, 4.0ns, 0);
    if (h1 != 0) begin
      phase_span(phase, h1, 0, first, last, label);
      moment = clear_point(first, last);
      later = clear_point(moment + 1ns, moment + 5ns);
    end
    if (h1 == 0 || moment == 0 || later == 0) begin
      fail($sformatf("bench: no placement in P%0d of a LIMITS read for both resets", phase));
      return;
    end
    case (order)
      0: met = $sformatf("a LIMITS read met by rst_n %0.2f ns after %s and hresetn %0.2f ns later",
                         (moment - first) / 1ns, label, (later - moment) / 1ns);
      1: met = $sformatf("a LIMITS read met by hresetn %0.2f ns after %s and rst_n %0.2f ns later",
                         (moment - first) / 1ns, label, (later - moment) / 1ns);
      default: met = $sformatf("a LIMITS read met by both resets at once %0.2f ns after %s", (moment - first) / 1ns,
                               label);
    endcase
    errors = error_count;
    fork
      access_at(h1, REG_LIMITS, 1'b0, 32'h0, result, met);
      begin
        wait_until(moment, {"first reset against ", met});
        if (order != 1) assert_core_reset();
        if (order != 0) hresetn = 1'b0;
        if (order != 2) begin
          wait_until(later, {"second reset against ", met});
          if (order == 0) hresetn = 1'b0;
          else assert_core_reset();
        end
      end
    join
    engine_reset();
    if (!result.aborted) fail($sformatf("%s ended with %s", met, result.error ? "ERROR" : "OKAY"));
    repeat (10) @(posedge hclk);
    meet_line(1, errors, $sformatf("%s in P%0d, no response", met, phase));
    meet_releases(release_order, met);
  endtask

  // HRESETN LOW TIME
  // hresetn falls 1 ns after E1 or after V of a waiting LIMITS read, so that
  // the core half's acknowledge of it falls as late as it can, and G0 comes
  // 30 ns or more after. The FRAME_SIZE read on G1 has its own word.
  task automatic meet_least_width(input logic after_v);
    ahb_result_t abandoned;
    realtime     h1;
    realtime     assertion;
    realtime     g0;
    logic [31:0] size;
    int          errors;
    string       what;
    size = size_word(1280, 682);
    u_ahb.write(REG_LIMITS, 32'h0000_0210);
    engine_write("LIMITS", 0, 32'h0000_0210);
    u_ahb.write(REG_FRAME_SIZE, size);
    engine_write("FRAME_SIZE", 0, size);
    h1 = handshake_h1($realtime + 100ns, 6.6ns, 0);
    assertion = edge_at(edge_after_exact(h1) + (after_v ? 2 : 0)) + 1ns;
    g0 = ahb_release_edge(assertion + 30ns);
    what = $sformatf("hresetn 1 ns after %s of a waiting LIMITS read, G0 %0.2f ns later, a FRAME_SIZE read on G1",
                     after_v ? "V" : "E1", (g0 - assertion) / 1ns);
    errors = error_count;
    fork
      access_at(h1, REG_LIMITS, 1'b0, 32'h0, abandoned, "LIMITS read that hresetn meets");
      begin
        wait_until(assertion, {"hresetn assertion for ", what});
        hresetn = 1'b0;
        release_ahb_at(g0, {"hresetn release for ", what});
      end
      meet_read(g0 + 2 * HCLK_PERIOD, REG_FRAME_SIZE, 1'b1, size, request_end(g0 + 3 * HCLK_PERIOD), what);
    join
    if (!abandoned.aborted) fail("the LIMITS read that hresetn met was not dropped");
    check_registers(32'h0001_FFFF, {"after ", what});
    meet_line(4, errors, {what, " with OKAY and its own word, its request on G3"});
  endtask

  // Outside the interface. hresetn falls 1 ns after E1 of a waiting LIMITS read
  // at a lead of 6.6 ns and rises after the next hclk edge G0. The core half
  // takes the dropped request on V as the LIMITS read, since hresetn leaves the
  // access's address as it stands, and its acknowledge is low on G1 and high on
  // G2. A FRAME_SIZE read whose address is sampled on G2, the first that the
  // master can drive, ends on that acknowledge with the word read on V, LIMITS.
  task automatic meet_short_pulse();
    ahb_result_t abandoned;
    realtime     h1;
    realtime     v;
    realtime     assertion;
    realtime     g0;
    logic [31:0] size;
    int          errors;
    string       what;
    size = size_word(1280, 682);
    u_ahb.write(REG_LIMITS, 32'h0000_0210);
    engine_write("LIMITS", 0, 32'h0000_0210);
    u_ahb.write(REG_FRAME_SIZE, size);
    engine_write("FRAME_SIZE", 0, size);
    h1 = handshake_h1($realtime + 100ns, 6.6ns, 0);
    v = edge_at(edge_after_exact(h1) + 2);
    assertion = edge_at(edge_after_exact(h1)) + 1ns;
    g0 = hclk_after(assertion);
    if (g0 + HCLK_PERIOD > v - 1ns || g0 + 2 * HCLK_PERIOD < v + 1ns || g0 + 2 * HCLK_PERIOD > v + clk_step - 1ns)
      fail("bench: the short hresetn pulse does not put G2 in the acknowledge of the dropped read");
    what = $sformatf("a %0.2f ns hresetn pulse 1 ns after E1 of a waiting LIMITS read, a FRAME_SIZE read on G2",
                     (g0 + 1ns - assertion) / 1ns);
    errors = error_count;
    fork
      access_at(h1, REG_LIMITS, 1'b0, 32'h0, abandoned, "LIMITS read that hresetn meets");
      begin
        wait_until(assertion, {"hresetn assertion for ", what});
        hresetn = 1'b0;
        release_ahb_at(g0, {"hresetn release for ", what});
      end
      meet_read(g0 + 3 * HCLK_PERIOD, REG_FRAME_SIZE, 1'b1, 32'h0000_0210, g0 + 5 * HCLK_PERIOD, what);
    join
    if (!abandoned.aborted) fail("the LIMITS read that hresetn met was not dropped");
    #1us;
    check_registers(32'h0001_FFFF, {"1 us after ", what});
    meet_line(5, errors, {what, ", outside the interface, ends with OKAY on G5 and 0x00000210, the LIMITS word of",
                          " the dropped request taken after hresetn. 1 us later every register reads its own value"});
  endtask

  task automatic meet_both_resets();
    announce("reset");
    meet_both(4, 0, 0);
    meet_both(5, 0, 1);
    meet_both(4, 1, 2);
    meet_both(5, 1, 2);
    meet_both(4, 2, 3);
    meet_both(5, 2, 3);
    meet_least_width(1'b0);
    meet_least_width(1'b1);
    meet_short_pulse();
    step_index++;
  endtask
