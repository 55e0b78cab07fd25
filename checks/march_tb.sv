`timescale 1ns / 1ps
module march_tb;

  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1001C001;
  localparam logic [22:0] STATUS_DONE = 23'h000002;   // done, no fail flag
  localparam longint      CYCLE_LIMIT = 120000;      // clk cycles from the start to done
  localparam longint      CYCLE_LEAST = 4 * 20480;   // four partitions of March C-, two backgrounds, two ports

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  // clk runs at 115 MHz unless +period_ns gives the grade's period
  realtime clk_half = 4.3475ns;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_half = period * 0.5ns;
    end
  end

  always #(clk_half) clk = ~clk;
  always #5.0 hclk = ~hclk;
  always #25.0 tck = ~tck;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [68:0] scan_out;
  logic [59:0] sout_data [4];
  logic [3:0]  sout_valid;
  logic [3:0]  sout_user;
  logic [3:0]  sout_last;
  logic [3:0]  tready;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  irc_top dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (3'd2), .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .tck (tck), .tms (tms), .tdi (tdi), .tdo (tdo), .trst_n (trst_n),
    .frame_sync (1'b0),
    .sin0_tdata (60'd0), .sin0_tvalid (1'b0), .sin0_tuser (1'b0), .sin0_tlast (1'b0), .sin0_tready (tready[0]),
    .sin1_tdata (60'd0), .sin1_tvalid (1'b0), .sin1_tuser (1'b0), .sin1_tlast (1'b0), .sin1_tready (tready[1]),
    .sin2_tdata (60'd0), .sin2_tvalid (1'b0), .sin2_tuser (1'b0), .sin2_tlast (1'b0), .sin2_tready (tready[2]),
    .sin3_tdata (60'd0), .sin3_tvalid (1'b0), .sin3_tuser (1'b0), .sin3_tlast (1'b0), .sin3_tready (tready[3]),
    .sout0_tdata (sout_data[0]), .sout0_tvalid (sout_valid[0]), .sout0_tuser (sout_user[0]), .sout0_tlast (sout_last[0]),
    .sout1_tdata (sout_data[1]), .sout1_tvalid (sout_valid[1]), .sout1_tuser (sout_user[1]), .sout1_tlast (sout_last[1]),
    .sout2_tdata (sout_data[2]), .sout2_tvalid (sout_valid[2]), .sout2_tuser (sout_user[2]), .sout2_tlast (sout_last[2]),
    .sout3_tdata (sout_data[3]), .sout3_tvalid (sout_valid[3]), .sout3_tuser (sout_user[3]), .sout3_tlast (sout_last[3]),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (69'd0), .scan_out (scan_out)
  );

  // PLANTED FAULT
  // +fault=N holds read data bit +fault_bit=B (default 0) of SRAM N at +fault_value=V
  // (default 0), N numbered as the flags of BIST_STATUS, 5 p + k.
  int   fault_sram = -1;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  initial begin
    if (!$value$plusargs("fault=%d", fault_sram)) fault_sram = -1;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("fault_value=%b", fault_value)) fault_value = 1'b0;
    if (fault_sram >= 20 || fault_bit < 0 || fault_bit >= 32) $fatal(1, "no SRAM %0d or no read data bit %0d", fault_sram, fault_bit);
  end

// The netlist keeps each macro under its flattened RTL path as an escaped name.
`define MARCH_FAULT(INDEX, MACRO) \
  for (genvar b = 0; b < 32; b++) begin : g_fault_``INDEX \
    initial begin \
      #1; \
      if (fault_sram == INDEX && fault_bit == b) begin \
        force MACRO.A_DOUT[b] = fault_value; \
        $display("fault: %s A_DOUT[%0d] stuck at %b", `"MACRO`", b, fault_value); \
      end \
    end \
  end

`ifdef MARCH_RTL
  initial begin
    #1;
    if (fault_sram >= 0) $fatal(1, "faults are planted in the netlist only");
  end
`else
  `MARCH_FAULT(0, dut.u_part0.\u_blk0.u_macro )
  `MARCH_FAULT(1, dut.u_part0.\u_blk1.u_macro )
  `MARCH_FAULT(2, dut.u_part0.\u_blk2.u_macro )
  `MARCH_FAULT(3, dut.u_part0.\u_red.u_macro )
  `MARCH_FAULT(4, dut.u_part0.\u_black.u_macro )
  `MARCH_FAULT(5, dut.u_part1.\u_blk0.u_macro )
  `MARCH_FAULT(6, dut.u_part1.\u_blk1.u_macro )
  `MARCH_FAULT(7, dut.u_part1.\u_blk2.u_macro )
  `MARCH_FAULT(8, dut.u_part1.\u_red.u_macro )
  `MARCH_FAULT(9, dut.u_part1.\u_black.u_macro )
  `MARCH_FAULT(10, dut.u_part2.\u_blk0.u_macro )
  `MARCH_FAULT(11, dut.u_part2.\u_blk1.u_macro )
  `MARCH_FAULT(12, dut.u_part2.\u_blk2.u_macro )
  `MARCH_FAULT(13, dut.u_part2.\u_red.u_macro )
  `MARCH_FAULT(14, dut.u_part2.\u_black.u_macro )
  `MARCH_FAULT(15, dut.u_part3.\u_blk0.u_macro )
  `MARCH_FAULT(16, dut.u_part3.\u_blk1.u_macro )
  `MARCH_FAULT(17, dut.u_part3.\u_blk2.u_macro )
  `MARCH_FAULT(18, dut.u_part3.\u_red.u_macro )
  `MARCH_FAULT(19, dut.u_part3.\u_black.u_macro )
`endif

  // STUCK CELL
  // +stuck=N makes bit +stuck_bit=B of word +stuck_word=W of SRAM N read as
  // +stuck_value=V through port +stuck_port=A or B. Writes to the cell are lost
  // as seen through that port, and every other bit and word reads what was
  // written. The other port of a two-port SRAM reads the cell intact, so that
  // each port's compare is proven on its own.
  int     stuck_sram = -1;
  string  stuck_port = "A";
  int     stuck_word = 0;
  int     stuck_bit = 0;
  logic   stuck_value = 1'b0;
  longint stuck_reads = 0;               // reads of the word through the port
  longint stuck_flips = 0;               // those where the stored bit differs

  initial begin
    if (!$value$plusargs("stuck=%d", stuck_sram)) stuck_sram = -1;
    void'($value$plusargs("stuck_port=%s", stuck_port));
    void'($value$plusargs("stuck_word=%d", stuck_word));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%b", stuck_value));
    if (stuck_sram >= 20) $fatal(1, "no SRAM %0d", stuck_sram);
    if (stuck_sram >= 0) begin
      if (stuck_port != "A" && (stuck_port != "B" || stuck_sram % 5 < 3))
        $fatal(1, "SRAM %0d has no port %s", stuck_sram, stuck_port);
      if (stuck_word < 0 || stuck_word >= 512) $fatal(1, "no word %0d", stuck_word);
      if (stuck_bit < 0 || stuck_bit >= (stuck_sram % 5 < 3 ? 64 : 32)) $fatal(1, "no bit %0d", stuck_bit);
    end

    // Both would force A_DOUT of one macro
    #1;
    if (stuck_sram >= 0 && stuck_sram == fault_sram && stuck_port == "A")
      $fatal(1, "port A of SRAM %0d holds a planted fault and a stuck cell", stuck_sram);
  end

// The stuck bit replaces the model's read data from the falling edge after a
// read of the word to the falling edge after the next read, which covers the
// capture on the rising edge between. The pins are sampled on the falling
// edge, half a cycle clear of the flops that drive them.
`define MARCH_STUCK(INDEX, PORT, WIDTH, MACRO, READ_DATA) \
  if (1) begin : g_stuck_``INDEX``_``PORT \
    logic [WIDTH-1:0] mask = '0; \
    logic             armed = 1'b0; \
    logic [8:0]       address = '0; \
    initial begin \
      #1; \
      if (stuck_sram == INDEX && stuck_port == `"PORT`") begin \
        force MACRO.PORT``_DOUT = (READ_DATA & ~mask) | ({WIDTH{stuck_value}} & mask); \
        $display("stuck cell: %s port %s word %0d bit %0d at %b", `"MACRO`", `"PORT`", stuck_word, stuck_bit, \
                 stuck_value); \
        forever begin \
          @(negedge clk); \
          if (armed) begin \
            mask = '0; \
            if (address === stuck_word[8:0]) begin \
              mask[stuck_bit] = 1'b1; \
              stuck_reads++; \
              if (READ_DATA[stuck_bit] !== stuck_value) stuck_flips++; \
            end \
          end \
          armed = MACRO.PORT``_MEN === 1'b1 && MACRO.PORT``_REN === 1'b1; \
          address = MACRO.PORT``_ADDR; \
        end \
      end \
    end \
  end

`define MARCH_STUCK_1P(INDEX, MACRO) \
  `MARCH_STUCK(INDEX, A, 64, MACRO, MACRO.i_SRAM_1P_behavioral_bm_bist.dr_r)

`define MARCH_STUCK_2P(INDEX, MACRO) \
  `MARCH_STUCK(INDEX, A, 32, MACRO, MACRO.i_SRAM_2P_behavioral_bm_bist.dr_a_r) \
  `MARCH_STUCK(INDEX, B, 32, MACRO, MACRO.i_SRAM_2P_behavioral_bm_bist.dr_b_r)

`ifdef MARCH_RTL
  initial begin
    #1;
    if (stuck_sram >= 0) $fatal(1, "stuck cells are planted in the netlist only");
  end
`else
  `MARCH_STUCK_1P(0, dut.u_part0.\u_blk0.u_macro )
  `MARCH_STUCK_1P(1, dut.u_part0.\u_blk1.u_macro )
  `MARCH_STUCK_1P(2, dut.u_part0.\u_blk2.u_macro )
  `MARCH_STUCK_2P(3, dut.u_part0.\u_red.u_macro )
  `MARCH_STUCK_2P(4, dut.u_part0.\u_black.u_macro )
  `MARCH_STUCK_1P(5, dut.u_part1.\u_blk0.u_macro )
  `MARCH_STUCK_1P(6, dut.u_part1.\u_blk1.u_macro )
  `MARCH_STUCK_1P(7, dut.u_part1.\u_blk2.u_macro )
  `MARCH_STUCK_2P(8, dut.u_part1.\u_red.u_macro )
  `MARCH_STUCK_2P(9, dut.u_part1.\u_black.u_macro )
  `MARCH_STUCK_1P(10, dut.u_part2.\u_blk0.u_macro )
  `MARCH_STUCK_1P(11, dut.u_part2.\u_blk1.u_macro )
  `MARCH_STUCK_1P(12, dut.u_part2.\u_blk2.u_macro )
  `MARCH_STUCK_2P(13, dut.u_part2.\u_red.u_macro )
  `MARCH_STUCK_2P(14, dut.u_part2.\u_black.u_macro )
  `MARCH_STUCK_1P(15, dut.u_part3.\u_blk0.u_macro )
  `MARCH_STUCK_1P(16, dut.u_part3.\u_blk1.u_macro )
  `MARCH_STUCK_1P(17, dut.u_part3.\u_blk2.u_macro )
  `MARCH_STUCK_2P(18, dut.u_part3.\u_red.u_macro )
  `MARCH_STUCK_2P(19, dut.u_part3.\u_black.u_macro )
`endif

  // EXPECTED STATUS
  // +expect_flag=N: the run passes only with done and the fail flag of SRAM N
  // alone. Without it no flag may be set.
  int          expect_flag = -1;
  logic [22:0] status_expected = STATUS_DONE;

  initial begin
    if (!$value$plusargs("expect_flag=%d", expect_flag)) expect_flag = -1;
    if (expect_flag >= 20) $fatal(1, "no fail flag %0d", expect_flag);
    if (expect_flag >= 0) status_expected = STATUS_DONE | 23'h000004 | (23'h000008 << expect_flag);
  end

  // TAP MASTER
  // TMS and TDI change 2 ns after the falling edge, TDO is taken on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #2;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through the IR or DR column back to Run-Test/Idle
  task automatic tap_scan(input logic ir_column, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (ir_column) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // AHB-LITE MASTER
  // One single transfer at a time, inputs changed 1 ns after the hclk edge.
  // +start=ahb starts the test with a write of 1 to BIST_START and reads the
  // result from BIST_RESULT, a register that releases from 1.2 have.
  localparam logic [11:0] ADDR_BIST_START = 12'h020;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h024;
  string start_port = "tap";

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output logic error);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data_in;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    data_out = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // REPORT
  string report_path = "march_check.txt";
  string label = "netlist";
  string faults[$];

  task automatic fault(input string text);
    $display("march check: %s", text);
    faults.push_back(text);
  endtask

  task automatic finish(input longint cycles, input logic [22:0] status);
    int file;
    file = $fopen(report_path, "w");
    if (file == 0) $fatal(1, "cannot write %s", report_path);
    $fdisplay(file, "%s %s: march test of 20 SRAMs, started %s", faults.size() == 0 ? "PASS" : "FAIL", label,
              start_port == "ahb" ? "and read over AHB-Lite, BIST_STATUS read through the TAP" : "and read through the TAP");
    $fdisplay(file, "clk cycles from start to done  %0d", cycles);
    $fdisplay(file, "BIST_STATUS                    0x%06x (busy %b, done %b, any fail %b)",
              status, status[0], status[1], status[2]);
    for (int sram = 0; sram < 20; sram++) begin
      if (status[3 + sram] !== 1'b0) begin
        $fdisplay(file, "fail flag                      SRAM %0d of u_part%0d (%s)", sram % 5, sram / 5,
                  sram % 5 == 0 ? "u_blk0" : sram % 5 == 1 ? "u_blk1" : sram % 5 == 2 ? "u_blk2" :
                  sram % 5 == 3 ? "u_red" : "u_black");
      end
    end
    $fdisplay(file, "expected BIST_STATUS           0x%06x", status_expected);
    if (fault_sram >= 0) $fdisplay(file, "planted fault                  SRAM flag %0d, A_DOUT[%0d] stuck at %b",
                                   fault_sram, fault_bit, fault_value);
    if (stuck_sram >= 0) $fdisplay(file, "stuck cell                     SRAM flag %0d port %s, word %0d bit %0d at %b",
                                   stuck_sram, stuck_port, stuck_word, stuck_bit, stuck_value);
    if (stuck_sram >= 0) $fdisplay(file, "reads of the stuck word        %0d, %0d of them against the stored bit",
                                   stuck_reads, stuck_flips);
    foreach (faults[i]) $fdisplay(file, "fault                          %s", faults[i]);
    $fclose(file);
    if (faults.size() == 0) $display("MARCH CHECK PASS");
    else $error("MARCH CHECK FAIL: %0d faults", faults.size());
    $finish;
  endtask

  // SEQUENCE
  logic [31:0] captured;
  logic [31:0] status;
  logic [31:0] result;
  logic        error;
  longint      started;

  initial begin
    void'($value$plusargs("report=%s", report_path));
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("start=%s", start_port));
    if (start_port != "tap" && start_port != "ahb") $fatal(1, "no start port %s", start_port);

    // Resets with the clocks running, each released apart from the others
    repeat (10) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    @(posedge hclk) hresetn = 1'b1;
    @(negedge tck) trst_n = 1'b1;
    repeat (8) @(posedge tck);
    tap_reset();

    // IDCODE, selected by Test-Logic-Reset
    tap_scan(1'b0, 32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) fault($sformatf("IDCODE reads 0x%08x", captured));

    if (start_port == "ahb") begin
      ahb_transfer(1'b1, ADDR_BIST_START, 32'h1, captured, error);
      started = cycle;
      if (error !== 1'b0) fault("BIST_START write answered ERROR");
      result = '0;
      while (result[1] !== 1'b1 && cycle - started < CYCLE_LIMIT) begin
        ahb_transfer(1'b0, ADDR_BIST_RESULT, 32'h0, result, error);
        if (error !== 1'b0 || $isunknown(result)) begin
          fault($sformatf("BIST_RESULT read answered %s with 0x%08x", error ? "ERROR" : "OKAY", result));
          finish(cycle - started, result[22:0]);
        end
        repeat (100) @(posedge hclk);
      end
      if (result[31:23] !== 9'd0) fault($sformatf("BIST_RESULT bits 31 to 23 read 0x%03x", result[31:23]));
      if (result[22:0] !== status_expected) fault($sformatf("BIST_RESULT 0x%06x, expected 0x%06x", result[22:0],
                                                            status_expected));
    end else begin
      tap_scan(1'b1, 4, {28'd0, IR_BIST_CTRL}, captured);
      if (captured[3:0] !== IR_CAPTURE) fault($sformatf("instruction register captures %b", captured[3:0]));
      tap_scan(1'b0, 1, 32'h1, captured);
      started = cycle;
    end

    tap_scan(1'b1, 4, {28'd0, IR_BIST_STATUS}, captured);
    status = '0;
    while (status[1] !== 1'b1 && cycle - started < CYCLE_LIMIT) begin
      tap_scan(1'b0, 23, 32'h0, status);
      if ($isunknown(status[22:0])) begin
        fault($sformatf("BIST_STATUS holds unknown bits, %b", status[22:0]));
        finish(cycle - started, status[22:0]);
      end
    end
    if (status[1] !== 1'b1) fault($sformatf("no done within %0d clk cycles", CYCLE_LIMIT));
    if (cycle - started < CYCLE_LEAST) fault($sformatf("done after %0d clk cycles, fewer than the %0d operations",
                                                       cycle - started, CYCLE_LEAST));
    if (status[22:0] !== status_expected) fault($sformatf("BIST_STATUS 0x%06x, expected 0x%06x", status[22:0],
                                                          status_expected));

    // The status holds while done is set
    tap_scan(1'b0, 23, 32'h0, captured);
    if (captured[22:0] !== status[22:0]) fault($sformatf("BIST_STATUS changes to 0x%06x after done", captured[22:0]));
    finish(cycle - started, status[22:0]);
  end

endmodule
