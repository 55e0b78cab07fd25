// One stripe partition: five units, three block SRAMs and two drop SRAMs.
module irc_part
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // synchronized at the top
  input  logic [1:0]  part_id,

  input  logic [59:0] sin_tdata,
  input  logic        sin_tvalid,
  input  logic        sin_tuser,
  input  logic        sin_tlast,
  output logic        sin_tready,

  output logic [59:0] sout_tdata,
  output logic        sout_tvalid,
  output logic        sout_tuser,
  output logic        sout_tlast,

  output logic [15:0] xw_tx_data,
  output logic [5:0]  xw_tx_row,
  output logic        xw_tx_valid,
  input  logic [15:0] xw_rx_data,
  input  logic [5:0]  xw_rx_row,
  input  logic        xw_rx_valid,
  output logic [15:0] xe_tx_data,
  output logic [5:0]  xe_tx_row,
  output logic        xe_tx_valid,
  input  logic [15:0] xe_rx_data,
  input  logic [5:0]  xe_rx_row,
  input  logic        xe_rx_valid,

  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,

  input  logic        seq_cmd_valid,
  input  logic [2:0]  seq_cmd,
  input  logic        seq_last,
  input  logic        seq_abort,
  input  logic [1:0]  seq_acc_sel,
  input  logic [1:0]  seq_slv_sel,
  input  logic [1:0]  seq_app_sel,
  input  logic        seq_app_valid,
  input  logic [3:0]  seq_ncols,
  input  logic [5:0]  seq_nrows,
  input  logic [6:0]  seq_last_lines,
  output logic        seq_done,
  output logic        seq_conv,
  output logic        seq_frame_done,

  input  logic        bist_active,
  input  logic [1:0]  bist_part,
  input  logic [1:0]  bist_op,
  input  logic        bist_port,
  input  logic [8:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_val,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // SCAN, stitched after placement
  assign scan_out = '0;

  // INPUT REGISTERS
  logic        pix_valid;
  logic        pix_user;
  logic        pix_last;
  logic [59:0] pix_data;

  logic        cfg_wr_q;
  logic        cfg_rd_q;
  logic [6:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;

  logic        cmd_valid;
  logic [2:0]  cmd;
  logic        cmd_last;
  logic        abort;
  logic [1:0]  acc_sel;
  logic [1:0]  slv_sel;
  logic [1:0]  app_sel;
  logic        app_valid;
  logic [3:0]  ncols;
  logic [5:0]  nrows;
  logic [6:0]  last_lines;

  logic        bist_en;
  logic [1:0]  bist_op_q;
  logic        bist_port_q;
  logic [8:0]  bist_addr_q;
  logic        bist_bg_q;
  logic        bist_val_q;
  logic        bist_clear_q;

  logic        rx_w_valid;
  logic [5:0]  rx_w_row;
  logic [15:0] rx_w_data;
  logic        rx_e_valid;
  logic [5:0]  rx_e_row;
  logic [15:0] rx_e_data;
  logic [1:0]  part_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_tready <= 1'b0;
      pix_valid <= 1'b0;
      pix_user <= 1'b0;
      pix_last <= 1'b0;
      pix_data <= '0;
      cfg_wr_q <= 1'b0;
      cfg_rd_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      cmd_valid <= 1'b0;
      cmd <= CMD_FRAME;
      cmd_last <= 1'b0;
      abort <= 1'b0;
      acc_sel <= 2'd0;
      slv_sel <= 2'd1;
      app_sel <= 2'd2;
      app_valid <= 1'b0;
      ncols <= 4'd15;
      nrows <= 6'd34;
      last_lines <= 7'd48;
      bist_en <= 1'b0;
      bist_op_q <= BIST_IDLE;
      bist_port_q <= 1'b0;
      bist_addr_q <= '0;
      bist_bg_q <= 1'b0;
      bist_val_q <= 1'b0;
      bist_clear_q <= 1'b0;
      rx_w_valid <= 1'b0;
      rx_w_row <= '0;
      rx_w_data <= '0;
      rx_e_valid <= 1'b0;
      rx_e_row <= '0;
      rx_e_data <= '0;
      part_id_q <= 2'd0;
    end else begin
      sin_tready <= 1'b1;
      pix_valid <= sin_tvalid;
      pix_user <= sin_tuser;
      pix_last <= sin_tlast;
      pix_data <= sin_tdata;
      cfg_wr_q <= cfg_wr;
      cfg_rd_q <= cfg_rd;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      cmd_valid <= seq_cmd_valid;
      cmd <= seq_cmd;
      cmd_last <= seq_last;
      abort <= seq_abort;
      acc_sel <= seq_acc_sel;
      slv_sel <= seq_slv_sel;
      app_sel <= seq_app_sel;
      app_valid <= seq_app_valid;
      ncols <= seq_ncols;
      nrows <= seq_nrows;
      last_lines <= seq_last_lines;
      bist_en <= bist_active && (bist_part == part_id_q);
      bist_op_q <= bist_op;
      bist_port_q <= bist_port;
      bist_addr_q <= bist_addr;
      bist_bg_q <= bist_bg;
      bist_val_q <= bist_val;
      bist_clear_q <= bist_clear;
      rx_w_valid <= xw_rx_valid;
      rx_w_row <= xw_rx_row;
      rx_w_data <= xw_rx_data;
      rx_e_valid <= xe_rx_valid;
      rx_e_row <= xe_rx_row;
      rx_e_data <= xe_rx_data;
      part_id_q <= part_id;
    end
  end

  logic frame_start;
  assign frame_start = cmd_valid && (cmd == CMD_FRAME);

  // SOLVER PARAMETERS, written over the configuration bus and latched per solve
  logic [7:0]  omega_reg;
  logic [15:0] rscale_reg;
  logic [15:0] thresh_reg;
  logic [7:0]  omega;
  logic [15:0] rscale;
  logic [15:0] thresh;

  logic        solve_start;
  logic        config_clk;
  logic        start_clk;

  assign solve_start = cmd_valid && cmd == CMD_START;

  // The gates also open while rst_n is low, so that the flops behind them take
  // their reset on a clock edge too, as a simulation that starts in reset needs.
  irc_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (cfg_wr_q || !rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  irc_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (solve_start || !rst_n),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      omega_reg <= 8'd240;
      rscale_reg <= 16'd128;
      thresh_reg <= 16'd4;
    end else begin
      if (cfg_addr_q == CFG_OMEGA) begin
        omega_reg <= cfg_wdata_q[7:0];
      end
      if (cfg_addr_q == CFG_RSCALE) begin
        rscale_reg <= cfg_wdata_q;
      end
      if (cfg_addr_q == CFG_THRESH) begin
        thresh_reg <= cfg_wdata_q;
      end
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      omega <= 8'd240;
      rscale <= 16'd128;
      thresh <= 16'd4;
    end else begin
      omega <= omega_reg;
      rscale <= rscale_reg;
      thresh <= thresh_reg;
    end
  end

  // CONFIGURATION READ, three cycles after cfg_rd at the port
  logic [15:0] table_rdata;
  logic [6:0]  cfg_addr_d;
  logic        cfg_rd_d;
  logic        read_clk;

  irc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (cfg_rd_d || !rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr_d <= '0;
      cfg_rd_d <= 1'b0;
    end else begin
      cfg_addr_d <= cfg_addr_q;
      cfg_rd_d <= cfg_rd_q;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      case (cfg_addr_d)
        CFG_OMEGA:  cfg_rdata <= {8'd0, omega_reg};
        CFG_RSCALE: cfg_rdata <= rscale_reg;
        CFG_THRESH: cfg_rdata <= thresh_reg;
        default:    cfg_rdata <= table_rdata;
      endcase
    end
  end

  // LOAD ESTIMATOR
  logic        est_valid;
  logic        est_last;
  logic [59:0] est_x;
  logic [71:0] est_sq;

  irc_load_est u_load_est (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pix_valid (pix_valid),
    .pix_last  (pix_last),
    .pix_data  (pix_data),
    .cfg_wr    (cfg_wr_q),
    .cfg_rd    (cfg_rd_q),
    .cfg_addr  (cfg_addr_q),
    .cfg_wdata (cfg_wdata_q),
    .cfg_rdata (table_rdata),
    .est_valid (est_valid),
    .est_last  (est_last),
    .est_x     (est_x),
    .est_sq    (est_sq)
  );

  // BLOCK SRAM REQUESTS BY ROLE
  logic        acc_req;
  logic        acc_we;
  logic [8:0]  acc_addr;
  logic [63:0] acc_wdata;
  logic [63:0] acc_rdata;
  logic        slv_req;
  logic        slv_we;
  logic [8:0]  slv_addr;
  logic [63:0] slv_wdata;
  logic [63:0] slv_rdata;
  logic        app_req;
  logic [8:0]  app_addr;
  logic [63:0] app_rdata;
  logic [63:0] blk_rdata [3];
  logic [2:0]  blk_fail;
  logic        frame_done;

  irc_moment_acc u_moment_acc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .ncols       (ncols),
    .nrows       (nrows),
    .last_lines  (last_lines),
    .est_valid   (est_valid),
    .est_last    (est_last),
    .est_x       (est_x),
    .est_sq      (est_sq),
    .mem_req     (acc_req),
    .mem_we      (acc_we),
    .mem_addr    (acc_addr),
    .mem_wdata   (acc_wdata),
    .mem_rdata   (acc_rdata),
    .frame_done  (frame_done)
  );

  irc_gain_apply u_gain_apply (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .app_valid   (app_valid),
    .ncols       (ncols),
    .nrows       (nrows),
    .last_lines  (last_lines),
    .beat_valid  (sin_tvalid),
    .beat_last   (sin_tlast),
    .pix_valid   (pix_valid),
    .pix_user    (pix_user),
    .pix_last    (pix_last),
    .pix_data    (pix_data),
    .mem_req     (app_req),
    .mem_addr    (app_addr),
    .mem_rdata   (app_rdata),
    .out_valid   (sout_tvalid),
    .out_user    (sout_tuser),
    .out_last    (sout_tlast),
    .out_data    (sout_tdata)
  );

  always_comb begin
    case (acc_sel)
      2'd0:    acc_rdata = blk_rdata[0];
      2'd1:    acc_rdata = blk_rdata[1];
      default: acc_rdata = blk_rdata[2];
    endcase
    case (slv_sel)
      2'd0:    slv_rdata = blk_rdata[0];
      2'd1:    slv_rdata = blk_rdata[1];
      default: slv_rdata = blk_rdata[2];
    endcase
    case (app_sel)
      2'd0:    app_rdata = blk_rdata[0];
      2'd1:    app_rdata = blk_rdata[1];
      default: app_rdata = blk_rdata[2];
    endcase
  end

  logic [1:0] blk_role [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (acc_sel == 2'(index)) begin
        blk_role[index] = 2'd0;
      end else if (slv_sel == 2'(index)) begin
        blk_role[index] = 2'd1;
      end else begin
        blk_role[index] = 2'd2;
      end
    end
  end

  irc_sram_sp u_blk0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .role       (blk_role[0]),
    .acc_req    (acc_req),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .slv_req    (slv_req),
    .slv_we     (slv_we),
    .slv_addr   (slv_addr),
    .slv_wdata  (slv_wdata),
    .app_req    (app_req),
    .app_addr   (app_addr),
    .rdata      (blk_rdata[0]),
    .bist_en    (bist_en),
    .bist_op    (bist_op_q),
    .bist_port  (bist_port_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_val   (bist_val_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (blk_fail[0])
  );

  irc_sram_sp u_blk1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .role       (blk_role[1]),
    .acc_req    (acc_req),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .slv_req    (slv_req),
    .slv_we     (slv_we),
    .slv_addr   (slv_addr),
    .slv_wdata  (slv_wdata),
    .app_req    (app_req),
    .app_addr   (app_addr),
    .rdata      (blk_rdata[1]),
    .bist_en    (bist_en),
    .bist_op    (bist_op_q),
    .bist_port  (bist_port_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_val   (bist_val_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (blk_fail[1])
  );

  irc_sram_sp u_blk2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .role       (blk_role[2]),
    .acc_req    (acc_req),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .slv_req    (slv_req),
    .slv_we     (slv_we),
    .slv_addr   (slv_addr),
    .slv_wdata  (slv_wdata),
    .app_req    (app_req),
    .app_addr   (app_addr),
    .rdata      (blk_rdata[2]),
    .bist_en    (bist_en),
    .bist_op    (bist_op_q),
    .bist_port  (bist_port_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_val   (bist_val_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (blk_fail[2])
  );

  // DROP SRAMS, shared by the solver and the gain updater, which never run together
  logic         sol_red_a_req,   upd_red_a_req;
  logic [8:0]   sol_red_a_addr,  upd_red_a_addr;
  logic         sol_red_b_req,   upd_red_b_req;
  logic         sol_red_b_we,    upd_red_b_we;
  logic [8:0]   sol_red_b_addr,  upd_red_b_addr;
  logic [31:0]  sol_red_b_wdata, upd_red_b_wdata;
  logic [31:0]  sol_red_b_mask,  upd_red_b_mask;
  logic         sol_black_a_req,   upd_black_a_req;
  logic [8:0]   sol_black_a_addr,  upd_black_a_addr;
  logic         sol_black_b_req,   upd_black_b_req;
  logic         sol_black_b_we,    upd_black_b_we;
  logic [8:0]   sol_black_b_addr,  upd_black_b_addr;
  logic [31:0]  sol_black_b_wdata, upd_black_b_wdata;
  logic [31:0]  sol_black_b_mask,  upd_black_b_mask;
  logic [31:0]  red_a_rdata;
  logic [31:0]  red_b_rdata;
  logic [31:0]  black_a_rdata;
  logic [31:0]  black_b_rdata;
  logic         red_fail;
  logic         black_fail;

  irc_sram_tp u_red (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_req      (sol_red_a_req | upd_red_a_req),
    .a_addr     (sol_red_a_addr | upd_red_a_addr),
    .a_rdata    (red_a_rdata),
    .b_req      (sol_red_b_req | upd_red_b_req),
    .b_we       (sol_red_b_we | upd_red_b_we),
    .b_addr     (sol_red_b_addr | upd_red_b_addr),
    .b_wdata    (sol_red_b_wdata | upd_red_b_wdata),
    .b_mask     (sol_red_b_mask | upd_red_b_mask),
    .b_rdata    (red_b_rdata),
    .bist_en    (bist_en),
    .bist_op    (bist_op_q),
    .bist_port  (bist_port_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_val   (bist_val_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (red_fail)
  );

  irc_sram_tp u_black (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_req      (sol_black_a_req | upd_black_a_req),
    .a_addr     (sol_black_a_addr | upd_black_a_addr),
    .a_rdata    (black_a_rdata),
    .b_req      (sol_black_b_req | upd_black_b_req),
    .b_we       (sol_black_b_we | upd_black_b_we),
    .b_addr     (sol_black_b_addr | upd_black_b_addr),
    .b_wdata    (sol_black_b_wdata | upd_black_b_wdata),
    .b_mask     (sol_black_b_mask | upd_black_b_mask),
    .b_rdata    (black_b_rdata),
    .bist_en    (bist_en),
    .bist_op    (bist_op_q),
    .bist_port  (bist_port_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_val   (bist_val_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (black_fail)
  );

  assign bist_fail = {black_fail, red_fail, blk_fail};

  // RELAXATION SOLVER
  logic [543:0] ghost_w;
  logic [543:0] ghost_e;
  logic         sol_tx_w_valid, upd_tx_w_valid;
  logic [5:0]   sol_tx_w_row,   upd_tx_w_row;
  logic [15:0]  sol_tx_w_data,  upd_tx_w_data;
  logic         sol_tx_e_valid, upd_tx_e_valid;
  logic [5:0]   sol_tx_e_row,   upd_tx_e_row;
  logic [15:0]  sol_tx_e_data,  upd_tx_e_data;
  logic         sol_done;
  logic         sol_conv;
  logic         upd_done;

  irc_solver #(
    .LANES (2)
  ) u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd           (cmd),
    .abort         (abort),
    .part_id       (part_id_q),
    .ncols         (ncols),
    .nrows         (nrows),
    .omega         (omega),
    .thresh        (thresh),
    .red_a_req     (sol_red_a_req),
    .red_a_addr    (sol_red_a_addr),
    .red_a_rdata   (red_a_rdata),
    .red_b_req     (sol_red_b_req),
    .red_b_we      (sol_red_b_we),
    .red_b_addr    (sol_red_b_addr),
    .red_b_wdata   (sol_red_b_wdata),
    .red_b_mask    (sol_red_b_mask),
    .red_b_rdata   (red_b_rdata),
    .black_a_req   (sol_black_a_req),
    .black_a_addr  (sol_black_a_addr),
    .black_a_rdata (black_a_rdata),
    .black_b_req   (sol_black_b_req),
    .black_b_we    (sol_black_b_we),
    .black_b_addr  (sol_black_b_addr),
    .black_b_wdata (sol_black_b_wdata),
    .black_b_mask  (sol_black_b_mask),
    .black_b_rdata (black_b_rdata),
    .rx_w_valid    (rx_w_valid),
    .rx_w_row      (rx_w_row),
    .rx_w_data     (rx_w_data),
    .rx_e_valid    (rx_e_valid),
    .rx_e_row      (rx_e_row),
    .rx_e_data     (rx_e_data),
    .ghost_w       (ghost_w),
    .ghost_e       (ghost_e),
    .tx_w_valid    (sol_tx_w_valid),
    .tx_w_row      (sol_tx_w_row),
    .tx_w_data     (sol_tx_w_data),
    .tx_e_valid    (sol_tx_e_valid),
    .tx_e_row      (sol_tx_e_row),
    .tx_e_data     (sol_tx_e_data),
    .done          (sol_done),
    .conv          (sol_conv)
  );

  // GAIN UPDATER
  irc_gain_upd u_gain_upd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd           (cmd),
    .cmd_last      (cmd_last),
    .abort         (abort),
    .part_id       (part_id_q),
    .ncols         (ncols),
    .nrows         (nrows),
    .last_lines    (last_lines),
    .rscale        (rscale),
    .blk_req       (slv_req),
    .blk_we        (slv_we),
    .blk_addr      (slv_addr),
    .blk_wdata     (slv_wdata),
    .blk_rdata     (slv_rdata),
    .red_a_req     (upd_red_a_req),
    .red_a_addr    (upd_red_a_addr),
    .red_a_rdata   (red_a_rdata),
    .red_b_req     (upd_red_b_req),
    .red_b_we      (upd_red_b_we),
    .red_b_addr    (upd_red_b_addr),
    .red_b_wdata   (upd_red_b_wdata),
    .red_b_mask    (upd_red_b_mask),
    .black_a_req   (upd_black_a_req),
    .black_a_addr  (upd_black_a_addr),
    .black_a_rdata (black_a_rdata),
    .black_b_req   (upd_black_b_req),
    .black_b_we    (upd_black_b_we),
    .black_b_addr  (upd_black_b_addr),
    .black_b_wdata (upd_black_b_wdata),
    .black_b_mask  (upd_black_b_mask),
    .ghost_w       (ghost_w),
    .ghost_e       (ghost_e),
    .tx_w_valid    (upd_tx_w_valid),
    .tx_w_row      (upd_tx_w_row),
    .tx_w_data     (upd_tx_w_data),
    .tx_e_valid    (upd_tx_e_valid),
    .tx_e_row      (upd_tx_e_row),
    .tx_e_data     (upd_tx_e_data),
    .done          (upd_done)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_done <= 1'b0;
      seq_conv <= 1'b0;
      seq_frame_done <= 1'b0;
      xw_tx_valid <= 1'b0;
      xw_tx_row <= '0;
      xw_tx_data <= '0;
      xe_tx_valid <= 1'b0;
      xe_tx_row <= '0;
      xe_tx_data <= '0;
    end else begin
      seq_done <= sol_done | upd_done;
      seq_conv <= sol_done & sol_conv;
      seq_frame_done <= frame_done;
      xw_tx_valid <= sol_tx_w_valid | upd_tx_w_valid;
      xw_tx_row <= sol_tx_w_row | upd_tx_w_row;
      xw_tx_data <= sol_tx_w_data | upd_tx_w_data;
      xe_tx_valid <= sol_tx_e_valid | upd_tx_e_valid;
      xe_tx_row <= sol_tx_e_row | upd_tx_e_row;
      xe_tx_data <= sol_tx_e_data | upd_tx_e_data;
    end
  end

endmodule
