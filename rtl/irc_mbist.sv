// March C- controller for the twenty SRAMs, one partition at a time.
module irc_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_req,         // synchronized request level from the TAP
  output logic        start_ack,
  output logic        start,             // one-cycle pulse on a new request

  output logic        bist_active,
  output logic [1:0]  bist_part,
  output logic [1:0]  bist_op,
  output logic        bist_port,
  output logic [8:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_val,
  output logic        bist_clear,
  input  logic [19:0] bist_fail,         // partition p, SRAM k in bit 5p+k

  output logic        busy,
  output logic        done,
  output logic [19:0] fail_flags
);
endmodule
