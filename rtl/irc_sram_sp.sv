// Block-record SRAM with role multiplexer, read capture register and BIST collar.
module irc_sram_sp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,           // test enable of the clock gate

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

  // ROLE MULTIPLEXER
  logic        func_req;
  logic        func_we;
  logic [8:0]  func_addr;
  logic [63:0] func_wdata;

  always_comb begin
    case (role)
      2'd0: begin
        func_req = acc_req;
        func_we = acc_we;
        func_addr = acc_addr;
      end
      2'd1: begin
        func_req = slv_req;
        func_we = slv_we;
        func_addr = slv_addr;
      end
      default: begin
        func_req = app_req;
        func_we = 1'b0;
        func_addr = app_addr;
      end
    endcase
  end

  // The applier never writes, so the write data chooses between the other two roles only.
  assign func_wdata = role[0] ? slv_wdata : acc_wdata;

  // BIST PATTERN
  logic       bist_write;
  logic       bist_read;
  logic [1:0] pattern;                   // even and odd bits

  assign bist_write = bist_en && !bist_port && (bist_op == irc_pkg::BIST_WRITE);
  assign bist_read = bist_en && !bist_port && (bist_op == irc_pkg::BIST_READ);
  assign pattern[0] = bist_val ^ (bist_bg & bist_addr[0]);
  assign pattern[1] = bist_val ^ (bist_bg & ~bist_addr[0]);

  // MACRO PINS
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  assign mem_enable = bist_en ? (bist_write | bist_read) : func_req;
  assign mem_write = bist_en ? bist_write : (func_req & func_we);
  assign mem_read = bist_en ? bist_read : (func_req & ~func_we);
  assign mem_addr = bist_en ? bist_addr : func_addr;
  assign mem_wdata = bist_en ? {32{pattern}} : func_wdata;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (mem_write),
    .A_REN       (mem_read),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ CAPTURE
  // The register has nothing in front of it, because the read path leaves
  // about 1.2 ns. The macro holds its output between reads, so the register
  // is clocked only on the edge after a read. read_issued leaves reset high,
  // so that the register takes the held output on the first edge after reset
  // and its own reset on a clock edge too.
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b1;
    end else begin
      read_issued <= mem_enable && mem_read;
    end
  end

  irc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= mem_rdata;
    end
  end

  // BIST COMPARE, two cycles behind the read
  logic       expect_valid;
  logic [1:0] expect_pattern;
  logic       compare_valid;
  logic [1:0] compare_pattern;
  logic       mismatch;

  assign mismatch = |(rdata ^ {32{compare_pattern}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
      expect_pattern <= '0;
      compare_valid <= 1'b0;
      compare_pattern <= '0;
      bist_fail <= 1'b0;
    end else begin
      expect_valid <= bist_read;
      expect_pattern <= pattern;
      compare_valid <= expect_valid;
      compare_pattern <= expect_pattern;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_valid && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
