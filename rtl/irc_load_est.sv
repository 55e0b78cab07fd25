// Per-color piecewise-linear overdrive and square estimate for six subpixels a cycle.
module irc_load_est (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,         // partition input register
  input  logic        pix_last,
  input  logic [59:0] pix_data,

  input  logic        cfg_wr,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,         // table entry at cfg_addr, one cycle later

  output logic        est_valid,         // two cycles after pix_valid
  output logic        est_last,
  output logic [59:0] est_x,             // six 10-bit overdrives, order as pix_data
  output logic [71:0] est_sq             // six 12-bit scaled squares
);
endmodule
