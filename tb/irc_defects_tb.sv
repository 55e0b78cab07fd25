module irc_defects_tb;
  import irc_tb_pkg::*;

  localparam realtime SKEW = 2ns;
  localparam realtime CLK_PERIOD = 8.695ns;
  localparam realtime HCLK_PERIOD = 10ns;
  localparam int LINE_GAP = 8;
  localparam int TALL_LINE_GAP = 2;
  localparam int FETCH_GAP = 20;            // more than the applier's fetch of 4 ncols + 10 cycles
  localparam int SHORT_START_GAP = 30;
  localparam int GAP_BEFORE = 24;
  localparam int GAP_AFTER = 96;
  localparam int SYNC_WIDTH = 4;
  localparam int DRAIN = 12;
  localparam int POLL_LIMIT = 4000;

  // CLOCKS AND RESETS
  logic    clk = 1'b0;
  logic    hclk = 1'b0;
  logic    rst_n = 1'b0;
  logic    hresetn = 1'b0;
  longint  cycle = 0;
  realtime hclk_time = 0;                  // time of the last rising hclk edge

  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hclk_time <= $realtime;

  // DESIGN
  logic             ahb_hsel;
  logic [11:0]      ahb_haddr;
  logic [1:0]       ahb_htrans;
  logic             ahb_hwrite;
  logic [2:0]       ahb_hsize;
  logic [2:0]       ahb_hburst;
  logic [3:0]       ahb_hprot;
  logic [31:0]      ahb_hwdata;
  logic             ahb_hready;
  logic [31:0]      ahb_hrdata;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic             tdo;
  logic             frame_sync = 1'b0;
  logic [3:0][59:0] sin_tdata = '0;
  logic [3:0]       sin_tvalid = '0;
  logic [3:0]       sin_tuser = '0;
  logic [3:0]       sin_tlast = '0;
  logic [3:0]       sin_tready;
  logic [3:0][59:0] sout_tdata;
  logic [3:0]       sout_tvalid;
  logic [3:0]       sout_tuser;
  logic [3:0]       sout_tlast;
  logic [68:0]      scan_out;

  assign ahb_hready = ahb_hreadyout;

  // The TAP stays in Test-Logic-Reset
  irc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (1'b0),
    .frame_sync    (frame_sync),
    .sin0_tdata    (sin_tdata[0]),
    .sin0_tvalid   (sin_tvalid[0]),
    .sin0_tuser    (sin_tuser[0]),
    .sin0_tlast    (sin_tlast[0]),
    .sin0_tready   (sin_tready[0]),
    .sin1_tdata    (sin_tdata[1]),
    .sin1_tvalid   (sin_tvalid[1]),
    .sin1_tuser    (sin_tuser[1]),
    .sin1_tlast    (sin_tlast[1]),
    .sin1_tready   (sin_tready[1]),
    .sin2_tdata    (sin_tdata[2]),
    .sin2_tvalid   (sin_tvalid[2]),
    .sin2_tuser    (sin_tuser[2]),
    .sin2_tlast    (sin_tlast[2]),
    .sin2_tready   (sin_tready[2]),
    .sin3_tdata    (sin_tdata[3]),
    .sin3_tvalid   (sin_tvalid[3]),
    .sin3_tuser    (sin_tuser[3]),
    .sin3_tlast    (sin_tlast[3]),
    .sin3_tready   (sin_tready[3]),
    .sout0_tdata   (sout_tdata[0]),
    .sout0_tvalid  (sout_tvalid[0]),
    .sout0_tuser   (sout_tuser[0]),
    .sout0_tlast   (sout_tlast[0]),
    .sout1_tdata   (sout_tdata[1]),
    .sout1_tvalid  (sout_tvalid[1]),
    .sout1_tuser   (sout_tuser[1]),
    .sout1_tlast   (sout_tlast[1]),
    .sout2_tdata   (sout_tdata[2]),
    .sout2_tvalid  (sout_tvalid[2]),
    .sout2_tuser   (sout_tuser[2]),
    .sout2_tlast   (sout_tlast[2]),
    .sout3_tdata   (sout_tdata[3]),
    .sout3_tvalid  (sout_tvalid[3]),
    .sout3_tuser   (sout_tuser[3]),
    .sout3_tlast   (sout_tlast[3]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (69'd0),
    .scan_out      (scan_out)
  );

  // BUS MASTER AND MONITORS
  logic check_enable = 1'b0;

  irc_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  for (genvar p = 0; p < 4; p++) begin : g_stripe
    irc_tb_monitor #(
      .STRIPE (p)
    ) u_monitor (
      .clk         (clk),
      .enable      (check_enable),
      .sin_tdata   (sin_tdata[p]),
      .sin_tvalid  (sin_tvalid[p]),
      .sin_tuser   (sin_tuser[p]),
      .sin_tlast   (sin_tlast[p]),
      .sin_tready  (sin_tready[p]),
      .sout_tdata  (sout_tdata[p]),
      .sout_tvalid (sout_tvalid[p]),
      .sout_tuser  (sout_tuser[p]),
      .sout_tlast  (sout_tlast[p])
    );
  end

  // HELD ACCESS
  // The core half takes host_addr, host_write and host_data with its
  // synchronized request, so they must hold from the edge on which u_req_sync
  // takes the request until the core half answers, through hresetn too. Each
  // clk edge compares them with the edge before while the request state of
  // that cycle shows an access waiting.
  logic [7:0]  held_addr;
  logic        held_write;
  logic [31:0] held_data;
  logic        hold_check = 1'b0;
  int          hold_errors = 0;

  always @(posedge clk) begin
    logic waiting;
    waiting = (dut.u_ahb_regs.u_req_sync.stage1 === 1'b1 || dut.u_ahb_regs.core_req === 1'b1) &&
              dut.u_ahb_regs.core_ack === 1'b0;
    if (hold_check && waiting &&
        {dut.u_ahb_regs.host_addr, dut.u_ahb_regs.host_write, dut.u_ahb_regs.host_data} !==
        {held_addr, held_write, held_data}) begin
      hold_errors++;
      fail($sformatf("host_addr, host_write, host_data changed from 0x%02x %b 0x%08x to 0x%02x %b 0x%08x %s",
                     held_addr, held_write, held_data, dut.u_ahb_regs.host_addr, dut.u_ahb_regs.host_write,
                     dut.u_ahb_regs.host_data, "while the core half's request was high and not yet taken"));
    end
    held_addr = dut.u_ahb_regs.host_addr;
    held_write = dut.u_ahb_regs.host_write;
    held_data = dut.u_ahb_regs.host_data;
  end

  // PORTS AROUND THE AHB RESET
  function automatic void check_ahb_reset_ports(string when);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
      fail($sformatf("AHB outputs %s: hreadyout %b, hresp %b, hrdata 0x%08x", when, ahb_hreadyout, ahb_hresp,
                     ahb_hrdata));
  endfunction

  always @(negedge hresetn) begin
    #0.1ns;
    if (check_enable) check_ahb_reset_ports("at the hresetn assertion");
  end

  // The bench releases hresetn 1 ns after an hclk edge
  always @(posedge hresetn) begin
    #4ns;
    if (check_enable) check_ahb_reset_ports("in the first hclk cycle after the hresetn release");
  end

  // SAMPLED BEATS
  // Beats of a few lines of each frame checked against the model one by one,
  // keyed by frame, stripe, line and beat.
  logic [59:0] sample_beat [longint];
  int          samples_read = 0;
  int          samples_checked = 0;

  function automatic longint sample_key(int frame, int part, int line, int beat);
    return ((longint'(frame) * 4 + longint'(part)) * 8192 + longint'(line)) * 64 + longint'(beat);
  endfunction

  int out_line [4];
  int out_beat [4];

  always @(posedge clk) begin
    longint key;
    for (int p = 0; p < 4; p++) begin
      if (check_enable && sout_tvalid[p] === 1'b1) begin
        if (sout_tuser[p] === 1'b1) begin
          out_line[p] = 0;
          out_beat[p] = 0;
        end
        key = sample_key(frame_number, p, out_line[p], out_beat[p]);
        if (frame_check == CHECK_MODEL && sample_beat.exists(key)) begin
          samples_checked++;
          if (sout_tdata[p] !== sample_beat[key])
            fail($sformatf("stripe %0d frame %0d line %0d beat %0d: 0x%015x, model 0x%015x", p, frame_number,
                           out_line[p], out_beat[p], sout_tdata[p], sample_beat[key]));
        end
        out_beat[p]++;
        if (sout_tlast[p] === 1'b1) begin
          out_line[p]++;
          out_beat[p] = 0;
        end
      end
    end
  end

  // EXPECTED FILES
  string cases = "tests/cases/";
  int    expected_count = 0;
  int    sig_next = 0;

  task automatic load_expected(input string name);
    string path;
    int    file;
    string text;
    int    frame;
    int    part;
    int    line;
    int    beat;
    logic [59:0] data;
    path = {cases, "defects_", name, ".sig"};
    foreach (expected[i]) expected[i] = EXPECT_EMPTY;
    $readmemh(path, expected);
    while (expected_count < EXPECT_DEPTH && expected[expected_count][32] === 1'b0) expected_count++;
    if (expected_count == 0) fail($sformatf("no signatures read from %s", path));

    path = {cases, "defects_", name, ".beats"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%d %d %d %d %h", frame, part, line, beat, data) != 5) begin
        fail($sformatf("%s: unparsed line %s", path, text));
        break;
      end
      sample_beat[sample_key(frame, part, line, beat)] = data;
      samples_read++;
    end
    $fclose(file);
    if (samples_read == 0) fail($sformatf("no sample beats read from %s", path));
  endtask

  // BLOCK RECORDS
  // The records of the accumulate SRAM of every partition, read from the macro
  // models once the frame is accumulated: S1 and S2 against the model's sums,
  // the gain field 2048 and bits 63:62 zero (specification, Moment
  // accumulator).
  typedef struct {
    int          frame;
    int          part;
    int          row;
    int          col;
    logic [23:0] s1;
    logic [25:0] s2;
  } record_t;

  record_t record_expected [$];
  int      records_checked = 0;

  task automatic load_records(input string name);
    string   path;
    int      file;
    string   text;
    record_t entry;
    path = {cases, "defects_", name, ".sums"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%d %d %d %d %h %h", entry.frame, entry.part, entry.row, entry.col, entry.s1, entry.s2) != 6)
      begin
        fail($sformatf("%s: unparsed line %s", path, text));
        break;
      end
      record_expected.push_back(entry);
    end
    $fclose(file);
    if (record_expected.size() == 0) fail($sformatf("no block records read from %s", path));
  endtask

  function automatic logic [63:0] block_record(int part, int blk, int addr);
    logic [8:0] word;
    word = 9'(addr);
    case (part * 3 + blk)
      0:       return dut.u_part0.u_blk0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1:       return dut.u_part0.u_blk1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      2:       return dut.u_part0.u_blk2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      3:       return dut.u_part1.u_blk0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      4:       return dut.u_part1.u_blk1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      5:       return dut.u_part1.u_blk2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      6:       return dut.u_part2.u_blk0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      7:       return dut.u_part2.u_blk1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      8:       return dut.u_part2.u_blk2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      9:       return dut.u_part3.u_blk0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      10:      return dut.u_part3.u_blk1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return dut.u_part3.u_blk2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  function automatic logic [1:0] part_acc_sel(int part);
    case (part)
      0:       return dut.u_part0.acc_sel;
      1:       return dut.u_part1.acc_sel;
      2:       return dut.u_part2.acc_sel;
      default: return dut.u_part3.acc_sel;
    endcase
  endfunction

  // Called before the next frame_sync, while the SRAM still holds the
  // accumulate role. The solver works on another SRAM meanwhile, and the
  // accumulated flag shows that the last record write is done.
  task automatic check_records(input int frame);
    logic [31:0] status;
    logic [1:0]  acc;
    logic [63:0] word;
    record_t     later [$];
    if (record_expected.find_first_index(entry) with (entry.frame == frame).size() == 0) return;
    u_ahb.read(REG_STATUS, status);
    acc = status[9:8];
    if (acc > 2'd2 || status[3 + int'(acc)] !== 1'b1) begin
      fail($sformatf("frame %0d: STATUS 0x%08x shows no accumulated SRAM in the accumulate role", frame, status));
      return;
    end
    for (int p = 0; p < 4; p++)
      if (part_acc_sel(p) !== acc)
        fail($sformatf("frame %0d: partition %0d accumulates in u_blk%0d, STATUS[9:8] shows %0d", frame, p,
                       part_acc_sel(p), acc));
    foreach (record_expected[i]) begin
      record_t entry;
      entry = record_expected[i];
      if (entry.frame != frame) begin
        later.push_back(entry);
        continue;
      end
      word = block_record(entry.part, int'(acc), 15 * entry.row + entry.col);
      records_checked++;
      if (word !== {2'd0, 12'd2048, entry.s2, entry.s1})
        fail({$sformatf("frame %0d partition %0d block row %0d column %0d: S1 0x%06x S2 0x%07x gain 0x%03x top %b, ",
                        frame, entry.part, entry.row, entry.col, word[23:0], word[49:24], word[61:50], word[63:62]),
              $sformatf("model S1 0x%06x S2 0x%07x gain 0x800 top 00", entry.s1, entry.s2)});
    end
    record_expected = later;
  endtask

  // STRIPE SOURCE
  // Every stripe streams the same line plan in step. In every cycle without
  // tvalid the sources drive noise on tdata, tuser and tlast.
  typedef enum int {
    LINES_FULL,                            // every line as wide as the stripe
    LINES_PACKED,                          // lines 0 and 64 full, the others 1 to 3 beats, no idle cycle
    LINES_SPACED,                          // 33 to 35 beats, 1 to 3 idle cycles after each line
    LINES_MIXED,                           // lines 0 and 64 full, the others 33 to 35 or 1 to 3 beats
    LINES_SHORT_START,                     // line 0 20 beats, lines 1 to 63 full, lines 64 on 10 beats
    LINES_SINGLE                           // one beat a line, no idle cycle
  } plan_t;

  function automatic int mixed_beats(logic [31:0] seed, int y, int stripe_beats);
    logic [31:0] value;
    if (y % 64 == 0) return stripe_beats;
    value = hash32(seed, 32'h54, 32'(y), 0, 0);
    return (value[0] ? 33 : 1) + int'((value >> 1) % 3);
  endfunction

  // The same plans as model/gen_defects.py
  function automatic int line_beats(plan_t plan, logic [31:0] seed, int y, int stripe_beats);
    case (plan)
      LINES_PACKED: return y % 64 == 0 ? stripe_beats : 1 + int'(hash32(seed, 32'h51, 32'(y), 0, 0) % 3);
      LINES_SPACED: return 33 + int'(hash32(seed, 32'h52, 32'(y), 0, 0) % 3);
      LINES_MIXED:  return mixed_beats(seed, y, stripe_beats);
      LINES_SHORT_START: return y == 0 ? 20 : y < 64 ? stripe_beats : 10;
      LINES_SINGLE: return 1;
      default:      return stripe_beats;
    endcase
  endfunction

  function automatic string plan_name(plan_t plan);
    case (plan)
      LINES_PACKED: return "packed";
      LINES_SPACED: return "spaced";
      LINES_MIXED:  return "mixed";
      LINES_SHORT_START: return "short_start";
      LINES_SINGLE: return "single";
      default:      return "full";
    endcase
  endfunction

  function automatic int line_idle(plan_t plan, logic [31:0] seed, int y, int gap);
    case (plan)
      LINES_PACKED: return 0;
      LINES_SINGLE: return 0;
      LINES_SPACED: return 1 + int'(hash32(seed, 32'h53, 32'(y), 0, 0) % 3);
      default:      return gap;
    endcase
  endfunction

  logic   stream_active = 1'b0;
  longint last_beat = 0;

  function automatic void drive_idle(int p);
    logic [31:0] low;
    logic [31:0] high;
    low = hash32(32'(cycle), 32'(p), 32'h5EED_0001, 32'h0, 32'h0);
    high = hash32(32'(cycle), 32'(p), 32'h5EED_0002, 32'h0, 32'h0);
    sin_tdata[p] = {high[27:0], low};
    sin_tvalid[p] = 1'b0;
    sin_tuser[p] = high[30];
    sin_tlast[p] = high[31];
  endfunction

  always @(posedge clk) begin
    #(SKEW);
    if (!stream_active) for (int p = 0; p < 4; p++) drive_idle(p);
  end

  task automatic stream_frame(input plan_t plan, input pattern_t pattern, input logic [31:0] seed,
                              input int stripe_beats, input int lines, input int gap);
    int beats;
    int idle;
    stream_active = 1'b1;
    for (int y = 0; y < lines; y++) begin
      beats = line_beats(plan, seed, y, stripe_beats);
      idle = line_idle(plan, seed, y, gap);
      for (int b = 0; b < beats; b++) begin
        @(posedge clk);
        #(SKEW);
        for (int p = 0; p < 4; p++) begin
          sin_tdata[p] = beat_data(pattern, 0, seed, p, 2 * b, y);
          sin_tvalid[p] = 1'b1;
          sin_tuser[p] = y == 0 && b == 0;
          sin_tlast[p] = b == beats - 1;
        end
        last_beat = cycle;
      end
      for (int i = 0; i < idle; i++) begin
        @(posedge clk);
        #(SKEW);
        for (int p = 0; p < 4; p++) drive_idle(p);
      end
    end
    @(posedge clk);
    #(SKEW);
    for (int p = 0; p < 4; p++) drive_idle(p);
    stream_active = 1'b0;
  endtask

  // FRAME STEPS
  int width_pending = 3840;
  int width_active = 3840;
  int frame_count = 0;
  int step_index = 0;

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
    u_ahb.write(addr, value);
    if (addr == REG_FRAME_SIZE) width_pending = int'(value[11:0]);
  endtask

  task automatic sync_pulse();
    while (cycle - last_beat < longint'(GAP_BEFORE)) @(posedge clk);
    #(SKEW);
    frame_sync = 1'b1;
    width_active = width_pending;
    repeat (SYNC_WIDTH) @(posedge clk);
    #(SKEW);
    frame_sync = 1'b0;
    repeat (GAP_AFTER - SYNC_WIDTH) @(posedge clk);
  endtask

  task automatic wait_solve_end(input string when);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(REG_STATUS, status);
      polls++;
    end while (status[ST_SOLVING] !== 1'b0 && polls < POLL_LIMIT);
    if (status[ST_SOLVING] !== 1'b0) fail($sformatf("the solve %s did not end, STATUS 0x%08x", when, status));
    if (status[7] !== 1'b0) fail($sformatf("STATUS shows an overrun %s", when));
  endtask

  // The frame streamed after a sync is solved while the next one streams, and
  // its gains show in the one after that
  task automatic step_frame(input plan_t plan, input pattern_t pattern, input logic [31:0] seed,
                            input int lines, input int gap, input check_t check);
    $display("STEP %0d frame %0d: %0d %s lines, %s seed %0d, %s", step_index, frame_count, lines, plan_name(plan),
             pattern_name(pattern), seed, check == CHECK_MODEL ? "against the model" : "at unity gain");
    sync_pulse();
    frame_serial++;
    frame_check = check;
    frame_base = sig_next;
    frame_height = lines;
    frame_step = step_index;
    frame_number = frame_count;
    foreach (frame_lines[p]) frame_lines[p] = 0;
    if (check == CHECK_MODEL) sig_next += 4 * lines;
    stream_frame(plan, pattern, seed, width_active / 8, lines, gap);
    repeat (DRAIN) @(posedge clk);
    foreach (frame_lines[p])
      if (frame_lines[p] != lines)
        fail($sformatf("stripe %0d frame %0d: %0d of %0d lines checked", p, frame_count, frame_lines[p], lines));
    wait_solve_end($sformatf("during frame %0d", frame_count));
    check_records(frame_count);
    frame_count++;
    step_index++;
  endtask

  task automatic write_step(input logic [11:0] addr, input logic [31:0] value);
    $display("STEP %0d write 0x%03x 0x%08x", step_index, addr, value);
    write_register(addr, value);
    step_index++;
  endtask

  task automatic sync_step();
    $display("STEP %0d sync", step_index);
    sync_pulse();
    step_index++;
  endtask

  // RUNS
  // The steps are those of RUNS in model/gen_defects.py, one for one.

  // Short lines with tvalid high on every cycle, then lines of 33 to 35 beats.
  // Both frames stream at unity gain, and their gains show two frames later.
  // The last frame mixes lines of one and two segments, so that first-column
  // segments also take odd update slots, with the second column's segment one
  // to three cycles behind. Its gains never show, so its sums are checked in
  // the block records alone. Its idle gap keeps the gains of its short lines
  // exact (interface, Stripe streams).
  task automatic test_short_lines();
    load_expected("short_lines");
    load_records("short_lines");
    write_step(REG_FRAME_SIZE, 32'h0080_0200);
    write_step(REG_CFG + 12'(4 * CFG_RSCALE), 32'd30000);
    write_step(REG_LIMITS, 32'h0000_0440);
    sync_step();
    step_frame(LINES_PACKED, PATTERN_HASH, 41, 128, LINE_GAP, CHECK_UNITY);
    step_frame(LINES_FULL, PATTERN_HASH, 42, 128, LINE_GAP, CHECK_UNITY);
    // No solve of frame 42, so that the apply SRAM is not valid in frame 44
    write_step(REG_CTRL, 32'h0);
    step_frame(LINES_FULL, PATTERN_HASH, 43, 128, LINE_GAP, CHECK_MODEL);
    write_step(REG_CTRL, 32'h1);
    step_frame(LINES_SPACED, PATTERN_HASH, 44, 128, LINE_GAP, CHECK_UNITY);
    step_frame(LINES_FULL, PATTERN_HASH, 45, 128, LINE_GAP, CHECK_MODEL);
    step_frame(LINES_FULL, PATTERN_HASH, 46, 128, LINE_GAP, CHECK_MODEL);
    step_frame(LINES_MIXED, PATTERN_HASH, 47, 128, FETCH_GAP, CHECK_MODEL);
  endtask

  // After three frames of full lines, so that every block SRAM has held a
  // frame's records, frame 3's first line of block row 0 ends in column 0 and
  // no line of block row 1 reaches column 1. Its records and the gains of
  // frame 5 hold its own sums alone, and 0 for block (1, 1). Frame 8 has one
  // beat a line with no idle cycle, so that each block row lasts 64 cycles and
  // no line reaches column 1; its gains show in frame 10. Each line of frame 3
  // has 30 idle cycles after it, more than the fetch's 4 ncols + 10.
  task automatic test_unreached_blocks();
    load_expected("unreached_blocks");
    load_records("unreached_blocks");
    write_step(REG_FRAME_SIZE, 32'h0080_0200);
    write_step(REG_CFG + 12'(4 * CFG_RSCALE), 32'd30000);
    write_step(REG_LIMITS, 32'h0000_0440);
    sync_step();
    step_frame(LINES_FULL, PATTERN_HASH, 81, 128, LINE_GAP, CHECK_UNITY);
    step_frame(LINES_FULL, PATTERN_HASH, 82, 128, LINE_GAP, CHECK_UNITY);
    step_frame(LINES_FULL, PATTERN_HASH, 83, 128, LINE_GAP, CHECK_MODEL);
    step_frame(LINES_SHORT_START, PATTERN_HASH, 84, 128, SHORT_START_GAP, CHECK_MODEL);
    step_frame(LINES_FULL, PATTERN_HASH, 85, 128, LINE_GAP, CHECK_MODEL);
    step_frame(LINES_FULL, PATTERN_HASH, 86, 128, LINE_GAP, CHECK_MODEL);
    // No solve of frame 86, so that the apply SRAM is not valid in frame 88
    write_step(REG_CTRL, 32'h0);
    step_frame(LINES_FULL, PATTERN_HASH, 87, 128, LINE_GAP, CHECK_MODEL);
    write_step(REG_CTRL, 32'h1);
    step_frame(LINES_SINGLE, PATTERN_HASH, 88, 128, LINE_GAP, CHECK_UNITY);
    step_frame(LINES_FULL, PATTERN_HASH, 89, 128, LINE_GAP, CHECK_MODEL);
    step_frame(LINES_FULL, PATTERN_HASH, 90, 128, LINE_GAP, CHECK_MODEL);
  endtask

  // A frame of 4160 lines at a height of 128, with the gains of a solved frame
  task automatic test_tall_frame();
    load_expected("tall_frame");
    write_step(REG_FRAME_SIZE, 32'h0080_0100);
    write_step(REG_CFG + 12'(4 * CFG_RSCALE), 32'd30000);
    write_step(REG_LIMITS, 32'h0000_0440);
    sync_step();
    step_frame(LINES_FULL, PATTERN_BLOCKS, 61, 128, LINE_GAP, CHECK_UNITY);
    step_frame(LINES_FULL, PATTERN_BLOCKS, 62, 128, LINE_GAP, CHECK_UNITY);
    step_frame(LINES_FULL, PATTERN_HASH, 63, 4160, TALL_LINE_GAP, CHECK_MODEL);
    step_frame(LINES_FULL, PATTERN_HASH, 64, 128, LINE_GAP, CHECK_MODEL);
    step_frame(LINES_FULL, PATTERN_HASH, 65, 128, LINE_GAP, CHECK_MODEL);
  endtask

  // AHB RESET AGAINST A TAKEN REQUEST
  // E1 is the clk edge on which u_req_sync takes the request, and the core
  // half takes the access on W = E1 + 2. hresetn falls after E1 + stage, 1 ns
  // or more clear of the clk edges around it and of every rising hclk edge,
  // and rises 1 ns after the first hclk edge that comes 30 ns or more later.
  function automatic logic clear_of_hclk(realtime moment);
    realtime phase;
    phase = moment - hclk_time;
    phase = phase - HCLK_PERIOD * $floor(phase / HCLK_PERIOD);
    return phase >= 1ns && phase <= HCLK_PERIOD - 1ns;
  endfunction

  function automatic realtime assertion_point(realtime first, realtime last);
    realtime middle;
    middle = (first + last) / 2;
    for (realtime offset = 0; offset <= (last - first) / 2; offset += 0.1ns) begin
      if (clear_of_hclk(middle - offset)) return middle - offset;
      if (clear_of_hclk(middle + offset)) return middle + offset;
    end
    return 0;
  endfunction

  task automatic met_write(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] old,
                           input int stage, input string name);
    ahb_result_t result;
    logic [31:0] data;
    realtime     e1;
    realtime     moment;
    int          edges;
    logic        idle;
    logic        placed;
    placed = 1'b0;
    fork
      u_ahb.transfer(addr, 1'b1, 3'd2, value, result);
      begin
        edges = 0;
        idle = 1'b0;
        forever begin
          @(posedge clk);
          e1 = $realtime;
          #0.1ns;
          edges++;
          if ((idle && dut.u_ahb_regs.u_req_sync.stage1 === 1'b1) || edges >= 100) break;
          if (dut.u_ahb_regs.u_req_sync.stage1 === 1'b0) idle = 1'b1;
        end
        moment = assertion_point(e1 + stage * CLK_PERIOD + 1ns, e1 + (stage + 1) * CLK_PERIOD - 1ns);
        if (edges >= 100 || moment == 0) begin
          fail($sformatf("bench: the %s request never reached u_req_sync or has no clear point", name));
        end else begin
          /* verilator lint_off ZERODLY */
          #(moment - $realtime);
          /* verilator lint_on ZERODLY */
          if (dut.u_ahb_regs.core_ack !== 1'b0 || ahb_hreadyout !== 1'b0)
            fail($sformatf("bench: the %s was taken before hresetn", name));
          else
            placed = 1'b1;
          hresetn = 1'b0;
          #30ns;
          @(posedge hclk);
          #1ns;
          hresetn = 1'b1;
        end
      end
    join
    if (!result.aborted) fail($sformatf("the %s was not dropped by hresetn", name));
    repeat (4) @(posedge hclk);
    u_ahb.read(addr, data);
    $display("%s met by hresetn %0.3f ns after E1 + %0d: reads 0x%08x, before 0x%08x, written 0x%08x", name,
             (moment - e1 - stage * CLK_PERIOD) / 1ns, stage, data, old, value);
    if (placed && data !== old && data !== value)
      fail($sformatf("%s reads 0x%08x after hresetn, neither 0x%08x before nor 0x%08x written", name, data, old,
                     value));
  endtask

  task automatic test_hreset_hold();
    logic [31:0] limits;
    logic [31:0] size;
    u_ahb.write(REG_LIMITS, 32'h0000_0210);
    u_ahb.check(REG_LIMITS, 32'h0000_0210, '1, "LIMITS");
    u_ahb.write(REG_FRAME_SIZE, 32'h0080_0200);
    u_ahb.write(REG_CFG + 12'(4 * CFG_RSCALE), 32'h0000_5A3C);

    met_write(REG_LIMITS, 32'h0000_0480, 32'h0000_0210, 0, "LIMITS write");
    u_ahb.read(REG_LIMITS, limits);
    met_write(REG_LIMITS, 32'h0000_037F, limits, 1, "second LIMITS write");
    u_ahb.read(REG_FRAME_SIZE, size);
    met_write(REG_FRAME_SIZE, 32'h0040_0300, size, 0, "FRAME_SIZE write");
    met_write(REG_CFG + 12'(4 * CFG_RSCALE), 32'h0000_1234, 32'h0000_5A3C, 1, "rscale write");

    // Accesses as usual after the pulses
    u_ahb.write(REG_LIMITS, 32'h0000_0440);
    u_ahb.check(REG_LIMITS, 32'h0000_0440, '1, "LIMITS after the hresetn pulses");
    u_ahb.check(REG_ID, ID_VALUE, 32'hFFFF_FF00, "ID after the hresetn pulses");
  endtask

  // RUN
  string test;

  initial begin
    string value;
    if (!$value$plusargs("test=%s", test)) test = "short_lines";
    if ($value$plusargs("cases=%s", value)) cases = value;

    #250ns;
    @(posedge hclk);
    #(SKEW);
    hresetn = 1'b1;
    @(posedge clk);
    #3.1ns;
    rst_n = 1'b1;
    repeat (24) @(posedge clk);
    if (sin_tready !== 4'hF) fail($sformatf("tready %b after the reset", sin_tready));
    check_enable = 1'b1;
    hold_check = 1'b1;

    case (test)
      "short_lines": test_short_lines();
      "unreached_blocks": test_unreached_blocks();
      "tall_frame":  test_tall_frame();
      "hreset_hold": test_hreset_hold();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    repeat (16) @(posedge clk);

    if (test != "hreset_hold") begin
      if (lines_checked == 0) fail("no output line was checked");
      if (sig_next != expected_count)
        fail($sformatf("%sdefects_%s.sig holds %0d signatures, the run checked %0d", cases, test, expected_count,
                       sig_next));
      if (samples_checked != samples_read)
        fail($sformatf("%0d of the %0d sample beats checked", samples_checked, samples_read));
      if (record_expected.size() != 0)
        fail($sformatf("%0d block records not checked, the first of frame %0d", record_expected.size(),
                       record_expected[0].frame));
    end
    $display("run %s: %0d clk cycles, %0d lines, %0d sample beats and %0d block records checked, %0d AHB transfers%s",
             test, cycle, lines_checked, samples_checked, records_checked, u_ahb.transfers,
             hold_errors == 0 ? "" : $sformatf(", %0d changes of a held access", hold_errors));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Ends a run that hangs
  initial begin
    #4ms;
    fail("time limit of the run");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
