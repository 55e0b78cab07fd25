// AHB-Lite slave with the register file in the core domain.
module irc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        clk,
  input  logic        core_rst_n,        // synchronized core reset

  output logic        solve_en,
  output logic [11:0] frame_width,       // written size, committed at frame_sync
  output logic [11:0] frame_height,
  output logic [7:0]  sweep_limit,
  output logic [2:0]  pass_limit,
  output logic        clear_overrun,     // one-cycle pulse
  input  logic [31:0] status,
  input  logic [31:0] active_size,
  input  logic [15:0] last_sweeps,

  output logic        cfg_wr,
  output logic        cfg_rd,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [63:0] cfg_rdata          // partition p in bits 16p+15:16p
);
endmodule
