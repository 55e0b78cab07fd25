`timescale 1ns / 1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WINDOW_DEFAULT = 512;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #4.3475 clk = ~clk;
  always #5.0 hclk = ~hclk;
  always #25.0 tck = ~tck;

  // INPUTS, every one at a known level from the start, the resets as the
  // plusargs below set them
  logic        rst_n;
  logic        hresetn;
  logic        trst_n;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic [59:0] stripe_data = '0;
  logic        stripe_valid = 1'b0;
  logic        stripe_user = 1'b0;
  logic        stripe_last = 1'b0;

  // OUTPUTS
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        tdo;
  logic [3:0]  tready;
  logic [59:0] sout_data [4];
  logic [3:0]  sout_valid;
  logic [3:0]  sout_user;
  logic [3:0]  sout_last;
  logic [68:0] scan_out;

  irc_top dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (1'b0),
    .ahb_hsize (3'd2), .ahb_hburst (3'd0), .ahb_hprot (4'b0011), .ahb_hwdata (32'd0),
    .ahb_hready (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .tck (tck), .tms (tms), .tdi (tdi), .tdo (tdo), .trst_n (trst_n),
    .frame_sync (1'b0),
    .sin0_tdata (stripe_data), .sin0_tvalid (stripe_valid), .sin0_tuser (stripe_user), .sin0_tlast (stripe_last), .sin0_tready (tready[0]),
    .sin1_tdata (~stripe_data), .sin1_tvalid (stripe_valid), .sin1_tuser (stripe_user), .sin1_tlast (stripe_last), .sin1_tready (tready[1]),
    .sin2_tdata (stripe_data), .sin2_tvalid (stripe_valid), .sin2_tuser (stripe_user), .sin2_tlast (stripe_last), .sin2_tready (tready[2]),
    .sin3_tdata (~stripe_data), .sin3_tvalid (stripe_valid), .sin3_tuser (stripe_user), .sin3_tlast (stripe_last), .sin3_tready (tready[3]),
    .sout0_tdata (sout_data[0]), .sout0_tvalid (sout_valid[0]), .sout0_tuser (sout_user[0]), .sout0_tlast (sout_last[0]),
    .sout1_tdata (sout_data[1]), .sout1_tvalid (sout_valid[1]), .sout1_tuser (sout_user[1]), .sout1_tlast (sout_last[1]),
    .sout2_tdata (sout_data[2]), .sout2_tvalid (sout_valid[2]), .sout2_tuser (sout_user[2]), .sout2_tlast (sout_last[2]),
    .sout3_tdata (sout_data[3]), .sout3_tvalid (sout_valid[3]), .sout3_tuser (sout_user[3]), .sout3_tlast (sout_last[3]),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (69'd0), .scan_out (scan_out)
  );

  // OUTPUT LIST, control outputs first
  localparam int OUTPUTS = 29;

  string names [OUTPUTS] = '{
    "sin0_tready", "sin1_tready", "sin2_tready", "sin3_tready",
    "sout0_tvalid", "sout1_tvalid", "sout2_tvalid", "sout3_tvalid",
    "sout0_tuser", "sout1_tuser", "sout2_tuser", "sout3_tuser",
    "sout0_tlast", "sout1_tlast", "sout2_tlast", "sout3_tlast",
    "ahb_hreadyout", "ahb_hresp", "tdo",
    "sout0_tdata", "sout1_tdata", "sout2_tdata", "sout3_tdata",
    "ahb_hrdata", "scan_out[15:0]", "scan_out[31:16]", "scan_out[47:32]", "scan_out[63:48]",
    "scan_out[68:64]"
  };

  function automatic logic [63:0] output_value(input int index);
    case (index)
      0, 1, 2, 3:     return 64'(tready[index]);
      4, 5, 6, 7:     return 64'(sout_valid[index - 4]);
      8, 9, 10, 11:   return 64'(sout_user[index - 8]);
      12, 13, 14, 15: return 64'(sout_last[index - 12]);
      16:             return 64'(ahb_hreadyout);
      17:             return 64'(ahb_hresp);
      18:             return 64'(tdo);
      19, 20, 21, 22: return 64'(sout_data[index - 19]);
      23:             return 64'(ahb_hrdata);
      24, 25, 26, 27: return 64'(scan_out[16 * (index - 24) +: 16]);
      default:        return 64'(scan_out[68:64]);
    endcase
  endfunction

  function automatic int output_width(input int index);
    case (index)
      19, 20, 21, 22: return 60;
      23:             return 32;
      24, 25, 26, 27: return 16;
      28:             return 5;
      default:        return 1;
    endcase
  endfunction

  // WINDOW
  int  window = WINDOW_DEFAULT;
  int  cycle = -1;                       // clk cycles since the window opened
  int  first_unknown [OUTPUTS];
  int  unknown_cycles [OUTPUTS];
  logic [63:0] first_value [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1;
      unknown_cycles[i] = 0;
    end
  end

  // Outputs settle after the rising edge and are judged on the falling one.
  always @(negedge clk) begin
    if (cycle >= 0 && cycle < window) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        logic [63:0] value;
        value = output_value(i);
        if ($isunknown(value)) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            first_value[i] = value;
          end
          unknown_cycles[i]++;
        end
      end
      cycle++;
    end
  end

  // STIMULUS IN THE WINDOW
  // Stripe beats, an IDCODE scan and two AHB-Lite reads, so that the paths
  // behind the outputs move while they are watched.
  task automatic stripes();
    repeat (16) @(posedge clk);
    for (int beat = 0; beat < 48; beat++) begin
      @(negedge clk);
      stripe_data = {30'(beat * 3355), 30'(beat * 7919)} ^ 60'hFF3_FF2_001_002_AA1;
      stripe_valid = 1'b1;
      stripe_user = beat == 0;
      stripe_last = beat % 24 == 23;
    end
    @(negedge clk);
    stripe_valid = 1'b0;
    stripe_user = 1'b0;
    stripe_last = 1'b0;
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    #2;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic tap_idcode();
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 32; i++) tap_step(i == 31, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // A read with hready from the slave itself, until its data phase ends or
  // 64 hclk cycles have passed
  task automatic ahb_read(input logic [11:0] address);
    @(posedge hclk);
    #2;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    @(posedge hclk);
    for (int i = 0; i < 64 && ahb_hreadyout !== 1'b1; i++) @(posedge hclk);
    #2;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    @(posedge hclk);
    for (int i = 0; i < 64 && ahb_hreadyout !== 1'b1; i++) @(posedge hclk);
  endtask

  task automatic registers();
    repeat (8) @(posedge hclk);
    ahb_read(12'h000);
    ahb_read(12'h014);
  endtask

  // RESETS
  // Each reset is asserted with the clocks running and released apart from the
  // others, hresetn just after an hclk edge. +skip_reset=NAME leaves one
  // reset high from the start, and +skip_reset=all every one of them.
  string skip_reset = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    rst_n = skip_reset inside {"rst_n", "all"};
    hresetn = skip_reset inside {"hresetn", "all"};
    trst_n = skip_reset inside {"trst_n", "all"};
  end

  // REPORT
  string report_path = "reset_check.txt";
  string label = "design";

  task automatic report();
    int file;
    int unknown = 0;
    for (int i = 0; i < OUTPUTS; i++) if (first_unknown[i] >= 0) unknown++;
    file = $fopen(report_path, "w");
    if (file == 0) $fatal(1, "cannot write %s", report_path);
    if (unknown == 0) begin
      $fdisplay(file, "PASS %s: no output of irc_top unknown in %0d clk cycles after the resets", label, window);
    end else begin
      $fdisplay(file, "FAIL %s: %0d of %0d outputs unknown in %0d clk cycles after the resets", label, unknown,
                OUTPUTS, window);
    end
    if (skip_reset != "") $fdisplay(file, "  %s never asserted", skip_reset);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_unknown[i] >= 0) begin
        string bits;
        bits = $sformatf("%b", first_value[i]);
        $fdisplay(file, "  unknown %s from cycle %0d, in %0d cycles, first %0d'b%s", names[i], first_unknown[i],
                  unknown_cycles[i], output_width(i), bits.substr(64 - output_width(i), 63));
      end
    end
    $fclose(file);
    if (unknown == 0) $display("RESET CHECK PASS");
    else $error("RESET CHECK FAIL: %0d outputs unknown", unknown);
  endtask

  initial begin
    void'($value$plusargs("report=%s", report_path));
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("window=%d", window));

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge tck);
    #1;
    trst_n = 1'b1;

    @(posedge clk);
    cycle = 0;
    fork
      stripes();
      tap_idcode();
      registers();
    join_none
    wait (cycle >= window);
    report();
    $finish;
  end

endmodule
