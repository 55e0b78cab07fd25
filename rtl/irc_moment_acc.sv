// Block moment accumulator over 64-pixel line segments.
module irc_moment_acc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,       // CMD_FRAME from the sequencer
  input  logic [3:0]  ncols,
  input  logic [5:0]  nrows,
  input  logic [6:0]  last_lines,

  input  logic        est_valid,
  input  logic        est_last,
  input  logic [59:0] est_x,
  input  logic [71:0] est_sq,

  output logic        mem_req,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  output logic        frame_done         // one-cycle pulse after the last record write
);
endmodule
