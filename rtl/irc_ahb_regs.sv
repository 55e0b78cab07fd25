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
  input  logic        scan_en,           // test enable of the clock gates

  output logic        solve_en,
  output logic [11:0] frame_width,       // written size, committed at frame_sync
  output logic [11:0] frame_height,
  output logic [7:0]  sweep_limit,
  output logic [2:0]  pass_limit,
  output logic        clear_overrun,     // one-cycle pulse
  input  logic [31:0] status,
  input  logic [31:0] active_size,
  input  logic [15:0] last_sweeps,
  output logic        bist_start,        // one-cycle pulse
  input  logic [22:0] bist_result,
  input  logic        bist_fail_set,     // one-cycle pulse on a failing test's done

  output logic        cfg_wr,
  output logic        cfg_rd,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [63:0] cfg_rdata          // partition p in bits 16p+15:16p
);

  // REGISTER WORDS
  // The word address haddr[9:2] goes to the core. Words 0 to 9 are the
  // registers below, words 0x40 to 0xA2 the configuration words.
  localparam logic [2:0]  WORD_ID          = 3'd0;
  localparam logic [2:0]  WORD_CTRL        = 3'd1;
  localparam logic [2:0]  WORD_FRAME_SIZE  = 3'd2;
  localparam logic [2:0]  WORD_ACTIVE_SIZE = 3'd3;
  localparam logic [2:0]  WORD_LIMITS      = 3'd4;
  localparam logic [2:0]  WORD_STATUS      = 3'd5;
  localparam logic [2:0]  WORD_FLAGS       = 3'd6;
  localparam logic [2:0]  WORD_LAST_SWEEPS = 3'd7;
  localparam logic [7:0]  WORD_BIST_START  = 8'h08;
  localparam logic [7:0]  WORD_BIST_RESULT = 8'h09;
  localparam logic [31:0] ID_VALUE         = 32'h4952_4302;

  // HCLK HALF

  typedef enum logic [1:0] {
    IDLE,                                // ready, also the second ERROR cycle
    CHECK,                               // first data cycle of a core access
    WAIT,                                // request handed to the core
    ERROR                                // first ERROR cycle
  } host_state_t;

  host_state_t host_state;
  logic [7:0]  host_addr;                // word address
  logic        host_write;
  logic [31:0] host_data;                // write data to the core, read data back
  logic        host_data_valid;          // host_data loaded since hresetn
  logic        host_req;
  logic        host_ack;                 // synchronized acknowledge
  logic        core_ready;               // core out of reset, synchronized

  logic        core_ack;
  logic [27:0] core_rdata;

  // The acknowledge synchronizer resets to one, so that after hresetn a new
  // request waits until the core has dropped the acknowledge of an old one.
  irc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ack),
    .q     (host_ack)
  );

  irc_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // ADDRESS PHASE DECODE
  logic addr_phase;
  logic low_word;
  logic bist_word;
  logic cfg_word;
  logic read_only;
  logic id_read;
  logic addr_bad;

  assign addr_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign low_word = (ahb_haddr[11:5] == 7'd0);
  assign bist_word = (ahb_haddr[11:3] == 9'd4);
  assign cfg_word = (ahb_haddr[11:8] == 4'h1) || ((ahb_haddr[11:8] == 4'h2) && (ahb_haddr[7:2] <= 6'h22));
  assign read_only = low_word && ((ahb_haddr[4:2] == WORD_ID) || (ahb_haddr[4:2] == WORD_ACTIVE_SIZE) ||
                                  (ahb_haddr[4:2] == WORD_STATUS) || (ahb_haddr[4:2] == WORD_LAST_SWEEPS)) ||
                     (bist_word && ahb_haddr[2]);
  assign id_read = low_word && (ahb_haddr[4:2] == WORD_ID) && !ahb_hwrite;
  assign addr_bad = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || !(low_word || bist_word || cfg_word) ||
                    (ahb_hwrite && read_only);

  // WRITE RANGE CHECK
  logic size_bad;
  logic limits_bad;
  logic start_bad;
  logic value_bad;

  assign size_bad = (ahb_hwdata[7:0] != 8'd0) || (ahb_hwdata[11:8] == 4'd0) ||
                    (ahb_hwdata[27:16] < 12'd64) || (ahb_hwdata[27:16] > 12'd2176);
  assign limits_bad = (ahb_hwdata[7:0] == 8'd0) || (ahb_hwdata[7:0] > 8'd128) ||
                      (ahb_hwdata[10:8] == 3'd0) || (ahb_hwdata[10:8] > 3'd4);
  assign start_bad = (ahb_hwdata[31:1] != 31'd0);
  assign value_bad = host_write && (((host_addr == {5'd0, WORD_FRAME_SIZE}) && size_bad) ||
                                    ((host_addr == {5'd0, WORD_LIMITS}) && limits_bad) ||
                                    ((host_addr == WORD_BIST_START) && start_bad));

  // TRANSFER CONTROL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_state <= IDLE;
      host_req <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (host_state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (addr_phase) begin
            if (addr_bad) begin
              host_state <= ERROR;
              ahb_hresp <= 1'b1;
            end else if (!id_read) begin
              host_state <= CHECK;
            end
          end
        end
        CHECK: begin
          if (value_bad || (!core_ready && !host_ack)) begin
            host_state <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            host_state <= WAIT;
            host_req <= core_ready && !host_ack;
          end
        end
        // An old acknowledge still high means the core is finishing an old request
        // or both synchronizers are leaving hresetn, so wait rather than fail.
        WAIT: begin
          if (!core_ready && !(host_ack && !host_req)) begin
            host_state <= ERROR;
            host_req <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (host_req && host_ack) begin
            host_state <= IDLE;
            host_req <= 1'b0;
          end else if (!host_ack) begin
            host_req <= 1'b1;
          end
        end
        ERROR: begin
          host_state <= IDLE;
        end
      endcase
    end
  end

  assign ahb_hreadyout = (host_state == IDLE);
  assign ahb_hrdata = host_data_valid ? host_data : '0;

  // TRANSFER REGISTERS
  // The address, write flag and data have no reset. The core half may still
  // take an access on the second clk edge after an hresetn assertion, so these
  // registers hold it as written until then, and they load only with a new
  // transfer while hresetn is high. The read data port shows host_data only
  // once it has been loaded after hresetn.
  logic addr_take;
  logic addr_load;
  logic data_load;
  logic addr_clk;
  logic data_clk;

  assign addr_take = (host_state == IDLE) && addr_phase;
  assign addr_load = hresetn && addr_take;
  assign data_load = hresetn && ((addr_take && !addr_bad && id_read) ||
                                 ((host_state == CHECK) && host_write) ||
                                 ((host_state == WAIT) && core_ready && host_req && host_ack && !host_write));

  irc_clock_gate u_addr_gate (
    .clk     (hclk),
    .enable  (addr_load),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  irc_clock_gate u_data_gate (
    .clk     (hclk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge addr_clk) begin
    host_addr <= ahb_haddr[9:2];
    host_write <= ahb_hwrite;
  end

  always_ff @(posedge data_clk) begin
    case (host_state)
      IDLE:    host_data <= ID_VALUE;
      CHECK:   host_data <= ahb_hwdata;
      default: host_data <= {4'd0, core_rdata};
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_data_valid <= 1'b0;
    end else if (data_load) begin
      host_data_valid <= 1'b1;
    end
  end

  // CLK HALF

  logic       core_req;                  // synchronized request
  logic       take;
  logic [2:0] read_wait;                 // configuration read in flight
  logic       read_dropped;              // request fell during the read
  logic       core_cfg;
  logic [6:0] core_cfg_addr;
  logic [1:0] read_part;
  logic [3:0] width_blocks;
  logic       bist_failed;               // FLAGS[1]

  irc_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (host_req),
    .q     (core_req)
  );

  // The address, write flag and data are hclk registers, held while the request
  // is high and through an hresetn assertion.
  assign take = core_req && !core_ack && (read_wait == 3'd0);
  assign core_cfg = host_addr[7] || host_addr[6];
  assign core_cfg_addr = {host_addr[7], host_addr[5:0]};

  // REGISTER READ
  logic [27:0] reg_rdata;

  always_comb begin
    case (host_addr[2:0])
      WORD_CTRL:        reg_rdata = host_addr[3] ? {5'd0, bist_result} : {22'd0, read_part, 3'd0, solve_en};
      WORD_FRAME_SIZE:  reg_rdata = {frame_height, 4'd0, width_blocks, 8'd0};
      WORD_ACTIVE_SIZE: reg_rdata = active_size[27:0];
      WORD_LIMITS:      reg_rdata = {17'd0, pass_limit, sweep_limit};
      WORD_STATUS:      reg_rdata = {11'd0, status[16:0]};
      WORD_FLAGS:       reg_rdata = {26'd0, bist_failed, status[7]};
      WORD_LAST_SWEEPS: reg_rdata = {12'd0, last_sweeps};
      default:          reg_rdata = '0;
    endcase
  end

  // ACCESS
  // A configuration read waits five cycles for the selected partition: its
  // input register, three cycles to the word and one for the top wiring.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
      read_wait <= '0;
      read_dropped <= 1'b0;
      solve_en <= 1'b1;
      read_part <= 2'd0;
      sweep_limit <= 8'd128;
      pass_limit <= 3'd4;
      clear_overrun <= 1'b0;
      bist_start <= 1'b0;
      bist_failed <= 1'b0;
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      cfg_addr <= '0;
    end else begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      clear_overrun <= 1'b0;
      bist_start <= 1'b0;

      if (read_wait != 3'd0) begin
        read_wait <= read_wait - 3'd1;
        // A request that falls during the read was abandoned by an AHB reset.
        if (!core_req) begin
          read_dropped <= 1'b1;
        end
        if (read_wait == 3'd1) begin
          core_ack <= core_req && !read_dropped;
          read_dropped <= 1'b0;
        end
      end else if (take) begin
        if (core_cfg) begin
          cfg_addr <= core_cfg_addr;
          if (host_write) begin
            cfg_wr <= 1'b1;
            core_ack <= 1'b1;
          end else begin
            cfg_rd <= 1'b1;
            read_wait <= 3'd5;
          end
        end else begin
          core_ack <= 1'b1;
          if (host_write && host_addr[3]) begin
            bist_start <= host_data[0];
          end else if (host_write) begin
            case (host_addr[2:0])
              WORD_CTRL: begin
                solve_en <= host_data[0];
                read_part <= host_data[5:4];
              end
              WORD_LIMITS: begin
                sweep_limit <= host_data[7:0];
                pass_limit <= host_data[10:8];
              end
              WORD_FLAGS: begin
                clear_overrun <= host_data[0];
                if (host_data[1]) begin
                  bist_failed <= 1'b0;
                end
              end
              default: begin
              end
            endcase
          end
        end
      end else if (!core_req) begin
        core_ack <= 1'b0;
      end

      // A failure wins over a clear on the same edge, since no read has shown it yet.
      if (bist_fail_set) begin
        bist_failed <= 1'b1;
      end
    end
  end

  // READ DATA
  // No reset, so that a read that the core half answered before an rst_n
  // assertion still returns its word. The AHB half takes it only with the
  // acknowledge of a read, which this register loads with.
  always_ff @(posedge clk) begin
    if (read_wait == 3'd1) begin
      core_rdata <= {12'd0, cfg_rdata[16*read_part +: 16]};
    end else if (take && !core_cfg && !host_write) begin
      core_rdata <= reg_rdata;
    end
  end

  // WRITTEN WORDS
  // As with the transfer registers, each gate also opens while the reset is low.
  logic write_take;
  logic size_load;
  logic cfg_load;
  logic size_clk;
  logic cfg_clk;

  assign write_take = take && host_write;
  assign size_load = !core_rst_n || (write_take && !core_cfg && (host_addr[2:0] == WORD_FRAME_SIZE));
  assign cfg_load = !core_rst_n || (write_take && core_cfg);

  irc_clock_gate u_size_gate (
    .clk     (clk),
    .enable  (size_load),
    .scan_en (scan_en),
    .gclk    (size_clk)
  );

  irc_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (cfg_load),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge size_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      width_blocks <= 4'd15;
      frame_height <= 12'd2160;
    end else begin
      width_blocks <= host_data[11:8];
      frame_height <= host_data[27:16];
    end
  end

  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_wdata <= '0;
    end else begin
      cfg_wdata <= host_data[15:0];
    end
  end

  assign frame_width = {width_blocks, 8'd0};

endmodule
