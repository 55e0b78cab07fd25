// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST data registers.
module irc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_req,          // held until bist_ack is seen
  input  logic        bist_ack,          // core domain
  input  logic        bist_busy,         // core domain
  input  logic        bist_done,         // core domain
  input  logic [19:0] bist_fail          // core domain, stable while bist_done
);
endmodule
