`timescale 1ns / 1ps
module sram_model_tb;

  localparam int PORTS = 3;                      // 0 single-port A, 1 two-port A, 2 two-port B
  localparam int WORDS = 512;
  localparam int HOT_WORDS = 8;
  localparam string PORT_NAMES [PORTS] = '{"single-port A", "two-port A", "two-port B"};

  // SETTINGS
  longint unsigned cycles = 1000000;
  longint unsigned seed = 1;
  string           dump_name = "";
  string           fault_path = "";
  string           fault_port = "A";
  int unsigned     fault_word = 0;
  int unsigned     fault_bit = 0;
  bit              fault_value = 1'b0;
  int              fault_target = -1;            // port that reads the stuck cell

  // PINS
  // Index 0 drives the single-port SRAM, 1 and 2 ports A and B of the
  // two-port SRAM, which takes the low 32 bits of data and mask.
  logic        clk = 1'b0;
  logic        bist_clk = 1'b0;
  logic        men [PORTS] = '{default: 1'b0};
  logic        wen [PORTS] = '{default: 1'b0};
  logic        ren [PORTS] = '{default: 1'b0};
  logic [8:0]  addr [PORTS] = '{default: '0};
  logic [63:0] din [PORTS] = '{default: '0};
  logic [63:0] bm [PORTS] = '{default: '0};
  logic        bist_en [PORTS] = '{default: 1'b0};
  logic        bist_men [PORTS] = '{default: 1'b0};
  logic        bist_wen [PORTS] = '{default: 1'b0};
  logic        bist_ren [PORTS] = '{default: 1'b0};
  logic [8:0]  bist_addr [PORTS] = '{default: '0};
  logic [63:0] bist_din [PORTS] = '{default: '0};
  logic [63:0] bist_bm [PORTS] = '{default: '0};
  logic [63:0] sp_dout;
  logic [31:0] tp_a_dout;
  logic [31:0] tp_b_dout;

  // MACROS
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sp (
    .A_CLK       (clk),
    .A_MEN       (men[0]),
    .A_WEN       (wen[0]),
    .A_REN       (ren[0]),
    .A_ADDR      (addr[0]),
    .A_DIN       (din[0]),
    .A_DLY       (1'b1),
    .A_DOUT      (sp_dout),
    .A_BM        (bm[0]),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en[0]),
    .A_BIST_MEN  (bist_men[0]),
    .A_BIST_WEN  (bist_wen[0]),
    .A_BIST_REN  (bist_ren[0]),
    .A_BIST_ADDR (bist_addr[0]),
    .A_BIST_DIN  (bist_din[0]),
    .A_BIST_BM   (bist_bm[0])
  );

  // The escaped name stands for a macro in a netlist.
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_blk.u_tp  (
    .A_CLK       (clk),
    .A_MEN       (men[1]),
    .A_WEN       (wen[1]),
    .A_REN       (ren[1]),
    .A_ADDR      (addr[1]),
    .A_DIN       (din[1][31:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (tp_a_dout),
    .A_BM        (bm[1][31:0]),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en[1]),
    .A_BIST_MEN  (bist_men[1]),
    .A_BIST_WEN  (bist_wen[1]),
    .A_BIST_REN  (bist_ren[1]),
    .A_BIST_ADDR (bist_addr[1]),
    .A_BIST_DIN  (bist_din[1][31:0]),
    .A_BIST_BM   (bist_bm[1][31:0]),
    .B_CLK       (clk),
    .B_MEN       (men[2]),
    .B_WEN       (wen[2]),
    .B_REN       (ren[2]),
    .B_ADDR      (addr[2]),
    .B_DIN       (din[2][31:0]),
    .B_DLY       (1'b1),
    .B_DOUT      (tp_b_dout),
    .B_BM        (bm[2][31:0]),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_en[2]),
    .B_BIST_MEN  (bist_men[2]),
    .B_BIST_WEN  (bist_wen[2]),
    .B_BIST_REN  (bist_ren[2]),
    .B_BIST_ADDR (bist_addr[2]),
    .B_BIST_DIN  (bist_din[2][31:0]),
    .B_BIST_BM   (bist_bm[2][31:0])
  );

  // RANDOM STIMULUS
  // Own generator, so that every build draws the same sequence from a seed.
  // Most addresses come from a few hot words, so that reads find written
  // words and the two ports of the two-port SRAM meet on one word. The hot
  // words hold the stuck cells of the fault runs.
  longint unsigned state;
  logic [8:0]      hot [HOT_WORDS];

  function automatic longint unsigned random64();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return int'(random64() % longint'(limit));
  endfunction

  task automatic draw(output logic enable, output logic write, output logic read, output logic [8:0] address,
                      output logic [63:0] data, output logic [63:0] mask);
    int unsigned kind = below(100);
    int unsigned mask_kind = below(100);
    enable = kind >= 12;
    if (kind < 12) begin
      write = random64() % 2 == 1;
      read = random64() % 2 == 1;
    end else begin
      write = kind >= 52;
      read = (kind >= 20 && kind < 52) || kind >= 80;
    end
    address = below(100) < 85 ? hot[below(HOT_WORDS)] : 9'(below(WORDS));
    data = random64();
    if (mask_kind < 40) mask = '1;
    else if (mask_kind < 85) mask = random64();
    else if (mask_kind < 90) mask = '0;
    else mask = 64'd1 << below(64);
  endtask

  // BIST_EN RUNS
  // Each port keeps its selection for a run of cycles and changes it 1.25 ns
  // after a clk edge or after a bist_clk edge. With the two clocks in
  // opposite phases, a fall of BIST_EN in the first place and a rise in the
  // second make a rising edge of the selected clock. The datasheet allows no
  // operation in the cycles around a change, but the bench makes them, since
  // the models must agree there too. No change falls on a clock edge, where
  // it would race with the edge.
  int unsigned run_left [PORTS] = '{default: 1};
  int          toggle_phase [PORTS];           // 0, 1 or -1 for no change this cycle

  function automatic int unsigned run_length();
    return below(10) == 0 ? 1 + below(400) : 1 + below(40);
  endfunction

  // EDGE ACCOUNTS
  // The bench follows each port's selected clock and pins from the datasheet's
  // operation tables, to count operations and to know which reads return the
  // stuck cell.
  longint  edges [PORTS] = '{default: 0};
  longint  made_edges [PORTS] = '{default: 0};
  longint  bist_operations [PORTS] = '{default: 0};
  longint  reads [PORTS] = '{default: 0};
  longint  writes [PORTS] = '{default: 0};
  longint  write_throughs [PORTS] = '{default: 0};
  longint  reads_of_written [PORTS] = '{default: 0};
  longint  stuck_reads = 0;
  longint  collisions [3] = '{default: 0};    // read and read, read and write, write and write
  bit      written [2][WORDS];
  bit      planted = 1'b0;
  bit      hit [PORTS] = '{default: 1'b0};    // last read of the port returned the stuck word
  bit      accessed [PORTS];
  logic    access_write [PORTS];
  logic [8:0] access_address [PORTS];

  task automatic take_edge(input int p, input bit made);
    logic       enable = bist_en[p] ? bist_men[p] : men[p];
    logic       write = bist_en[p] ? bist_wen[p] : wen[p];
    logic       read = bist_en[p] ? bist_ren[p] : ren[p];
    logic [8:0] address = bist_en[p] ? bist_addr[p] : addr[p];
    bit         memory = p != 0;
    edges[p]++;
    if (made) made_edges[p]++;
    accessed[p] = enable && (write || read);
    access_write[p] = write;
    access_address[p] = address;
    if (!enable) return;
    if (bist_en[p] && (write || read)) bist_operations[p]++;
    if (read) begin
      if (written[memory][address]) reads_of_written[p]++;
      hit[p] = planted && p == fault_target && address == 9'(fault_word);
      if (hit[p]) stuck_reads++;
    end
    if (write && read) write_throughs[p]++;
    else if (write) writes[p]++;
    else if (read) reads[p]++;
    if (write) written[memory][address] = 1'b1;
  endtask

  task automatic count_collision();
    if (accessed[1] && accessed[2] && access_address[1] == access_address[2]) begin
      if (access_write[1] && access_write[2]) collisions[2]++;
      else if (access_write[1] || access_write[2]) collisions[1]++;
      else collisions[0]++;
    end
    accessed = '{default: 1'b0};
  endtask

  // DUMP
  // Twenty bytes for each sample, little-endian: the single-port output, port A,
  // port B, then a word whose bit 0 tells that the faulted port's last read
  // returned the stuck word.
  int dump_file;

  task automatic sample();
    logic [31:0] flags = 32'(fault_target >= 0 && hit[fault_target]);
    $fwrite(dump_file, "%u%u%u%u", sp_dout, tp_a_dout, tp_b_dout, flags);
  endtask

  // RUN
  // One clk cycle of 10 ns: clk rises at 0 and bist_clk at 5, BIST_EN may
  // change at 1.25 and 6.25, the outputs are sampled at 2 and 7, the
  // functional pins change at 2.5 and the BIST pins at 7.5.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("dump=%s", dump_name)) $fatal(1, "no +dump=FILE");
    if ($value$plusargs("fault_path=%s", fault_path)) begin
      void'($value$plusargs("fault_port=%s", fault_port));
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      if (fault_path == "u_sp" && fault_port == "A") fault_target = 0;
      else if (fault_path == "u_blk.u_tp" && fault_port == "A") fault_target = 1;
      else if (fault_path == "u_blk.u_tp" && fault_port == "B") fault_target = 2;
      else $fatal(1, "no port %s of an SRAM at %s", fault_port, fault_path);
    end

    state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    hot[0] = 9'd0;
    hot[1] = 9'd77;
    hot[2] = 9'd300;
    hot[3] = 9'd511;
    for (int i = 4; i < HOT_WORDS; i++) hot[i] = 9'(below(WORDS));
    dump_file = $fopen(dump_name, "wb");
    if (dump_file == 0) $fatal(1, "cannot write %s", dump_name);
    #10;

    for (longint cycle = 0; cycle < cycles; cycle++) begin
      for (int p = 0; p < PORTS; p++) begin
        toggle_phase[p] = -1;
        if (--run_left[p] == 0) begin
          toggle_phase[p] = int'(below(2));
          run_left[p] = run_length();
        end
      end

      clk = 1'b1;
      bist_clk = 1'b0;
      for (int p = 0; p < PORTS; p++) if (!bist_en[p]) take_edge(p, 1'b0);
      count_collision();
      #1.25;
      for (int p = 0; p < PORTS; p++) begin
        if (toggle_phase[p] == 0) begin
          bist_en[p] = !bist_en[p];
          if (!bist_en[p]) take_edge(p, 1'b1);
        end
      end
      count_collision();
      #0.75;
      sample();
      #0.5;
      for (int p = 0; p < PORTS; p++) draw(men[p], wen[p], ren[p], addr[p], din[p], bm[p]);
      #0.5;

      // The cell is planted, cleared halfway and planted again, so that the
      // models see the serial move three times.
      if (fault_target >= 0 && (cycle == 1000 || cycle == cycles * 3 / 5)) begin
        irc_sram_fault_pkg::plant(fault_path, fault_port, fault_word, fault_bit, fault_value);
        planted = 1'b1;
      end
      if (fault_target >= 0 && cycle == cycles / 2) begin
        irc_sram_fault_pkg::clear();
        planted = 1'b0;
      end
      #2;

      clk = 1'b0;
      bist_clk = 1'b1;
      for (int p = 0; p < PORTS; p++) if (bist_en[p]) take_edge(p, 1'b0);
      count_collision();
      #1.25;
      for (int p = 0; p < PORTS; p++) begin
        if (toggle_phase[p] == 1) begin
          bist_en[p] = !bist_en[p];
          if (bist_en[p]) take_edge(p, 1'b1);
        end
      end
      count_collision();
      #0.75;
      sample();
      #0.5;
      for (int p = 0; p < PORTS; p++) draw(bist_men[p], bist_wen[p], bist_ren[p], bist_addr[p], bist_din[p], bist_bm[p]);
      #2.5;
    end

    // SUMMARY
    $fclose(dump_file);
    for (int p = 0; p < PORTS; p++) begin
      $display("%s: %0d edges, %0d made by BIST_EN, %0d operations on BIST pins, %0d reads, %0d writes, ",
               PORT_NAMES[p], edges[p], made_edges[p], bist_operations[p], reads[p], writes[p],
               "%0d write-throughs, %0d reads or write-throughs of written words", write_throughs[p],
               reads_of_written[p]);
    end
    $display("two-port accesses to one word on one edge: %0d read and read, %0d read and write, %0d write and write",
             collisions[0], collisions[1], collisions[2]);
    if (fault_target >= 0) begin
      $display("stuck cell %s port %s word %0d bit %0d at %0d: %0d reads of the word through the port", fault_path,
               fault_port, fault_word, fault_bit, fault_value, stuck_reads);
    end
    $display("sram_model_tb done %0d cycles seed %0d", cycles, seed);
    $finish;
  end

endmodule
