// Red-black relaxation solver for the block mesh drop.
module irc_solver #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,          // test enable of the clock gates

  input  logic         cmd_valid,
  input  logic [2:0]   cmd,
  input  logic         abort,
  input  logic [1:0]   part_id,
  input  logic [3:0]   ncols,
  input  logic [5:0]   nrows,
  input  logic [7:0]   omega,            // Q1.7, latched at CMD_START
  input  logic [15:0]  thresh,

  output logic         red_a_req,
  output logic [8:0]   red_a_addr,
  input  logic [31:0]  red_a_rdata,
  output logic         red_b_req,
  output logic         red_b_we,
  output logic [8:0]   red_b_addr,
  output logic [31:0]  red_b_wdata,
  output logic [31:0]  red_b_mask,
  input  logic [31:0]  red_b_rdata,

  output logic         black_a_req,
  output logic [8:0]   black_a_addr,
  input  logic [31:0]  black_a_rdata,
  output logic         black_b_req,
  output logic         black_b_we,
  output logic [8:0]   black_b_addr,
  output logic [31:0]  black_b_wdata,
  output logic [31:0]  black_b_mask,
  input  logic [31:0]  black_b_rdata,

  input  logic         rx_w_valid,       // partition input registers of the exchange
  input  logic [5:0]   rx_w_row,
  input  logic [15:0]  rx_w_data,
  input  logic         rx_e_valid,
  input  logic [5:0]   rx_e_row,
  input  logic [15:0]  rx_e_data,
  output logic [543:0] ghost_w,          // 34 x 16, row 0 in the low bits
  output logic [543:0] ghost_e,

  output logic         tx_w_valid,
  output logic [5:0]   tx_w_row,
  output logic [15:0]  tx_w_data,
  output logic         tx_e_valid,
  output logic [5:0]   tx_e_row,
  output logic [15:0]  tx_e_data,

  output logic         done,             // one-cycle pulse when a half sweep is complete
  output logic         conv              // with done after CMD_BLACK: the sweep converged
);
endmodule
