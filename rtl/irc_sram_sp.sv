// Block-record SRAM with role multiplexer, read capture register and BIST collar.
module irc_sram_sp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  role,              // 0 accumulate, 1 solve, 2 apply

  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [8:0]  acc_addr,
  input  logic [63:0] acc_wdata,

  input  logic        slv_req,
  input  logic        slv_we,
  input  logic [8:0]  slv_addr,
  input  logic [63:0] slv_wdata,

  input  logic        app_req,
  input  logic [8:0]  app_addr,

  output logic [63:0] rdata,             // capture register, two cycles after the request

  input  logic        bist_en,           // this partition under test
  input  logic [1:0]  bist_op,
  input  logic        bist_port,
  input  logic [8:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_val,
  input  logic        bist_clear,
  output logic        bist_fail
);
endmodule
