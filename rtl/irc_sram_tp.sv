// Drop SRAM with read capture registers on both ports and BIST collar.
module irc_sram_tp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,           // test enable of the clock gates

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

  // BIST PATTERN
  logic       a_bist_write;
  logic       a_bist_read;
  logic       b_bist_write;
  logic       b_bist_read;
  logic [1:0] pattern;                   // even and odd bits

  assign a_bist_write = bist_en && !bist_port && (bist_op == irc_pkg::BIST_WRITE);
  assign a_bist_read = bist_en && !bist_port && (bist_op == irc_pkg::BIST_READ);
  assign b_bist_write = bist_en && bist_port && (bist_op == irc_pkg::BIST_WRITE);
  assign b_bist_read = bist_en && bist_port && (bist_op == irc_pkg::BIST_READ);
  assign pattern[0] = bist_val ^ (bist_bg & bist_addr[0]);
  assign pattern[1] = bist_val ^ (bist_bg & ~bist_addr[0]);

  // MACRO PINS
  logic        a_enable;
  logic        a_read;
  logic [8:0]  a_mem_addr;
  logic [31:0] a_mem_rdata;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_mem_addr;
  logic [31:0] b_mem_wdata;
  logic [31:0] b_mem_mask;
  logic [31:0] b_mem_rdata;

  assign a_enable = bist_en ? (a_bist_write | a_bist_read) : a_req;
  assign a_read = bist_en ? a_bist_read : a_req;
  assign a_mem_addr = bist_en ? bist_addr : a_addr;

  assign b_enable = bist_en ? (b_bist_write | b_bist_read) : b_req;
  assign b_write = bist_en ? b_bist_write : (b_req & b_we);
  assign b_read = bist_en ? b_bist_read : (b_req & ~b_we);
  assign b_mem_addr = bist_en ? bist_addr : b_addr;
  assign b_mem_wdata = bist_en ? {16{pattern}} : b_wdata;
  assign b_mem_mask = bist_en ? {32{1'b1}} : b_mask;

  // Port A writes only under test, so its data and mask need no multiplexer.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_bist_write),
    .A_REN       (a_read),
    .A_ADDR      (a_mem_addr),
    .A_DIN       ({16{pattern}}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_mem_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_mem_addr),
    .B_DIN       (b_mem_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_mem_rdata),
    .B_BM        (b_mem_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ CAPTURE
  // The registers have nothing in front of them, because the read path leaves
  // about 1.2 ns. The macro holds its outputs between reads, so each port's
  // register is clocked only on the edge after a read of that port. The
  // read_issued flags leave reset high, so that the registers take the held
  // outputs on the first edge after reset and their own reset on a clock edge
  // too.
  logic a_read_issued;
  logic b_read_issued;
  logic a_read_clk;
  logic b_read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_issued <= 1'b1;
      b_read_issued <= 1'b1;
    end else begin
      a_read_issued <= a_enable && a_read;
      b_read_issued <= b_enable && b_read;
    end
  end

  irc_clock_gate u_a_read_gate (
    .clk     (clk),
    .enable  (a_read_issued),
    .scan_en (scan_en),
    .gclk    (a_read_clk)
  );

  irc_clock_gate u_b_read_gate (
    .clk     (clk),
    .enable  (b_read_issued),
    .scan_en (scan_en),
    .gclk    (b_read_clk)
  );

  always_ff @(posedge a_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
    end else begin
      a_rdata <= a_mem_rdata;
    end
  end

  always_ff @(posedge b_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= b_mem_rdata;
    end
  end

  // BIST COMPARE, two cycles behind the read
  logic       expect_valid;
  logic       expect_port;
  logic [1:0] expect_pattern;
  logic       compare_valid;
  logic       compare_port;
  logic [1:0] compare_pattern;
  logic       mismatch;

  assign mismatch = compare_port ? |(b_rdata ^ {16{compare_pattern}})
                                 : |(a_rdata ^ {16{compare_pattern}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
      expect_port <= 1'b0;
      expect_pattern <= '0;
      compare_valid <= 1'b0;
      compare_port <= 1'b0;
      compare_pattern <= '0;
      bist_fail <= 1'b0;
    end else begin
      expect_valid <= a_bist_read | b_bist_read;
      expect_port <= bist_port;
      expect_pattern <= pattern;
      compare_valid <= expect_valid;
      compare_port <= expect_port;
      compare_pattern <= expect_pattern;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_valid && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
