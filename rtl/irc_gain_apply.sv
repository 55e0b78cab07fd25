// Bilinear gain interpolation and subpixel correction.
module irc_gain_apply (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic        app_valid,         // apply SRAM holds solved gains
  input  logic [3:0]  ncols,
  input  logic [5:0]  nrows,
  input  logic [6:0]  last_lines,

  input  logic        beat_valid,        // beat at the partition port this cycle
  input  logic        beat_last,

  input  logic        pix_valid,         // partition input register
  input  logic        pix_user,
  input  logic        pix_last,
  input  logic [59:0] pix_data,

  output logic        mem_req,
  output logic [8:0]  mem_addr,
  input  logic [63:0] mem_rdata,

  output logic        out_valid,         // partition output register
  output logic        out_user,
  output logic        out_last,
  output logic [59:0] out_data
);
endmodule
