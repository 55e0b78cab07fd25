module irc_survivor_tb;
  import irc_tb_pkg::*;

  localparam realtime SKEW = 2ns;
  localparam realtime CLK_PERIOD = 8.695ns;
  localparam realtime HCLK_PERIOD = 10ns;
  localparam int WIDTH = 256;
  localparam int HEIGHT = 96;              // last block row of 32 lines
  localparam int EXTRA_LINES = 32;         // beyond HEIGHT, inside the last block row's 64
  localparam int LINE_GAP = 8;
  localparam int GAP_BEFORE = 24;
  localparam int GAP_AFTER = 96;
  localparam int SYNC_WIDTH = 4;
  localparam int POLL_LIMIT = 4000;
  localparam int FRAMES = 5;
  localparam logic [31:0] SEED = 32'h5EED_1234;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   hresetn = 1'b0;
  longint cycle = 0;

  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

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

  // STRIPE SOURCE
  // Every stripe streams the same lines in step. Lines from HEIGHT on are
  // full white, and the specification has the accumulator drop them.
  longint last_beat = 0;

  task automatic stream_frame(input int lines);
    int beats;
    beats = WIDTH / 8;
    for (int y = 0; y < lines; y++) begin
      for (int b = 0; b < beats + LINE_GAP; b++) begin
        @(posedge clk);
        #(SKEW);
        for (int p = 0; p < 4; p++) begin
          if (b < beats) begin
            sin_tdata[p] = y < HEIGHT ? beat_data(PATTERN_HASH, 0, SEED, p, 2 * b, y)
                                      : beat_data(PATTERN_WHITE, 0, SEED, p, 2 * b, y);
            sin_tvalid[p] = 1'b1;
            sin_tuser[p] = y == 0 && b == 0;
            sin_tlast[p] = b == beats - 1;
          end else begin
            sin_tdata[p] = '0;
            sin_tvalid[p] = 1'b0;
            sin_tuser[p] = 1'b0;
            sin_tlast[p] = 1'b0;
          end
        end
        if (b < beats) last_beat = cycle;
      end
    end
  endtask

  // OUTPUT SIGNATURES
  // One signature a stripe and frame over the beats that leave with tvalid,
  // with tuser and tlast, and the same over the input beats of the frame.
  int          frame_index = -1;
  logic [31:0] out_sig [FRAMES][4];
  logic [31:0] in_sig [FRAMES][4];
  int          out_beats [FRAMES][4];

  always @(posedge clk) begin
    if (frame_index >= 0 && frame_index < FRAMES) begin
      for (int p = 0; p < 4; p++) begin
        if (sout_tvalid[p] === 1'b1) begin
          out_sig[frame_index][p] = signature_step(out_sig[frame_index][p] ^ {30'd0, sout_tuser[p], sout_tlast[p]},
                                                   sout_tdata[p]);
          out_beats[frame_index][p]++;
        end else if (sout_tvalid[p] !== 1'b0) begin
          fail($sformatf("stripe %0d: sout_tvalid is %b", p, sout_tvalid[p]));
        end
        if (sin_tvalid[p] && sin_tready[p] === 1'b1)
          in_sig[frame_index][p] = signature_step(in_sig[frame_index][p] ^ {30'd0, sin_tuser[p], sin_tlast[p]},
                                                  sin_tdata[p]);
      end
    end
  end

  // FRAME STEPS
  task automatic sync_pulse();
    while (cycle - last_beat < GAP_BEFORE) @(posedge clk);
    #(SKEW);
    frame_sync = 1'b1;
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
    if (status[ST_SOLVING] !== 1'b0) fail($sformatf("the solve %s did not end", when));
    if (status[7] !== 1'b0) fail($sformatf("STATUS shows an overrun %s", when));
  endtask

  // The frame streamed after a sync is solved while the next one streams, and
  // its gains show in the one after that
  task automatic frame_step(input int index, input int lines);
    sync_pulse();
    frame_index = index;
    for (int p = 0; p < 4; p++) begin
      out_sig[index][p] = '0;
      in_sig[index][p] = '0;
      out_beats[index][p] = 0;
    end
    stream_frame(lines);
    repeat (16) @(posedge clk);
    wait_solve_end($sformatf("during frame %0d", index));
  endtask

  // RUN
  // Frames 0 and 1 carry the same HEIGHT lines, frame 1 with EXTRA_LINES more
  // behind them. Frames 2 and 3 show their gains on the same picture, so the
  // two must match, and frame 4 shows those of frame 2 once more.
  string test;
  logic  compare;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "lines";
    // +no_compare leaves out the comparison, to show the check failing
    compare = !$test$plusargs("no_compare");
    if (test != "lines") begin
      fail($sformatf("unknown test %s", test));
      $display("BENCH FAIL");
      $finish;
    end

    #250ns;
    @(posedge hclk);
    #(SKEW);
    hresetn = 1'b1;
    @(posedge clk);
    #3.1ns;
    rst_n = 1'b1;
    repeat (24) @(posedge clk);
    if (sin_tready !== 4'hF) fail($sformatf("tready %b after the reset", sin_tready));

    u_ahb.write(REG_FRAME_SIZE, (32'(HEIGHT) << 16) | 32'(WIDTH));
    u_ahb.write(REG_CFG + 12'(4 * CFG_RSCALE), 32'd30000);
    u_ahb.write(REG_LIMITS, 32'h0000_0440);

    frame_step(0, HEIGHT);
    frame_step(1, HEIGHT + EXTRA_LINES);
    frame_step(2, HEIGHT);
    frame_step(3, HEIGHT);
    frame_step(4, HEIGHT);
    frame_index = -1;
    repeat (16) @(posedge clk);

    for (int p = 0; p < 4; p++) begin
      for (int f = 2; f < FRAMES; f++)
        if (out_beats[f][p] != HEIGHT * WIDTH / 8)
          fail($sformatf("stripe %0d frame %0d: %0d beats out, expected %0d", p, f, out_beats[f][p],
                         HEIGHT * WIDTH / 8));
      if (out_sig[2][p] === in_sig[2][p])
        fail($sformatf("stripe %0d frame 2 left at unity gain, so the run shows nothing", p));
      $display("stripe %0d: out 0x%08x 0x%08x 0x%08x, in 0x%08x", p, out_sig[2][p], out_sig[3][p],
               out_sig[4][p], in_sig[2][p]);
      if (compare) begin
        if (out_sig[3][p] !== out_sig[2][p])
          fail($sformatf("stripe %0d: the gains of the frame with %0d lines beyond the height differ",
                         p, EXTRA_LINES));
        if (out_sig[4][p] !== out_sig[2][p])
          fail($sformatf("stripe %0d: the gains of two equal frames differ", p));
      end
    end

    $display("run %s: %0d clk cycles, %0d AHB transfers%s", test, cycle, u_ahb.transfers,
             compare ? "" : ", nothing compared");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Ends a run that hangs
  initial begin
    #5ms;
    fail("time limit of the run");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
