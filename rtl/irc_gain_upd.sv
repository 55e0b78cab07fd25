// Block current and gain walks over the solve SRAM, and drop clearing.
module irc_gain_upd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,          // test enable of the clock gates

  input  logic         cmd_valid,
  input  logic [2:0]   cmd,
  input  logic         cmd_last,         // CMD_GAIN of the last pass sends edge gains
  input  logic         abort,
  input  logic [1:0]   part_id,
  input  logic [3:0]   ncols,
  input  logic [5:0]   nrows,
  input  logic [6:0]   last_lines,
  input  logic [15:0]  rscale,           // latched at CMD_START

  output logic         blk_req,
  output logic         blk_we,
  output logic [8:0]   blk_addr,
  output logic [63:0]  blk_wdata,
  input  logic [63:0]  blk_rdata,

  output logic         red_a_req,
  output logic [8:0]   red_a_addr,
  input  logic [31:0]  red_a_rdata,
  output logic         red_b_req,
  output logic         red_b_we,
  output logic [8:0]   red_b_addr,
  output logic [31:0]  red_b_wdata,
  output logic [31:0]  red_b_mask,

  output logic         black_a_req,
  output logic [8:0]   black_a_addr,
  input  logic [31:0]  black_a_rdata,
  output logic         black_b_req,
  output logic         black_b_we,
  output logic [8:0]   black_b_addr,
  output logic [31:0]  black_b_wdata,
  output logic [31:0]  black_b_mask,

  input  logic [543:0] ghost_w,
  input  logic [543:0] ghost_e,

  output logic         tx_w_valid,
  output logic [5:0]   tx_w_row,
  output logic [15:0]  tx_w_data,
  output logic         tx_e_valid,
  output logic [5:0]   tx_e_row,
  output logic [15:0]  tx_e_data,

  output logic         done              // one-cycle pulse when the walk is complete
);

  import irc_pkg::*;

  typedef struct packed {
    logic [5:0] row;
    logic [3:0] col;
    logic [8:0] addr;
    logic       red;
    logic       last_col;
    logic       last_row;
    logic       last;
  } block_t;

  localparam logic [13:0] FULL_SUBPIXELS  = 14'd12288;       // 192 x 64
  localparam logic [17:0] FULL_LIMIT_HIGH = 18'd196416;      // 2095104 x 12288 >> 17
  localparam logic [8:0]  CLEAR_LOW_END  = 9'd135;
  localparam logic [8:0]  CLEAR_END      = 9'd391;

  // SCHEDULE
  // A block is read at step 0 of its first period and written in its second period, while the
  // next block runs its first period. The multiplier takes steps 4 to 9 of the first period and
  // step 3 of the second, so the two blocks in flight never claim it together.
  localparam logic [3:0] CURRENT_END        = 4'd9;    // 10 cycles a block
  localparam logic [3:0] GAIN_END           = 4'd12;   // 13 cycles a block
  localparam logic [3:0] APPLY_END          = 4'd1;    // 2 cycles a block
  localparam logic [3:0] STEP_READ          = 4'd0;
  localparam logic [3:0] STEP_CAPTURE       = 4'd3;
  localparam logic [3:0] STEP_EDGE          = 4'd4;
  localparam logic [3:0] STEP_RATIO         = 4'd4;
  localparam logic [3:0] STEP_DIVIDE        = 4'd9;
  localparam logic [3:0] STEP_SCALE         = 4'd3;    // second period
  localparam logic [3:0] STEP_CURRENT_WRITE = 4'd6;    // second period
  localparam logic [3:0] STEP_GAIN_WRITE    = 4'd9;    // second period
  localparam logic [3:0] STEP_APPLY_WRITE   = 4'd1;    // second period

  function automatic logic [3:0] period_end(input logic [2:0] command);
    case (command)
      CMD_CURRENT: period_end = CURRENT_END;
      CMD_GAIN:    period_end = GAIN_END;
      default:     period_end = APPLY_END;
    endcase
  endfunction

  // WALK CONTROL
  logic       running;
  logic [2:0] mode;
  logic       last_pass;
  logic [3:0] step;
  logic [5:0] next_row;
  logic [3:0] next_col;
  logic [8:0] next_addr;
  logic       next_more;
  block_t     next_block;
  logic       valid_a;                   // block in its first period
  logic       valid_b;                   // block in its second period
  block_t     stage_a;
  block_t     stage_b;
  logic       finish;

  logic start;
  logic current_walk;
  logic gain_walk;
  logic apply_walk;
  logic clear_walk;
  logic wrap;
  logic west_open;
  logic east_open;
  logic walk_read;
  logic capture;
  logic current_edge;
  logic current_write;
  logic gain_write;
  logic apply_write;
  logic final_write;
  logic launch;                          // next block enters, previous one retires
  logic walk_clk;

  assign start = cmd_valid && !running
              && (cmd == CMD_CLEAR || cmd == CMD_CURRENT || cmd == CMD_GAIN || cmd == CMD_APPLY);
  assign current_walk = running && mode == CMD_CURRENT;
  assign gain_walk = running && mode == CMD_GAIN;
  assign apply_walk = running && mode == CMD_APPLY;
  assign clear_walk = running && mode == CMD_CLEAR;
  assign wrap = step == period_end(mode);
  assign west_open = part_id != 2'd0;
  assign east_open = part_id != 2'd3;

  assign next_block.row = next_row;
  assign next_block.col = next_col;
  assign next_block.addr = next_addr;
  assign next_block.red = ~(next_row[0] ^ next_col[0] ^ (part_id[0] & ncols[0]));
  assign next_block.last_col = next_col == ncols - 4'd1;
  assign next_block.last_row = next_row == nrows - 6'd1;
  assign next_block.last = next_block.last_col && next_block.last_row;

  assign walk_read = (current_walk || gain_walk || apply_walk) && valid_a && step == STEP_READ;
  assign capture = (current_walk || gain_walk) && valid_a && step == STEP_CAPTURE;
  assign current_edge = current_walk && valid_a && step == STEP_EDGE;
  assign current_write = current_walk && valid_b && step == STEP_CURRENT_WRITE;
  assign gain_write = gain_walk && valid_b && step == STEP_GAIN_WRITE;
  assign apply_write = apply_walk && valid_b && step == STEP_APPLY_WRITE;
  assign final_write = ((current_write || gain_write || apply_write) && stage_b.last)
                    || (clear_walk && next_addr == CLEAR_END);
  assign launch = running && wrap && !clear_walk && !final_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= final_write;
      done <= finish;

      if (start) begin
        running <= 1'b1;
      end else if (final_write) begin
        running <= 1'b0;
        valid_a <= 1'b0;
        valid_b <= 1'b0;
      end else if (launch) begin
        valid_a <= next_more;
        valid_b <= valid_a;
      end
    end
  end

  // The gates also open while rst_n is low, so that the flops behind them take
  // their reset on a clock edge too, as a simulation that starts in reset needs.
  irc_clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (((start || running) && !abort) || !rst_n),
    .scan_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= CMD_FRAME;
      last_pass <= 1'b0;
      step <= '0;
      next_row <= '0;
      next_col <= '0;
      next_addr <= '0;
      next_more <= 1'b0;
      stage_a <= '0;
      stage_b <= '0;
    end else if (start) begin
      mode <= cmd;
      last_pass <= cmd_last;
      step <= period_end(cmd);
      next_row <= '0;
      next_col <= '0;
      next_addr <= '0;
      next_more <= 1'b1;
    end else if (!final_write) begin
      // Past start, only a running walk opens the gate
      if (clear_walk) begin
        next_addr <= (next_addr == CLEAR_LOW_END) ? 9'(CUR_BASE) : next_addr + 9'd1;
      end else begin
        step <= wrap ? '0 : step + 4'd1;
        if (wrap) begin
          stage_a <= next_block;
          stage_b <= stage_a;
          if (next_block.last) begin
            next_more <= 1'b0;
          end else if (next_block.last_col) begin
            next_row <= next_row + 6'd1;
            next_col <= '0;
            next_addr <= next_addr + {4'd0, 5'd16 - {1'b0, ncols}};
          end else begin
            next_col <= next_col + 4'd1;
            next_addr <= next_addr + 9'd1;
          end
        end
      end
    end
  end

  // DATAPATH CLOCK
  logic datapath_clk;

  irc_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (running),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // BLOCK OPERANDS
  logic [11:0] gain_q;
  logic [25:0] sum2_q;
  logic [23:0] sum1_q;
  logic [15:0] drop_q;
  logic [31:0] drop_word;
  logic [15:0] drop_node;
  logic [7:0]  last_triple;               // 3 last_lines, n = 64 last_triple
  logic [17:0] last_limit_high;           // 2095104 n >> 17 = 1023 last_triple
  logic [13:0] subpixels;
  logic [34:0] limit;

  assign drop_word = stage_a.red ? red_a_rdata : black_a_rdata;
  assign drop_node = stage_a.col[1] ? drop_word[31:16] : drop_word[15:0];
  assign subpixels = stage_a.last_row ? {last_triple, 6'd0} : FULL_SUBPIXELS;
  assign limit = {stage_a.last_row ? last_limit_high : FULL_LIMIT_HIGH, 17'd0};

  // SHARED MULTIPLIER
  // Two 17 x 14 products in the first stage and their sum in the second keep each stage within
  // the cycle. A product is ready three cycles after its factors are chosen.
  logic [16:0] factor_a;
  logic [27:0] factor_b;
  logic [30:0] partial_low;
  logic [30:0] partial_high;
  logic [44:0] product;

  // CURRENT AND NUMERATOR SUMS
  logic [35:0] accum;
  logic [27:0] current_clamped;
  logic [35:0] numerator_sum;

  assign numerator_sum = {1'b0, sum1_q, 11'd0} + {1'b0, product[29:0], 5'd0};

  always_comb begin
    if (accum[29]) begin
      current_clamped = '0;
    end else if (accum[28]) begin
      current_clamped = '1;
    end else begin
      current_clamped = accum[27:0];
    end
  end

  // RESTORING DIVIDER
  logic [23:0] remainder;
  logic [11:0] dividend_low;
  logic [11:0] quotient;
  logic [23:0] divisor;
  logic        saturated;
  logic        divisor_zero;
  logic [25:0] kept_sum2;
  logic [24:0] shifted;
  logic [25:0] trial;
  logic [11:0] new_gain;

  assign shifted = {remainder, dividend_low[11]};
  assign trial = {1'b0, shifted} - {2'd0, divisor};

  always_comb begin
    if (divisor_zero) begin
      new_gain = 12'(UNITY);
    end else if (saturated) begin
      new_gain = '1;
    end else begin
      new_gain = quotient;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= '0;
      sum2_q <= '0;
      sum1_q <= '0;
      drop_q <= '0;
      last_triple <= '0;
      last_limit_high <= '0;
      factor_a <= '0;
      factor_b <= '0;
      partial_low <= '0;
      partial_high <= '0;
      product <= '0;
      accum <= '0;
      remainder <= '0;
      dividend_low <= '0;
      quotient <= '0;
      divisor <= '0;
      saturated <= 1'b0;
      divisor_zero <= 1'b0;
      kept_sum2 <= '0;
    end else begin
      // Record and drop
      if (capture) begin
        gain_q <= blk_rdata[61:50];
        sum2_q <= blk_rdata[49:24];
        sum1_q <= blk_rdata[23:0];
        drop_q <= drop_node;
      end

      // Subpixels and mean limit of the last row
      last_triple <= {1'b0, last_lines} + {last_lines, 1'b0};
      last_limit_high <= {last_triple, 10'd0} - {10'd0, last_triple};

      // Multiplier operands
      if (current_walk && valid_a) begin
        case (step)
          4'd4: begin                    // g * g
            factor_a <= {5'd0, gain_q};
            factor_b <= {16'd0, gain_q};
          end
          4'd5: begin                    // g * d
            factor_a <= {5'd0, gain_q};
            factor_b <= {12'd0, drop_q};
          end
          4'd6: begin                    // d * d
            factor_a <= {1'b0, drop_q};
            factor_b <= {12'd0, drop_q};
          end
          4'd7: begin                    // q2 * S2
            factor_a <= {4'd0, product[23:11]};
            factor_b <= {2'd0, sum2_q};
          end
          4'd8: begin                    // gd * S1
            factor_a <= product[27:11];
            factor_b <= {4'd0, sum1_q};
          end
          4'd9: begin                    // n * dd
            factor_a <= {3'd0, subpixels};
            factor_b <= {8'd0, product[31:12]};
          end
          default: ;
        endcase
      end
      if (current_walk && valid_b && step == STEP_SCALE) begin
        factor_a <= {1'b0, rscale};
        factor_b <= current_clamped;
      end
      if (gain_walk && valid_a && step == STEP_RATIO) begin
        factor_a <= {3'd0, subpixels};
        factor_b <= {12'd0, drop_q};
      end

      // Multiplier stages
      partial_low <= {14'd0, factor_a} * {17'd0, factor_b[13:0]};
      partial_high <= {14'd0, factor_a} * {17'd0, factor_b[27:14]};
      product <= {partial_high, 14'd0} + {14'd0, partial_low};

      // Current I = t2 - t1 + t0, clamped as it enters the multiplier
      if (current_walk && valid_b) begin
        case (step)
          4'd0: accum <= {8'd0, product[38:11]};
          4'd1: accum <= {6'd0, accum[29:0] - {2'd0, product[40:13]}};
          4'd2: accum <= {6'd0, accum[29:0] + {4'd0, product[33:8]}};
          default: ;
        endcase
      end

      // Gain numerator
      if (gain_walk && valid_a) begin
        case (step)
          4'd7: accum <= numerator_sum;
          4'd8: accum <= (accum > {1'b0, limit}) ? {1'b0, limit} : accum;
          default: ;
        endcase
      end

      // Divider, one quotient bit a cycle after the load. A numerator at or above 4096 S1
      // saturates the gain, which the compare of its upper 24 bits detects before the first bit.
      if (gain_walk) begin
        if (valid_a && step == STEP_DIVIDE) begin
          remainder <= accum[35:12];
          dividend_low <= accum[11:0];
          divisor <= sum1_q;
          saturated <= accum[35:12] >= sum1_q;
          divisor_zero <= sum1_q == '0;
          kept_sum2 <= sum2_q;
        end else begin
          remainder <= trial[25] ? shifted[23:0] : trial[23:0];
          dividend_low <= {dividend_low[10:0], 1'b0};
          quotient <= {quotient[10:0], !trial[25]};
        end
      end
    end
  end

  // APPLY FIELDS
  logic [11:0] apply_gain;
  logic [11:0] west_ghost [MAX_ROWS];
  logic [11:0] east_ghost [MAX_ROWS];
  logic [11:0] west_gain;
  logic [11:0] east_gain;

  assign apply_gain = blk_rdata[61:50];

  for (genvar row = 0; row < MAX_ROWS; row++) begin : g_ghost
    assign west_ghost[row] = ghost_w[16 * row +: 12];
    assign east_ghost[row] = ghost_e[16 * row +: 12];
  end

  logic [11:0] west_row_gain;
  logic [11:0] east_row_gain;

  always_comb begin
    west_row_gain = apply_gain;
    east_row_gain = apply_gain;
    for (int row = 0; row < MAX_ROWS; row++) begin
      if (stage_b.row == 6'(row)) begin
        west_row_gain = west_ghost[row];
        east_row_gain = east_ghost[row];
      end
    end
  end

  always_comb begin
    west_gain = '0;
    east_gain = '0;
    if (stage_b.col == '0) begin
      west_gain = west_open ? west_row_gain : apply_gain;
    end
    if (stage_b.last_col) begin
      east_gain = east_open ? east_row_gain : apply_gain;
    end
  end

  // SRAM REQUESTS AND EDGE SENDS
  // Port B data carries the half word twice and the mask picks the half.
  logic [15:0] current_term;
  logic [15:0] red_b_half;
  logic        red_b_high;
  logic        red_b_low;
  logic [15:0] black_b_half;
  logic        black_b_high;
  logic        black_b_low;

  // A 28-bit current times a 16-bit scale stays below 2^44, so the term needs no clamp at 65535.
  assign current_term = product[43:28];
  assign red_b_wdata = {red_b_half, red_b_half};
  assign red_b_mask = {{16{red_b_high}}, {16{red_b_low}}};
  assign black_b_wdata = {black_b_half, black_b_half};
  assign black_b_mask = {{16{black_b_high}}, {16{black_b_low}}};

  // The port registers are zero between accesses, which come only while the
  // walk runs, and each request stays high through the edge that clears its port.
  logic port_clk;

  irc_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (running || blk_req || red_a_req || black_a_req || red_b_req || black_b_req || !rst_n),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // Record reads and rewrites
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_req <= 1'b0;
      blk_we <= 1'b0;
      blk_addr <= '0;
      blk_wdata <= '0;
    end else begin
      blk_req <= 1'b0;
      blk_we <= 1'b0;
      blk_addr <= '0;
      blk_wdata <= '0;

      if (!abort) begin
        if (walk_read) begin
          blk_req <= 1'b1;
          blk_addr <= stage_a.addr;
        end
        if (gain_write) begin
          blk_req <= 1'b1;
          blk_we <= 1'b1;
          blk_addr <= stage_b.addr;
          blk_wdata <= {2'd0, new_gain, kept_sum2, divisor};
        end
        if (apply_write) begin
          blk_req <= 1'b1;
          blk_we <= 1'b1;
          blk_addr <= stage_b.addr;
          blk_wdata <= {28'd0, east_gain, west_gain, apply_gain};
        end
      end
    end
  end

  // Drop reads
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      red_a_req <= 1'b0;
      red_a_addr <= '0;
      black_a_req <= 1'b0;
      black_a_addr <= '0;
    end else begin
      red_a_req <= 1'b0;
      red_a_addr <= '0;
      black_a_req <= 1'b0;
      black_a_addr <= '0;

      if (!abort && walk_read && !apply_walk) begin
        if (stage_a.red) begin
          red_a_req <= 1'b1;
          red_a_addr <= {1'b0, stage_a.row, stage_a.col[3:2]};
        end else begin
          black_a_req <= 1'b1;
          black_a_addr <= {1'b0, stage_a.row, stage_a.col[3:2]};
        end
      end
    end
  end

  // Current terms into the other color's SRAM, and drop clearing
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      red_b_req <= 1'b0;
      red_b_we <= 1'b0;
      red_b_addr <= '0;
      red_b_half <= '0;
      red_b_high <= 1'b0;
      red_b_low <= 1'b0;
      black_b_req <= 1'b0;
      black_b_we <= 1'b0;
      black_b_addr <= '0;
      black_b_half <= '0;
      black_b_high <= 1'b0;
      black_b_low <= 1'b0;
    end else begin
      red_b_req <= 1'b0;
      red_b_we <= 1'b0;
      red_b_addr <= '0;
      red_b_half <= '0;
      red_b_high <= 1'b0;
      red_b_low <= 1'b0;
      black_b_req <= 1'b0;
      black_b_we <= 1'b0;
      black_b_addr <= '0;
      black_b_half <= '0;
      black_b_high <= 1'b0;
      black_b_low <= 1'b0;

      if (!abort) begin
        if (current_write && stage_b.red) begin
          black_b_req <= 1'b1;
          black_b_we <= 1'b1;
          black_b_addr <= {1'b1, stage_b.row, stage_b.col[3:2]};
          black_b_half <= current_term;
          black_b_high <= stage_b.col[1];
          black_b_low <= !stage_b.col[1];
        end
        if (current_write && !stage_b.red) begin
          red_b_req <= 1'b1;
          red_b_we <= 1'b1;
          red_b_addr <= {1'b1, stage_b.row, stage_b.col[3:2]};
          red_b_half <= current_term;
          red_b_high <= stage_b.col[1];
          red_b_low <= !stage_b.col[1];
        end
        if (clear_walk) begin
          red_b_req <= 1'b1;
          red_b_we <= 1'b1;
          red_b_addr <= next_addr;
          red_b_high <= 1'b1;
          red_b_low <= 1'b1;
          black_b_req <= 1'b1;
          black_b_we <= 1'b1;
          black_b_addr <= next_addr;
          black_b_high <= 1'b1;
          black_b_low <= 1'b1;
        end
      end
    end
  end

  // Edge sends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_w_valid <= 1'b0;
      tx_w_row <= '0;
      tx_w_data <= '0;
      tx_e_valid <= 1'b0;
      tx_e_row <= '0;
      tx_e_data <= '0;
    end else begin
      tx_w_valid <= 1'b0;
      tx_w_row <= '0;
      tx_w_data <= '0;
      tx_e_valid <= 1'b0;
      tx_e_row <= '0;
      tx_e_data <= '0;

      if (!abort) begin
        // Edge drops before the sweeps
        if (current_edge && stage_a.col == '0 && west_open) begin
          tx_w_valid <= 1'b1;
          tx_w_row <= stage_a.row;
          tx_w_data <= drop_q;
        end
        if (current_edge && stage_a.last_col && east_open) begin
          tx_e_valid <= 1'b1;
          tx_e_row <= stage_a.row;
          tx_e_data <= drop_q;
        end

        // Edge gains of the last pass
        if (gain_write && last_pass && stage_b.col == '0 && west_open) begin
          tx_w_valid <= 1'b1;
          tx_w_row <= stage_b.row;
          tx_w_data <= {4'd0, new_gain};
        end
        if (gain_write && last_pass && stage_b.last_col && east_open) begin
          tx_e_valid <= 1'b1;
          tx_e_row <= stage_b.row;
          tx_e_data <= {4'd0, new_gain};
        end
      end
    end
  end

endmodule
