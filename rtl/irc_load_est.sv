// Per-color piecewise-linear overdrive and square estimate for six subpixels a cycle.
module irc_load_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,           // test enable of the clock gates

  input  logic        pix_valid,         // partition input register
  input  logic        pix_last,
  input  logic [59:0] pix_data,

  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,         // table entry at cfg_addr, one cycle after cfg_rd

  output logic        est_valid,         // two cycles after pix_valid
  output logic        est_last,
  output logic [59:0] est_x,             // six 10-bit overdrives, order as pix_data
  output logic [71:0] est_sq             // six 12-bit scaled squares
);

  // TABLES, by color and segment
  // The gates also open while rst_n is low, so that the flops behind them take
  // their reset on a clock edge too, as a simulation that starts in reset needs.
  logic [9:0]  od_base  [3][8];
  logic [7:0]  od_slope [3][8];
  logic [11:0] sq_base  [3][8];
  logic [9:0]  sq_slope [3][8];
  logic        table_clk;

  irc_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (cfg_wr || !rst_n),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int color = 0; color < 3; color++) begin
        for (int seg = 0; seg < 8; seg++) begin
          od_base[color][seg] <= 10'(128 * seg);
          od_slope[color][seg] <= 8'd128;
          sq_base[color][seg] <= 12'(64 * seg * seg);
          sq_slope[color][seg] <= 10'(64 * (2 * seg + 1));
        end
      end
    end else begin
      for (int color = 0; color < 3; color++) begin
        for (int seg = 0; seg < 8; seg++) begin
          if (cfg_addr == irc_pkg::CFG_OD_BASE + 7'(8 * color + seg)) begin
            od_base[color][seg] <= cfg_wdata[9:0];
          end
          if (cfg_addr == irc_pkg::CFG_OD_SLOPE + 7'(8 * color + seg)) begin
            od_slope[color][seg] <= cfg_wdata[7:0];
          end
          if (cfg_addr == irc_pkg::CFG_SQ_BASE + 7'(8 * color + seg)) begin
            sq_base[color][seg] <= cfg_wdata[11:0];
          end
          if (cfg_addr == irc_pkg::CFG_SQ_SLOPE + 7'(8 * color + seg)) begin
            sq_slope[color][seg] <= cfg_wdata[9:0];
          end
        end
      end
    end
  end

  // TABLE READ
  logic [15:0] table_word;

  always_comb begin
    table_word = '0;
    for (int color = 0; color < 3; color++) begin
      for (int seg = 0; seg < 8; seg++) begin
        if (cfg_addr == irc_pkg::CFG_OD_BASE + 7'(8 * color + seg)) begin
          table_word = {6'd0, od_base[color][seg]};
        end
        if (cfg_addr == irc_pkg::CFG_OD_SLOPE + 7'(8 * color + seg)) begin
          table_word = {8'd0, od_slope[color][seg]};
        end
        if (cfg_addr == irc_pkg::CFG_SQ_BASE + 7'(8 * color + seg)) begin
          table_word = {4'd0, sq_base[color][seg]};
        end
        if (cfg_addr == irc_pkg::CFG_SQ_SLOPE + 7'(8 * color + seg)) begin
          table_word = {6'd0, sq_slope[color][seg]};
        end
      end
    end
  end

  logic read_clk;

  irc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (cfg_rd || !rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= table_word;
    end
  end

  // SEGMENT LOOKUP AND SLOPE PRODUCTS
  logic [9:0]  od_base_sel [6];
  logic [7:0]  od_step     [6];          // (od_slope * f) >> 7
  logic [11:0] sq_base_sel [6];
  logic [9:0]  sq_step     [6];          // (sq_slope * f) >> 7

  for (genvar sub = 0; sub < 6; sub++) begin : g_lookup
    localparam int COLOR = 2 - (sub % 3);

    logic [2:0]  seg;
    logic [6:0]  fraction;
    logic [14:0] od_product;
    logic [16:0] sq_product;

    assign seg = pix_data[10*sub+9 -: 3];
    assign fraction = pix_data[10*sub+6 -: 7];
    assign od_product = od_slope[COLOR][seg] * fraction;
    assign sq_product = sq_slope[COLOR][seg] * fraction;
    assign od_base_sel[sub] = od_base[COLOR][seg];
    assign od_step[sub] = od_product[14:7];
    assign sq_base_sel[sub] = sq_base[COLOR][seg];
    assign sq_step[sub] = sq_product[16:7];
  end

  // STAGE CLOCK
  // The two stages run only while a beat is in them. Nothing reads their data
  // without its valid, so they skip the cycles between beats.
  logic stage_valid;
  logic stage_clk;

  irc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (pix_valid || stage_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      stage_valid <= pix_valid;
      est_valid <= stage_valid;
    end
  end

  // STAGE 1
  logic        stage_last;
  logic [9:0]  stage_od_base [6];
  logic [7:0]  stage_od_step [6];
  logic [11:0] stage_sq_base [6];
  logic [9:0]  stage_sq_step [6];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_last <= 1'b0;
      for (int sub = 0; sub < 6; sub++) begin
        stage_od_base[sub] <= '0;
        stage_od_step[sub] <= '0;
        stage_sq_base[sub] <= '0;
        stage_sq_step[sub] <= '0;
      end
    end else begin
      stage_last <= pix_last;
      for (int sub = 0; sub < 6; sub++) begin
        stage_od_base[sub] <= od_base_sel[sub];
        stage_od_step[sub] <= od_step[sub];
        stage_sq_base[sub] <= sq_base_sel[sub];
        stage_sq_step[sub] <= sq_step[sub];
      end
    end
  end

  // STAGE 2, add and saturate
  logic [59:0] x_next;
  logic [71:0] sq_next;

  for (genvar sub = 0; sub < 6; sub++) begin : g_sum
    logic [10:0] od_sum;
    logic [12:0] sq_sum;

    assign od_sum = {1'b0, stage_od_base[sub]} + {3'd0, stage_od_step[sub]};
    assign sq_sum = {1'b0, stage_sq_base[sub]} + {3'd0, stage_sq_step[sub]};
    assign x_next[10*sub +: 10] = od_sum[10] ? 10'd1023 : od_sum[9:0];
    assign sq_next[12*sub +: 12] = sq_sum[12] ? 12'd4095 : sq_sum[11:0];
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_last <= 1'b0;
      est_x <= '0;
      est_sq <= '0;
    end else begin
      est_last <= stage_last;
      est_x <= x_next;
      est_sq <= sq_next;
    end
  end

endmodule
