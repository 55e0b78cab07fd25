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
endmodule
