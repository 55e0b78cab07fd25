`timescale 1ns / 1ps
module scan_tb;

`ifdef SCAN_TOP
  localparam int    CHAINS = 69;
  localparam string DESIGN = "irc_top";
`else
  localparam int    CHAINS = 16;
  localparam string DESIGN = "irc_part";
`endif
  localparam int SHIFTS = 1200;          // shift cycles, enough to measure a chain of SHIFTS - COMPARED
  localparam int COMPARED = 200;         // least pattern bits a chain must return
  localparam int LENGTH_LIMIT = 500;

  // SHIFT CLOCKS, clk and hclk in phase at 25 MHz
  logic clk = 1'b0;

  always #20.0 clk = ~clk;

  // DESIGN IN SCAN SHIFT
  // Resets stay released, the TAP is held in reset and every functional input
  // is low.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  irc_top dut (
    .clk (clk), .rst_n (1'b1), .hclk (clk), .hresetn (1'b1),
    .ahb_hsel (1'b0), .ahb_haddr (12'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0),
    .ahb_hsize (3'd2), .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hwdata (32'd0),
    .ahb_hready (1'b1), .ahb_hrdata (), .ahb_hreadyout (), .ahb_hresp (),
    .tck (1'b0), .tms (1'b1), .tdi (1'b0), .tdo (), .trst_n (1'b0),
    .frame_sync (1'b0),
    .sin0_tdata (60'd0), .sin0_tvalid (1'b0), .sin0_tuser (1'b0), .sin0_tlast (1'b0), .sin0_tready (),
    .sin1_tdata (60'd0), .sin1_tvalid (1'b0), .sin1_tuser (1'b0), .sin1_tlast (1'b0), .sin1_tready (),
    .sin2_tdata (60'd0), .sin2_tvalid (1'b0), .sin2_tuser (1'b0), .sin2_tlast (1'b0), .sin2_tready (),
    .sin3_tdata (60'd0), .sin3_tvalid (1'b0), .sin3_tuser (1'b0), .sin3_tlast (1'b0), .sin3_tready (),
    .sout0_tdata (), .sout0_tvalid (), .sout0_tuser (), .sout0_tlast (),
    .sout1_tdata (), .sout1_tvalid (), .sout1_tuser (), .sout1_tlast (),
    .sout2_tdata (), .sout2_tvalid (), .sout2_tuser (), .sout2_tlast (),
    .sout3_tdata (), .sout3_tvalid (), .sout3_tuser (), .sout3_tlast (),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`else
  irc_part dut (
    .clk (clk), .rst_n (1'b1), .part_id (2'd0),
    .sin_tdata (60'd0), .sin_tvalid (1'b0), .sin_tuser (1'b0), .sin_tlast (1'b0), .sin_tready (),
    .sout_tdata (), .sout_tvalid (), .sout_tuser (), .sout_tlast (),
    .xw_tx_data (), .xw_tx_row (), .xw_tx_valid (),
    .xw_rx_data (16'd0), .xw_rx_row (6'd0), .xw_rx_valid (1'b0),
    .xe_tx_data (), .xe_tx_row (), .xe_tx_valid (),
    .xe_rx_data (16'd0), .xe_rx_row (6'd0), .xe_rx_valid (1'b0),
    .cfg_wr (1'b0), .cfg_rd (1'b0), .cfg_addr (7'd0), .cfg_wdata (16'd0), .cfg_rdata (),
    .seq_cmd_valid (1'b0), .seq_cmd (3'd0), .seq_last (1'b0), .seq_abort (1'b0),
    .seq_acc_sel (2'd0), .seq_slv_sel (2'd0), .seq_app_sel (2'd0), .seq_app_valid (1'b0),
    .seq_ncols (4'd0), .seq_nrows (6'd0), .seq_last_lines (7'd0),
    .seq_done (), .seq_conv (), .seq_frame_done (),
    .bist_active (1'b0), .bist_part (2'd0), .bist_op (2'd0), .bist_port (1'b0), .bist_addr (9'd0),
    .bist_bg (1'b0), .bist_val (1'b0), .bist_clear (1'b0), .bist_fail (),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );
`endif

  // BROKEN CHAIN
  // +break=C holds chain C at 0 where it enters its flops: at the partition's
  // pin inside the top for C below 64, else at the design's port.
  int break_chain = -1;

  initial begin
    #1;
    if (!$value$plusargs("break=%d", break_chain)) break_chain = -1;
    if (break_chain >= CHAINS) $fatal(1, "no chain %0d", break_chain);
  end

`ifdef SCAN_TOP
`define SCAN_BREAK(PART, FIRST) \
  for (genvar k = 0; k < 16; k++) begin : g_break_``PART \
    initial begin \
      #2; \
      if (break_chain == FIRST + k) force dut.PART.scan_in[k] = 1'b0; \
    end \
  end

  `SCAN_BREAK(u_part0, 0)
  `SCAN_BREAK(u_part1, 16)
  `SCAN_BREAK(u_part2, 32)
  `SCAN_BREAK(u_part3, 48)

  localparam int PORT_BREAKS = 64;
`else
  localparam int PORT_BREAKS = 0;
`endif

  for (genvar c = PORT_BREAKS; c < CHAINS; c++) begin : g_break_port
    initial begin
      #2;
      if (break_chain == c) force scan_in[c] = 1'b0;
    end
  end

  // PATTERNS
  // A 32-bit Galois LFSR a chain, each from its own seed
  logic [31:0]  lfsr [CHAINS];
  logic         sent [CHAINS][SHIFTS];
  logic         seen [CHAINS][SHIFTS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  // Each falling edge takes scan_out, the state after the rising edges so far,
  // and sets scan_in for the next rising edge.
  initial begin
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 32'h9E3779B9 ^ (32'(c + 1) * 32'h01000193);
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        sent[c][t] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
        lfsr[c] = lfsr_next(lfsr[c]);
      end
    end
    @(negedge clk);
    measure();
    $finish;
  end

  // LENGTHS
  // A chain of L flops returns the bit sent at falling edge t at falling edge
  // t + L. Its length is the least L for which every bit from L on matches.
  int expected [CHAINS];
  int expected_flops = -1;               // scan flops in the netlists, given as chain -1
  string lengths_path = "";
  string report_path = "scan_check.txt";

  task automatic read_expected();
    int file;
    int chain;
    int length;
    for (int c = 0; c < CHAINS; c++) expected[c] = -1;
    if (!$value$plusargs("lengths=%s", lengths_path)) $fatal(1, "no +lengths= file of the stitched lengths");
    file = $fopen(lengths_path, "r");
    if (file == 0) $fatal(1, "cannot read %s", lengths_path);
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain >= 0 && chain < CHAINS) expected[chain] = length;
      if (chain == -1) expected_flops = length;
    end
    $fclose(file);
  endtask

  function automatic int chain_length(input int c);
    for (int length = 0; length <= SHIFTS - COMPARED; length++) begin
      bit match = 1'b1;
      for (int t = length; t < SHIFTS && match; t++) begin
        if (seen[c][t] !== sent[c][t - length]) match = 1'b0;
      end
      if (match) return length;
    end
    return -1;
  endfunction

  task automatic measure();
    int file;
    int failed = 0;
    int flops = 0;
    void'($value$plusargs("report=%s", report_path));
    read_expected();
    file = $fopen(report_path, "w");
    if (file == 0) $fatal(1, "cannot write %s", report_path);
    for (int c = 0; c < CHAINS; c++) begin
      int    length;
      string verdict;
      string note;
      length = chain_length(c);
      note = "";
      if (length < 0) note = "no delay returns the pattern";
      else if (expected[c] < 0) note = "no length in the stitching report";
      else if (length != expected[c]) note = $sformatf("stitching report gives %0d", expected[c]);
      else if (length > LENGTH_LIMIT) note = $sformatf("over %0d flops", LENGTH_LIMIT);
      verdict = note == "" ? "PASS" : "FAIL";
      if (note != "") failed++;
      if (length > 0) flops += length;
      $fdisplay(file, "%s chain %0d length %0d %s", DESIGN, c, length, note == "" ? verdict : {verdict, ", ", note});
    end
    // Every scan flop lies on a chain, and no other flop does.
    if (flops != expected_flops) begin
      $fdisplay(file, "%s chains hold %0d flops, the netlists %0d scan flops", DESIGN, flops, expected_flops);
      failed++;
    end
    $fdisplay(file, "%s %s: %0d chains, %0d failed, %0d flops of %0d scan flops, %0d shift cycles at 40 ns",
              failed == 0 ? "PASS" : "FAIL", DESIGN, CHAINS, failed, flops, expected_flops, SHIFTS);
    $fclose(file);
    if (failed == 0) $display("SCAN CHECK PASS");
    else $error("SCAN CHECK FAIL: %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
