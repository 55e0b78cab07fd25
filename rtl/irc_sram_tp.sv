// Drop SRAM with read capture registers on both ports and BIST collar.
module irc_sram_tp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_req,             // port A reads
  input  logic [8:0]  a_addr,
  output logic [31:0] a_rdata,

  input  logic        b_req,             // port B reads or writes under a bit mask
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_mask,
  output logic [31:0] b_rdata,

  input  logic        bist_en,
  input  logic [1:0]  bist_op,
  input  logic        bist_port,         // 0 port A, 1 port B
  input  logic [8:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_val,
  input  logic        bist_clear,
  output logic        bist_fail
);
endmodule
