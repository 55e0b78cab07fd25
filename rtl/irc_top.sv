// Top of the engine: four stripe partitions, registers, sequencer, exchange and memory test.
module irc_top
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        frame_sync,

  input  logic [59:0] sin0_tdata,
  input  logic        sin0_tvalid,
  input  logic        sin0_tuser,
  input  logic        sin0_tlast,
  output logic        sin0_tready,

  input  logic [59:0] sin1_tdata,
  input  logic        sin1_tvalid,
  input  logic        sin1_tuser,
  input  logic        sin1_tlast,
  output logic        sin1_tready,

  input  logic [59:0] sin2_tdata,
  input  logic        sin2_tvalid,
  input  logic        sin2_tuser,
  input  logic        sin2_tlast,
  output logic        sin2_tready,

  input  logic [59:0] sin3_tdata,
  input  logic        sin3_tvalid,
  input  logic        sin3_tuser,
  input  logic        sin3_tlast,
  output logic        sin3_tready,

  output logic [59:0] sout0_tdata,
  output logic        sout0_tvalid,
  output logic        sout0_tuser,
  output logic        sout0_tlast,

  output logic [59:0] sout1_tdata,
  output logic        sout1_tvalid,
  output logic        sout1_tuser,
  output logic        sout1_tlast,

  output logic [59:0] sout2_tdata,
  output logic        sout2_tvalid,
  output logic        sout2_tuser,
  output logic        sout2_tlast,

  output logic [59:0] sout3_tdata,
  output logic        sout3_tvalid,
  output logic        sout3_tuser,
  output logic        sout3_tlast,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [68:0] scan_in,           // 16 chains a partition, then four core and one AHB chain
  output logic [68:0] scan_out
);

  // SCAN, stitched after placement
  assign scan_out[68:64] = '0;

  // RESET AND FRAME SYNC
  logic core_rst_n;
  logic frame_sync_q;
  logic frame_sync_d;
  logic frame_pulse;

  irc_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  irc_sync u_frame_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (frame_sync),
    .q     (frame_sync_q)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_sync_d <= 1'b0;
    end else begin
      frame_sync_d <= frame_sync_q;
    end
  end

  assign frame_pulse = frame_sync_q && !frame_sync_d;

  // STRIPE PORTS
  logic [59:0] in_data   [4];
  logic        in_valid  [4];
  logic        in_user   [4];
  logic        in_last   [4];
  logic        in_ready  [4];
  logic [59:0] out_data  [4];
  logic        out_valid [4];
  logic        out_user  [4];
  logic        out_last  [4];

  assign in_data[0] = sin0_tdata;
  assign in_valid[0] = sin0_tvalid;
  assign in_user[0] = sin0_tuser;
  assign in_last[0] = sin0_tlast;
  assign sin0_tready = in_ready[0];
  assign sout0_tdata = out_data[0];
  assign sout0_tvalid = out_valid[0];
  assign sout0_tuser = out_user[0];
  assign sout0_tlast = out_last[0];

  assign in_data[1] = sin1_tdata;
  assign in_valid[1] = sin1_tvalid;
  assign in_user[1] = sin1_tuser;
  assign in_last[1] = sin1_tlast;
  assign sin1_tready = in_ready[1];
  assign sout1_tdata = out_data[1];
  assign sout1_tvalid = out_valid[1];
  assign sout1_tuser = out_user[1];
  assign sout1_tlast = out_last[1];

  assign in_data[2] = sin2_tdata;
  assign in_valid[2] = sin2_tvalid;
  assign in_user[2] = sin2_tuser;
  assign in_last[2] = sin2_tlast;
  assign sin2_tready = in_ready[2];
  assign sout2_tdata = out_data[2];
  assign sout2_tvalid = out_valid[2];
  assign sout2_tuser = out_user[2];
  assign sout2_tlast = out_last[2];

  assign in_data[3] = sin3_tdata;
  assign in_valid[3] = sin3_tvalid;
  assign in_user[3] = sin3_tuser;
  assign in_last[3] = sin3_tlast;
  assign sin3_tready = in_ready[3];
  assign sout3_tdata = out_data[3];
  assign sout3_tvalid = out_valid[3];
  assign sout3_tuser = out_user[3];
  assign sout3_tlast = out_last[3];

  // TOP INPUT REGISTERS, placed along the north edge
  // A beat counts only with tready, which rises one cycle after the core reset.
  logic [59:0] top_data  [4];
  logic        top_valid [4];
  logic        top_user  [4];
  logic        top_last  [4];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int part = 0; part < 4; part++) begin
        top_data[part] <= '0;
        top_valid[part] <= 1'b0;
        top_user[part] <= 1'b0;
        top_last[part] <= 1'b0;
      end
    end else begin
      for (int part = 0; part < 4; part++) begin
        top_data[part] <= in_data[part];
        top_valid[part] <= in_valid[part] && in_ready[part];
        top_user[part] <= in_user[part];
        top_last[part] <= in_last[part];
      end
    end
  end

  // REGISTERS
  logic        solve_en;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [7:0]  sweep_limit;
  logic [2:0]  pass_limit;
  logic        clear_overrun;
  logic [31:0] status;
  logic [31:0] active_size;
  logic [15:0] last_sweeps;
  logic        cfg_wr;
  logic        cfg_rd;
  logic [6:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [63:0] cfg_rdata;
  logic        host_bist_start;
  logic [22:0] bist_result;
  logic        bist_fail_set;

  irc_ahb_regs u_ahb_regs (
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
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .solve_en      (solve_en),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .sweep_limit   (sweep_limit),
    .pass_limit    (pass_limit),
    .clear_overrun (clear_overrun),
    .status        (status),
    .active_size   (active_size),
    .last_sweeps   (last_sweeps),
    .bist_start    (host_bist_start),
    .bist_result   (bist_result),
    .bist_fail_set (bist_fail_set),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata)
  );

  // MEMORY TEST
  logic        tap_bist_req;
  logic        bist_req;
  logic        bist_ack;
  logic        bist_start;
  logic        bist_active;
  logic [1:0]  bist_part;
  logic [1:0]  bist_op;
  logic        bist_port;
  logic [8:0]  bist_addr;
  logic        bist_bg;
  logic        bist_val;
  logic        bist_clear;
  logic [19:0] bist_fail;
  logic        bist_busy;
  logic        bist_done;
  logic [19:0] bist_flags;
  logic        bist_fail_any;

  // The result reads as BIST_STATUS captures it, the flags only while done is set.
  assign bist_result = {bist_done ? bist_flags : 20'd0, bist_done && |bist_flags, bist_done, bist_busy};

  irc_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_req  (tap_bist_req),
    .bist_ack  (bist_ack),
    .bist_busy (bist_busy),
    .bist_done (bist_done),
    .bist_fail (bist_flags)
  );

  irc_sync u_bist_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (tap_bist_req),
    .q     (bist_req)
  );

  irc_mbist u_mbist (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n),
    .start_req   (bist_req),
    .start_ack   (bist_ack),
    .host_start  (host_bist_start),
    .start       (bist_start),
    .bist_active (bist_active),
    .bist_part   (bist_part),
    .bist_op     (bist_op),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_val    (bist_val),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail_flags  (bist_flags),
    .fail_any    (bist_fail_any),
    .fail_set    (bist_fail_set)
  );

  // SEQUENCER
  logic       seq_cmd_valid;
  logic [2:0] seq_cmd;
  logic       seq_last;
  logic       seq_abort;
  logic [1:0] acc_sel;
  logic [1:0] slv_sel;
  logic [1:0] app_sel;
  logic       app_valid;
  logic [3:0] ncols;
  logic [5:0] nrows;
  logic [6:0] last_lines;
  logic [3:0] part_done;
  logic [3:0] part_conv;
  logic [3:0] part_frame_done;
  logic [2:0] valid_flags;
  logic [2:0] accum_flags;
  logic       solving;
  logic       overrun;
  logic [11:0] active_width;
  logic [11:0] active_height;

  irc_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_pulse     (frame_pulse),
    .solve_en        (solve_en),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .sweep_limit     (sweep_limit),
    .pass_limit      (pass_limit),
    .clear_overrun   (clear_overrun),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .seq_cmd_valid   (seq_cmd_valid),
    .seq_cmd         (seq_cmd),
    .seq_last        (seq_last),
    .seq_abort       (seq_abort),
    .acc_sel         (acc_sel),
    .slv_sel         (slv_sel),
    .app_sel         (app_sel),
    .app_valid       (app_valid),
    .ncols           (ncols),
    .nrows           (nrows),
    .last_lines      (last_lines),
    .part_done       (part_done),
    .part_conv       (part_conv),
    .part_frame_done (part_frame_done),
    .valid_flags     (valid_flags),
    .accum_flags     (accum_flags),
    .solving         (solving),
    .overrun         (overrun),
    .active_width    (active_width),
    .active_height   (active_height),
    .last_sweeps     (last_sweeps)
  );

  assign status = {15'd0, bist_fail_any, bist_done, bist_busy, app_sel, slv_sel, acc_sel,
                   overrun, solving, accum_flags, valid_flags};
  assign active_size = {4'd0, active_height, 4'd0, active_width};

  // EDGE EXCHANGE
  logic [3:0]  xe_tx_valid;
  logic [23:0] xe_tx_row;
  logic [63:0] xe_tx_data;
  logic [3:0]  xw_tx_valid;
  logic [23:0] xw_tx_row;
  logic [63:0] xw_tx_data;
  logic [3:0]  xw_rx_valid;
  logic [23:0] xw_rx_row;
  logic [63:0] xw_rx_data;
  logic [3:0]  xe_rx_valid;
  logic [23:0] xe_rx_row;
  logic [63:0] xe_rx_data;

  irc_edge_xchg u_edge_xchg (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .xe_tx_valid (xe_tx_valid),
    .xe_tx_row   (xe_tx_row),
    .xe_tx_data  (xe_tx_data),
    .xw_tx_valid (xw_tx_valid),
    .xw_tx_row   (xw_tx_row),
    .xw_tx_data  (xw_tx_data),
    .xw_rx_valid (xw_rx_valid),
    .xw_rx_row   (xw_rx_row),
    .xw_rx_data  (xw_rx_data),
    .xe_rx_valid (xe_rx_valid),
    .xe_rx_row   (xe_rx_row),
    .xe_rx_data  (xe_rx_data)
  );

  // PARTITIONS
  irc_part u_part0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (2'd0),
    .sin_tdata      (top_data[0]),
    .sin_tvalid     (top_valid[0]),
    .sin_tuser      (top_user[0]),
    .sin_tlast      (top_last[0]),
    .sin_tready     (in_ready[0]),
    .sout_tdata     (out_data[0]),
    .sout_tvalid    (out_valid[0]),
    .sout_tuser     (out_user[0]),
    .sout_tlast     (out_last[0]),
    .xw_tx_data     (xw_tx_data[15:0]),
    .xw_tx_row      (xw_tx_row[5:0]),
    .xw_tx_valid    (xw_tx_valid[0]),
    .xw_rx_data     (xw_rx_data[15:0]),
    .xw_rx_row      (xw_rx_row[5:0]),
    .xw_rx_valid    (xw_rx_valid[0]),
    .xe_tx_data     (xe_tx_data[15:0]),
    .xe_tx_row      (xe_tx_row[5:0]),
    .xe_tx_valid    (xe_tx_valid[0]),
    .xe_rx_data     (xe_rx_data[15:0]),
    .xe_rx_row      (xe_rx_row[5:0]),
    .xe_rx_valid    (xe_rx_valid[0]),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[15:0]),
    .seq_cmd_valid  (seq_cmd_valid),
    .seq_cmd        (seq_cmd),
    .seq_last       (seq_last),
    .seq_abort      (seq_abort),
    .seq_acc_sel    (acc_sel),
    .seq_slv_sel    (slv_sel),
    .seq_app_sel    (app_sel),
    .seq_app_valid  (app_valid),
    .seq_ncols      (ncols),
    .seq_nrows      (nrows),
    .seq_last_lines (last_lines),
    .seq_done       (part_done[0]),
    .seq_conv       (part_conv[0]),
    .seq_frame_done (part_frame_done[0]),
    .bist_active    (bist_active),
    .bist_part      (bist_part),
    .bist_op        (bist_op),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_val       (bist_val),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[4:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0])
  );

  irc_part u_part1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (2'd1),
    .sin_tdata      (top_data[1]),
    .sin_tvalid     (top_valid[1]),
    .sin_tuser      (top_user[1]),
    .sin_tlast      (top_last[1]),
    .sin_tready     (in_ready[1]),
    .sout_tdata     (out_data[1]),
    .sout_tvalid    (out_valid[1]),
    .sout_tuser     (out_user[1]),
    .sout_tlast     (out_last[1]),
    .xw_tx_data     (xw_tx_data[31:16]),
    .xw_tx_row      (xw_tx_row[11:6]),
    .xw_tx_valid    (xw_tx_valid[1]),
    .xw_rx_data     (xw_rx_data[31:16]),
    .xw_rx_row      (xw_rx_row[11:6]),
    .xw_rx_valid    (xw_rx_valid[1]),
    .xe_tx_data     (xe_tx_data[31:16]),
    .xe_tx_row      (xe_tx_row[11:6]),
    .xe_tx_valid    (xe_tx_valid[1]),
    .xe_rx_data     (xe_rx_data[31:16]),
    .xe_rx_row      (xe_rx_row[11:6]),
    .xe_rx_valid    (xe_rx_valid[1]),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[31:16]),
    .seq_cmd_valid  (seq_cmd_valid),
    .seq_cmd        (seq_cmd),
    .seq_last       (seq_last),
    .seq_abort      (seq_abort),
    .seq_acc_sel    (acc_sel),
    .seq_slv_sel    (slv_sel),
    .seq_app_sel    (app_sel),
    .seq_app_valid  (app_valid),
    .seq_ncols      (ncols),
    .seq_nrows      (nrows),
    .seq_last_lines (last_lines),
    .seq_done       (part_done[1]),
    .seq_conv       (part_conv[1]),
    .seq_frame_done (part_frame_done[1]),
    .bist_active    (bist_active),
    .bist_part      (bist_part),
    .bist_op        (bist_op),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_val       (bist_val),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[9:5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16])
  );

  irc_part u_part2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (2'd2),
    .sin_tdata      (top_data[2]),
    .sin_tvalid     (top_valid[2]),
    .sin_tuser      (top_user[2]),
    .sin_tlast      (top_last[2]),
    .sin_tready     (in_ready[2]),
    .sout_tdata     (out_data[2]),
    .sout_tvalid    (out_valid[2]),
    .sout_tuser     (out_user[2]),
    .sout_tlast     (out_last[2]),
    .xw_tx_data     (xw_tx_data[47:32]),
    .xw_tx_row      (xw_tx_row[17:12]),
    .xw_tx_valid    (xw_tx_valid[2]),
    .xw_rx_data     (xw_rx_data[47:32]),
    .xw_rx_row      (xw_rx_row[17:12]),
    .xw_rx_valid    (xw_rx_valid[2]),
    .xe_tx_data     (xe_tx_data[47:32]),
    .xe_tx_row      (xe_tx_row[17:12]),
    .xe_tx_valid    (xe_tx_valid[2]),
    .xe_rx_data     (xe_rx_data[47:32]),
    .xe_rx_row      (xe_rx_row[17:12]),
    .xe_rx_valid    (xe_rx_valid[2]),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[47:32]),
    .seq_cmd_valid  (seq_cmd_valid),
    .seq_cmd        (seq_cmd),
    .seq_last       (seq_last),
    .seq_abort      (seq_abort),
    .seq_acc_sel    (acc_sel),
    .seq_slv_sel    (slv_sel),
    .seq_app_sel    (app_sel),
    .seq_app_valid  (app_valid),
    .seq_ncols      (ncols),
    .seq_nrows      (nrows),
    .seq_last_lines (last_lines),
    .seq_done       (part_done[2]),
    .seq_conv       (part_conv[2]),
    .seq_frame_done (part_frame_done[2]),
    .bist_active    (bist_active),
    .bist_part      (bist_part),
    .bist_op        (bist_op),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_val       (bist_val),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[14:10]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32])
  );

  irc_part u_part3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (2'd3),
    .sin_tdata      (top_data[3]),
    .sin_tvalid     (top_valid[3]),
    .sin_tuser      (top_user[3]),
    .sin_tlast      (top_last[3]),
    .sin_tready     (in_ready[3]),
    .sout_tdata     (out_data[3]),
    .sout_tvalid    (out_valid[3]),
    .sout_tuser     (out_user[3]),
    .sout_tlast     (out_last[3]),
    .xw_tx_data     (xw_tx_data[63:48]),
    .xw_tx_row      (xw_tx_row[23:18]),
    .xw_tx_valid    (xw_tx_valid[3]),
    .xw_rx_data     (xw_rx_data[63:48]),
    .xw_rx_row      (xw_rx_row[23:18]),
    .xw_rx_valid    (xw_rx_valid[3]),
    .xe_tx_data     (xe_tx_data[63:48]),
    .xe_tx_row      (xe_tx_row[23:18]),
    .xe_tx_valid    (xe_tx_valid[3]),
    .xe_rx_data     (xe_rx_data[63:48]),
    .xe_rx_row      (xe_rx_row[23:18]),
    .xe_rx_valid    (xe_rx_valid[3]),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata[63:48]),
    .seq_cmd_valid  (seq_cmd_valid),
    .seq_cmd        (seq_cmd),
    .seq_last       (seq_last),
    .seq_abort      (seq_abort),
    .seq_acc_sel    (acc_sel),
    .seq_slv_sel    (slv_sel),
    .seq_app_sel    (app_sel),
    .seq_app_valid  (app_valid),
    .seq_ncols      (ncols),
    .seq_nrows      (nrows),
    .seq_last_lines (last_lines),
    .seq_done       (part_done[3]),
    .seq_conv       (part_conv[3]),
    .seq_frame_done (part_frame_done[3]),
    .bist_active    (bist_active),
    .bist_part      (bist_part),
    .bist_op        (bist_op),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_val       (bist_val),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[19:15]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48])
  );

endmodule
