// The gated partition and release 1.4's partition in lockstep under one random stimulus.
`timescale 1ns / 1ps
module lockstep_tb;

  import irc_pkg::*;

  localparam real PERIOD = 8.695;
  localparam int  MAX_REPORTED = 20;
  localparam int  SEQUENCE_GAP = 8;
  localparam int  DONE_TIMEOUT = 40000;

  // INPUTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  part_id = 2'd0;
  logic [59:0] sin_tdata = '0;
  logic        sin_tvalid = 1'b0;
  logic        sin_tuser = 1'b0;
  logic        sin_tlast = 1'b0;
  logic [15:0] xw_rx_data = '0;
  logic [5:0]  xw_rx_row = '0;
  logic        xw_rx_valid = 1'b0;
  logic [15:0] xe_rx_data = '0;
  logic [5:0]  xe_rx_row = '0;
  logic        xe_rx_valid = 1'b0;
  logic        cfg_wr = 1'b0;
  logic        cfg_rd = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        seq_cmd_valid = 1'b0;
  logic [2:0]  seq_cmd = CMD_FRAME;
  logic        seq_last = 1'b0;
  logic        seq_abort = 1'b0;
  logic [1:0]  seq_acc_sel = 2'd0;
  logic [1:0]  seq_slv_sel = 2'd1;
  logic [1:0]  seq_app_sel = 2'd2;
  logic        seq_app_valid = 1'b0;
  logic [3:0]  seq_ncols = 4'd15;
  logic [5:0]  seq_nrows = 6'd34;
  logic [6:0]  seq_last_lines = 7'd48;
  logic        bist_active = 1'b0;
  logic [1:0]  bist_part = '0;
  logic [1:0]  bist_op = BIST_IDLE;
  logic        bist_port = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_bg = 1'b0;
  logic        bist_val = 1'b0;
  logic        bist_clear = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // OUTPUTS OF BOTH PARTITIONS
  `define PART_OUTPUTS(side) \
    logic        side``_sin_tready; \
    logic [59:0] side``_sout_tdata; \
    logic        side``_sout_tvalid; \
    logic        side``_sout_tuser; \
    logic        side``_sout_tlast; \
    logic [15:0] side``_xw_tx_data; \
    logic [5:0]  side``_xw_tx_row; \
    logic        side``_xw_tx_valid; \
    logic [15:0] side``_xe_tx_data; \
    logic [5:0]  side``_xe_tx_row; \
    logic        side``_xe_tx_valid; \
    logic [15:0] side``_cfg_rdata; \
    logic        side``_seq_done; \
    logic        side``_seq_conv; \
    logic        side``_seq_frame_done; \
    logic [4:0]  side``_bist_fail; \
    logic [15:0] side``_scan_out;

  `define PART_PORTS(side) \
    .clk (clk), .rst_n (rst_n), .part_id (part_id), \
    .sin_tdata (sin_tdata), .sin_tvalid (sin_tvalid), .sin_tuser (sin_tuser), .sin_tlast (sin_tlast), \
    .sin_tready (side``_sin_tready), \
    .sout_tdata (side``_sout_tdata), .sout_tvalid (side``_sout_tvalid), \
    .sout_tuser (side``_sout_tuser), .sout_tlast (side``_sout_tlast), \
    .xw_tx_data (side``_xw_tx_data), .xw_tx_row (side``_xw_tx_row), .xw_tx_valid (side``_xw_tx_valid), \
    .xw_rx_data (xw_rx_data), .xw_rx_row (xw_rx_row), .xw_rx_valid (xw_rx_valid), \
    .xe_tx_data (side``_xe_tx_data), .xe_tx_row (side``_xe_tx_row), .xe_tx_valid (side``_xe_tx_valid), \
    .xe_rx_data (xe_rx_data), .xe_rx_row (xe_rx_row), .xe_rx_valid (xe_rx_valid), \
    .cfg_wr (cfg_wr), .cfg_rd (cfg_rd), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata), \
    .cfg_rdata (side``_cfg_rdata), \
    .seq_cmd_valid (seq_cmd_valid), .seq_cmd (seq_cmd), .seq_last (seq_last), .seq_abort (seq_abort), \
    .seq_acc_sel (seq_acc_sel), .seq_slv_sel (seq_slv_sel), .seq_app_sel (seq_app_sel), \
    .seq_app_valid (seq_app_valid), .seq_ncols (seq_ncols), .seq_nrows (seq_nrows), \
    .seq_last_lines (seq_last_lines), \
    .seq_done (side``_seq_done), .seq_conv (side``_seq_conv), .seq_frame_done (side``_seq_frame_done), \
    .bist_active (bist_active), .bist_part (bist_part), .bist_op (bist_op), .bist_port (bist_port), \
    .bist_addr (bist_addr), .bist_bg (bist_bg), .bist_val (bist_val), .bist_clear (bist_clear), \
    .bist_fail (side``_bist_fail), \
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (side``_scan_out)

  `PART_OUTPUTS(gated)
  `PART_OUTPUTS(reference)

  irc_part         u_gated     (`PART_PORTS(gated));
  irc_part_release u_reference (`PART_PORTS(reference));

  always #(PERIOD / 2) clk = ~clk;

  // SRAM CONTENT
  // Both partitions start from the same random words in their macros, as
  // silicon starts from its own, so that a read of a word never written
  // carries a value and not an unknown that compares equal on both sides.
  `define PRELOAD(path, width) \
    for (int word = 0; word < 512; word++) begin \
      logic [width-1:0] value; \
      value = width'({$urandom, $urandom}); \
      u_gated.path[word] = value; \
      u_reference.path[word] = value; \
    end

  task automatic preload();
    `PRELOAD(u_blk0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory, 64)
    `PRELOAD(u_blk1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory, 64)
    `PRELOAD(u_blk2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory, 64)
    `PRELOAD(u_red.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, 32)
    `PRELOAD(u_black.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, 32)
  endtask

  // RUN SETTINGS
  int unsigned seed = 1;
  int          cycles = 200000;
  string       report_path = "lockstep.txt";
  int          cycle = 0;

  function automatic bit chance(int per_million);
    return ($urandom % 1000000) < per_million;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ACTIVITY, counted on the reference outputs and the stimulus
  int beats_out = 0;
  int done_pulses = 0;
  int conv_pulses = 0;
  int frame_dones = 0;
  int west_sends = 0;
  int east_sends = 0;
  int read_changes = 0;
  int fail_rises = 0;
  int reset_pulses = 0;
  int aborts = 0;
  int solves = 0;
  int random_commands = 0;
  int random_aborts = 0;
  int commands [8] = '{default: 0};
  int config_writes = 0;
  int config_reads = 0;
  int close_pairs = 0;
  int bist_writes = 0;
  int bist_reads = 0;
  int west_received = 0;
  int east_received = 0;
  int episodes = 0;

  // RESET PULSES
  // A pulse starts anywhere in the cycle and ends at least 0.6 ns away from a
  // rising edge, so that its release meets recovery in both partitions alike.
  bit reset_busy = 1'b0;
  bit reset_seen = 1'b0;

  task automatic reset_pulse();
    real start_offset;
    real end_offset;
    int  held;

    reset_busy = 1'b1;
    reset_pulses++;
    start_offset = real'(pick(200, 8400)) / 1000.0;
    end_offset = real'(pick(600, 8000)) / 1000.0;
    held = chance(300000) ? 0 : pick(1, 6);
    if (held == 0 && end_offset <= start_offset + 0.3) held = 1;
    #(start_offset) rst_n = 1'b0;
    reset_seen = 1'b1;
    if (held == 0) begin
      #(end_offset - start_offset) rst_n = 1'b1;
    end else begin
      repeat (held) @(posedge clk);
      #(end_offset) rst_n = 1'b1;
    end
    reset_busy = 1'b0;
  endtask

  // EPISODE SETTINGS
  typedef enum int {PIXEL_OFF, PIXEL_FRAME, PIXEL_RANDOM} pixel_mode_t;
  typedef enum int {COMMAND_OFF, COMMAND_SEQUENCE, COMMAND_RANDOM} command_mode_t;
  typedef enum int {CONFIG_OFF, CONFIG_SPARSE, CONFIG_CLOSE} config_mode_t;
  typedef enum int {BIST_OFF, BIST_MARCH, BIST_RANDOM} bist_mode_t;

  pixel_mode_t   pixel_mode = PIXEL_FRAME;
  command_mode_t command_mode = COMMAND_SEQUENCE;
  config_mode_t  config_mode = CONFIG_SPARSE;
  bist_mode_t    bist_mode = BIST_OFF;
  int            episode_left = 0;
  int            west_rate = 0;
  int            east_rate = 0;
  int            reset_rate = 0;
  int            gap_rate = 0;

  function automatic int exchange_rate();
    case (pick(0, 5))
      0:       return 0;
      1:       return 10000;
      2:       return 100000;
      3:       return 500000;
      4:       return 1000000;
      default: return 30000;
    endcase
  endfunction

  task automatic new_episode();
    int draw;

    episodes++;
    episode_left = pick(1000, 25000);
    draw = pick(0, 9);
    pixel_mode = draw < 6 ? PIXEL_FRAME : (draw < 9 ? PIXEL_RANDOM : PIXEL_OFF);
    draw = pick(0, 9);
    command_mode = draw < 6 ? COMMAND_SEQUENCE : (draw < 9 ? COMMAND_RANDOM : COMMAND_OFF);
    draw = pick(0, 9);
    config_mode = draw < 3 ? CONFIG_OFF : (draw < 6 ? CONFIG_SPARSE : CONFIG_CLOSE);
    draw = pick(0, 9);
    bist_mode = draw < 6 ? BIST_OFF : (draw < 9 ? BIST_MARCH : BIST_RANDOM);
    west_rate = exchange_rate();
    east_rate = exchange_rate();
    draw = pick(0, 19);
    reset_rate = draw < 12 ? 0 : (draw < 18 ? 200 : 2000);
    gap_rate = pick(0, 3) * 150000;
  endtask

  // PIXEL STREAM
  bit frame_streaming = 1'b0;
  int beat_in_line = 0;
  int line_in_frame = 0;
  int beats_per_line = 32;
  int lines_per_frame = 1;

  task automatic start_stream(int ncols, int nrows, int last_lines);
    frame_streaming = 1'b1;
    beat_in_line = 0;
    line_in_frame = 0;
    beats_per_line = 32 * (ncols == 0 ? 16 : ncols);
    lines_per_frame = 64 * (nrows - 1) + last_lines;
    if (lines_per_frame < 1) lines_per_frame = 1;
    if (chance(100000)) lines_per_frame += pick(1, 40);
    if (lines_per_frame * beats_per_line > 40000) lines_per_frame = 40000 / beats_per_line;
  endtask

  task automatic drive_pixels();
    sin_tdata <= {$urandom, $urandom};
    case (pixel_mode)
      PIXEL_FRAME: begin
        if (frame_streaming && !chance(gap_rate)) begin
          sin_tvalid <= 1'b1;
          sin_tuser <= (beat_in_line == 0 && line_in_frame == 0);
          sin_tlast <= (beat_in_line == beats_per_line - 1);
          beat_in_line++;
          if (beat_in_line == beats_per_line) begin
            beat_in_line = 0;
            line_in_frame++;
            if (line_in_frame == lines_per_frame) frame_streaming = 1'b0;
          end
        end else begin
          sin_tvalid <= 1'b0;
          sin_tuser <= chance(5000);
          sin_tlast <= chance(5000);
        end
      end
      PIXEL_RANDOM: begin
        sin_tvalid <= chance(1000000 - gap_rate);
        sin_tuser <= chance(5000);
        sin_tlast <= chance(pick(0, 1) ? 3000 : 50000);
      end
      default: begin
        sin_tvalid <= 1'b0;
        sin_tuser <= chance(5000);
        sin_tlast <= chance(5000);
      end
    endcase
    if (pixel_mode == PIXEL_FRAME && command_mode != COMMAND_SEQUENCE && !frame_streaming && chance(2000)) begin
      start_stream(int'(seq_ncols), int'(seq_nrows), int'(seq_last_lines));
    end
  endtask

  // SEQUENCE, in the sequencer's order, each command after the partition's done
  typedef enum int {SEQUENCE_IDLE, SEQUENCE_GAP_WAIT, SEQUENCE_DONE_WAIT, SEQUENCE_STREAM_WAIT} sequence_state_t;

  sequence_state_t sequence_state = SEQUENCE_IDLE;
  logic [2:0]      last_command = CMD_FRAME;
  logic [2:0]      next_command = CMD_FRAME;
  bit              solving = 1'b0;
  bit              drops_dirty = 1'b1;
  bit              converged = 1'b0;
  int              gap_left = 0;
  int              done_wait = 0;
  int              sweep_limit = 1;
  int              sweeps_left = 0;
  int              passes_left = 0;
  int              parameter_writes = 0;

  function automatic logic [2:0] following(logic [2:0] command);
    case (command)
      CMD_START:   return drops_dirty ? CMD_CLEAR : CMD_CURRENT;
      CMD_CLEAR:   return CMD_CURRENT;
      CMD_CURRENT: return CMD_RED;
      CMD_RED:     return CMD_BLACK;
      CMD_BLACK:   return (converged || sweeps_left <= 0) ? CMD_GAIN : CMD_RED;
      CMD_GAIN:    return (passes_left <= 0) ? CMD_APPLY : CMD_CURRENT;
      default:     return CMD_START;
    endcase
  endfunction

  task automatic issue(logic [2:0] command, logic last);
    seq_cmd_valid <= 1'b1;
    seq_cmd <= command;
    seq_last <= last;
    commands[command]++;
    last_command = command;
    converged = 1'b0;
  endtask

  task automatic abort_solve();
    seq_abort <= 1'b1;
    aborts++;
    solving = 1'b0;
    drops_dirty = 1'b1;
    sequence_state = SEQUENCE_GAP_WAIT;
    next_command = CMD_FRAME;
    gap_left = SEQUENCE_GAP;
  endtask

  // A frame command rotates the roles as the sequencer does and may change the
  // geometry. A new geometry is mostly small, so that frames and solves
  // complete, and a large one never stays for a second frame. The stream of a
  // frame ends after 40,000 beats, which cuts the large ones short.
  int frame_ncols = 15;
  int frame_nrows = 34;
  int frame_last_lines = 48;

  task automatic frame_command();
    logic [1:0] accumulate;

    accumulate = seq_app_sel;
    seq_app_sel <= seq_slv_sel;
    seq_slv_sel <= seq_acc_sel;
    seq_acc_sel <= accumulate;
    seq_app_valid <= chance(700000);
    if (chance(300000) || frame_ncols * frame_nrows > 12) begin
      frame_ncols = chance(800000) ? pick(1, 3) : pick(0, 15);
      frame_nrows = chance(800000) ? pick(1, 3) : pick(1, 34);
      frame_last_lines = chance(800000) ? pick(1, 8) : pick(1, 64);
      drops_dirty = 1'b1;
    end
    seq_ncols <= 4'(frame_ncols);
    seq_nrows <= 6'(frame_nrows);
    seq_last_lines <= 7'(frame_last_lines);
    issue(CMD_FRAME, 1'b0);
    solving = chance(850000);
    sweep_limit = pick(1, 6);
    passes_left = pick(1, 3);
    if (chance(500000)) parameter_writes = 3;
    if (solving) begin
      next_command = CMD_START;
      sequence_state = SEQUENCE_GAP_WAIT;
      gap_left = pick(1, 3);
    end else begin
      sequence_state = SEQUENCE_STREAM_WAIT;
    end
  endtask

  task automatic drive_sequence();
    seq_cmd_valid <= 1'b0;
    seq_abort <= 1'b0;
    seq_cmd <= chance(500000) ? 3'($urandom) : last_command;
    seq_last <= chance(500000) ? 1'($urandom) : seq_last;
    case (sequence_state)
      SEQUENCE_IDLE: begin
        frame_command();
        if (pixel_mode == PIXEL_FRAME) start_stream(frame_ncols, frame_nrows, frame_last_lines);
      end
      SEQUENCE_GAP_WAIT: begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (next_command == CMD_FRAME) begin
          sequence_state = SEQUENCE_IDLE;
        end else begin
          issue(next_command, next_command == CMD_CURRENT && passes_left == 1);
          if (next_command == CMD_CLEAR) drops_dirty = 1'b0;
          if (next_command == CMD_CURRENT) sweeps_left = sweep_limit;
          if (next_command == CMD_BLACK) sweeps_left--;
          if (next_command == CMD_GAIN) passes_left--;
          if (next_command == CMD_START) begin
            next_command = following(CMD_START);
            gap_left = SEQUENCE_GAP;
          end else begin
            sequence_state = SEQUENCE_DONE_WAIT;
            done_wait = 0;
          end
        end
      end
      SEQUENCE_DONE_WAIT: begin
        done_wait++;
        if (reference_seq_done === 1'b1) begin
          if (last_command == CMD_BLACK && reference_seq_conv === 1'b1) converged = 1'b1;
          if (last_command == CMD_APPLY) begin
            solves++;
            solving = 1'b0;
            sequence_state = SEQUENCE_STREAM_WAIT;
          end else begin
            next_command = following(last_command);
            sequence_state = SEQUENCE_GAP_WAIT;
            gap_left = chance(800000) ? SEQUENCE_GAP : pick(0, SEQUENCE_GAP);
          end
        end else if (done_wait > DONE_TIMEOUT || chance(50)) begin
          abort_solve();
        end
      end
      default: begin
        if (!frame_streaming || pixel_mode != PIXEL_FRAME) begin
          sequence_state = SEQUENCE_IDLE;
        end
      end
    endcase
    // Overrun, the stream ended with the solve still running
    if (solving && sequence_state == SEQUENCE_DONE_WAIT && pixel_mode == PIXEL_FRAME && !frame_streaming
        && chance(200)) begin
      abort_solve();
    end
  endtask

  task automatic drive_commands();
    case (command_mode)
      COMMAND_SEQUENCE: drive_sequence();
      COMMAND_RANDOM: begin
        seq_cmd_valid <= chance(100000);
        seq_cmd <= 3'($urandom);
        seq_last <= 1'($urandom);
        seq_abort <= chance(10000);
        if (chance(10000)) begin
          seq_acc_sel <= 2'($urandom);
          seq_slv_sel <= 2'($urandom);
          seq_app_sel <= 2'($urandom);
          frame_ncols = pick(0, 15);
          frame_nrows = pick(0, 40);
          frame_last_lines = pick(0, 127);
          seq_ncols <= 4'(frame_ncols);
          seq_nrows <= 6'(frame_nrows);
          seq_last_lines <= 7'(frame_last_lines);
        end
        if (chance(5000)) seq_app_valid <= ~seq_app_valid;
        sequence_state = SEQUENCE_IDLE;
      end
      default: begin
        seq_cmd_valid <= 1'b0;
        seq_abort <= 1'b0;
        seq_cmd <= 3'($urandom);
        sequence_state = SEQUENCE_IDLE;
      end
    endcase
    if (seq_cmd_valid === 1'b1 && command_mode == COMMAND_RANDOM) random_commands++;
    if (seq_abort === 1'b1 && command_mode == COMMAND_RANDOM) random_aborts++;
  endtask

  // CONFIGURATION
  // Close spacing reads and writes one address or its neighbour within a few
  // cycles, a read and a write in the same cycle among them.
  logic [6:0] config_address = '0;
  int         since_write = 100;

  function automatic logic [6:0] any_address();
    case (pick(0, 3))
      0:       return 7'(pick(0, 8'h5f));
      1:       return 7'(pick(8'h60, 8'h62));
      2:       return 7'(pick(8'h63, 8'h7f));
      default: return 7'($urandom);
    endcase
  endfunction

  task automatic drive_config();
    bit write;
    bit read;

    write = 1'b0;
    read = 1'b0;
    case (config_mode)
      CONFIG_SPARSE: begin
        write = chance(3000);
        read = chance(3000);
        if (write || read) config_address = any_address();
      end
      CONFIG_CLOSE: begin
        write = chance(350000);
        read = chance(450000);
        case (pick(0, 7))
          0, 1, 2: ;
          3:       config_address = config_address + 7'd1;
          4:       config_address = config_address - 7'd1;
          default: config_address = any_address();
        endcase
      end
      default: ;
    endcase
    if (parameter_writes > 0 && !read) begin
      write = 1'b1;
      config_address = CFG_THRESH - 7'(parameter_writes - 1);
      parameter_writes--;
    end
    cfg_wr <= write;
    cfg_rd <= read;
    cfg_addr <= (write || read) ? config_address : 7'($urandom);
    if (write && config_address == CFG_THRESH && chance(500000)) cfg_wdata <= 16'(pick(0, 64));
    else cfg_wdata <= 16'($urandom);
    config_writes += write;
    config_reads += read;
    if (read && since_write <= 2) close_pairs++;
    since_write = write ? 0 : since_write + 1;
  endtask

  // EXCHANGE from both neighbours, mostly on the rows of the mesh
  function automatic logic [5:0] exchange_row();
    if (chance(800000)) return 6'(pick(0, seq_nrows == 6'd0 ? 0 : int'(seq_nrows) - 1));
    if (chance(750000)) return 6'(pick(0, 33));
    return 6'(pick(34, 63));
  endfunction

  task automatic drive_exchange();
    xw_rx_valid <= chance(west_rate);
    xw_rx_row <= exchange_row();
    xw_rx_data <= 16'($urandom);
    xe_rx_valid <= chance(east_rate);
    xe_rx_row <= exchange_row();
    xe_rx_data <= 16'($urandom);
  endtask

  // MEMORY TEST
  // A march over a window of addresses clears, writes and reads it once or
  // twice for each port and background, mostly on this partition.
  typedef enum int {MARCH_CLEAR, MARCH_WRITE, MARCH_READ, MARCH_READ_INVERSE} march_step_t;

  march_step_t march_step = MARCH_CLEAR;
  logic [8:0]  march_base = '0;
  int          march_length = 8;
  int          march_index = 0;
  logic        march_value = 1'b0;

  task automatic march_next();
    march_index = 0;
    case (march_step)
      MARCH_CLEAR: march_step = MARCH_WRITE;
      MARCH_WRITE: march_step = MARCH_READ;
      MARCH_READ:  march_step = chance(500000) ? MARCH_READ_INVERSE : MARCH_CLEAR;
      default:     march_step = MARCH_CLEAR;
    endcase
    if (march_step == MARCH_CLEAR) begin
      {bist_port, bist_bg} <= {bist_port, bist_bg} + 2'd1;
      march_value = 1'($urandom);
      if (chance(300000)) begin
        march_base = 9'($urandom);
        march_length = pick(1, 64);
      end
      bist_part <= chance(900000) ? part_id : 2'($urandom);
    end
  endtask

  task automatic drive_bist();
    bist_clear <= 1'b0;
    case (bist_mode)
      BIST_MARCH: begin
        bist_active <= 1'b1;
        if (chance(250000)) begin
          bist_op <= BIST_IDLE;
          bist_addr <= 9'($urandom);
        end else begin
          case (march_step)
            MARCH_CLEAR: begin
              bist_op <= BIST_IDLE;
              bist_clear <= 1'b1;
              march_next();
            end
            MARCH_WRITE: begin
              bist_op <= BIST_WRITE;
              bist_val <= march_value;
              bist_addr <= march_base + 9'(march_index);
              bist_writes++;
            end
            default: begin
              bist_op <= BIST_READ;
              bist_val <= march_step == MARCH_READ ? march_value : ~march_value;
              bist_addr <= march_base + 9'(march_index);
              bist_reads++;
            end
          endcase
          if (march_step != MARCH_CLEAR) begin
            march_index++;
            if (march_index == march_length) march_next();
          end
        end
      end
      BIST_RANDOM: begin
        if (chance(20000)) bist_active <= ~bist_active;
        bist_part <= chance(500000) ? part_id : 2'($urandom);
        bist_op <= 2'($urandom);
        bist_port <= 1'($urandom);
        bist_addr <= 9'($urandom);
        bist_bg <= 1'($urandom);
        bist_val <= 1'($urandom);
        bist_clear <= chance(20000);
      end
      default: begin
        bist_active <= 1'b0;
        bist_part <= 2'($urandom);
        bist_op <= 2'($urandom);
        bist_addr <= 9'($urandom);
        bist_clear <= chance(2000);
      end
    endcase
  endtask

  // ONE CYCLE
  task automatic drive();
    if (episode_left == 0) new_episode();
    episode_left--;
    if (reset_seen && !reset_busy) begin
      reset_seen = 1'b0;
      frame_streaming = 1'b0;
      solving = 1'b0;
      drops_dirty = 1'b1;
      sequence_state = SEQUENCE_IDLE;
    end
    drive_pixels();
    drive_commands();
    drive_config();
    drive_exchange();
    drive_bist();
    test_mode <= chance(1000) ? ~test_mode : test_mode;
    scan_in <= 16'($urandom);
    if (!reset_busy && chance(reset_rate)) begin
      fork
        reset_pulse();
      join_none
    end
  endtask

  // COMPARISON, between the edges, of every output
  bit comparing = 1'b0;
  int compared = 0;
  int mismatches = 0;
  int unknown = 0;
  int reported = 0;
  int port_mismatches [string];
  int port_unknown [string];
  bit cycle_differs;
  bit cycle_unknown;

  `define COMPARE(port) \
    if (gated_``port !== reference_``port) begin \
      cycle_differs = 1'b1; \
      if (port_mismatches.exists(`"port`")) port_mismatches[`"port`"]++; \
      else port_mismatches[`"port`"] = 1; \
      if (reported < MAX_REPORTED) begin \
        reported++; \
        $display("MISMATCH cycle %0d at %0t: %s gated %h, release 1.4 %h", cycle, $realtime, `"port`", \
                 gated_``port, reference_``port); \
      end \
    end \
    if ($isunknown(reference_``port)) begin \
      cycle_unknown = 1'b1; \
      if (port_unknown.exists(`"port`")) port_unknown[`"port`"]++; \
      else port_unknown[`"port`"] = 1; \
    end

  always @(negedge clk) begin
    if (comparing) begin
      compared++;
      cycle_differs = 1'b0;
      cycle_unknown = 1'b0;
      `COMPARE(sin_tready)
      `COMPARE(sout_tdata)
      `COMPARE(sout_tvalid)
      `COMPARE(sout_tuser)
      `COMPARE(sout_tlast)
      `COMPARE(xw_tx_data)
      `COMPARE(xw_tx_row)
      `COMPARE(xw_tx_valid)
      `COMPARE(xe_tx_data)
      `COMPARE(xe_tx_row)
      `COMPARE(xe_tx_valid)
      `COMPARE(cfg_rdata)
      `COMPARE(seq_done)
      `COMPARE(seq_conv)
      `COMPARE(seq_frame_done)
      `COMPARE(bist_fail)
      `COMPARE(scan_out)
      mismatches += cycle_differs;
      unknown += cycle_unknown;
    end
  end

  logic [15:0] last_rdata = '0;
  logic [4:0]  last_fail = '0;

  always @(negedge clk) begin
    if (comparing && rst_n === 1'b1) begin
      beats_out += reference_sout_tvalid === 1'b1;
      done_pulses += reference_seq_done === 1'b1;
      conv_pulses += reference_seq_conv === 1'b1;
      frame_dones += reference_seq_frame_done === 1'b1;
      west_sends += reference_xw_tx_valid === 1'b1;
      east_sends += reference_xe_tx_valid === 1'b1;
      read_changes += reference_cfg_rdata !== last_rdata;
      fail_rises += $countones(reference_bist_fail & ~last_fail);
      west_received += xw_rx_valid === 1'b1;
      east_received += xe_rx_valid === 1'b1;
    end
    last_rdata = reference_cfg_rdata;
    last_fail = reference_bist_fail;
  end

  // REACH
  // A run whose stimulus missed any of these fails, whatever it compared.
  // Sends count only on the sides that part_id opens.
  function automatic string missed();
    string list;

    list = "";
    if (beats_out == 0) list = {list, " output beats"};
    if (done_pulses == 0) list = {list, " done"};
    if (conv_pulses == 0) list = {list, " converged"};
    if (frame_dones == 0) list = {list, " frame done"};
    if (part_id != 2'd0 && west_sends == 0) list = {list, " west sends"};
    if (part_id != 2'd3 && east_sends == 0) list = {list, " east sends"};
    if (read_changes == 0) list = {list, " configuration reads"};
    if (fail_rises == 0) list = {list, " memory test fails"};
    if (reset_pulses == 0) list = {list, " reset pulses"};
    if (aborts == 0) list = {list, " aborts"};
    if (solves == 0) list = {list, " complete solves"};
    if (close_pairs == 0) list = {list, " close configuration pairs"};
    if (bist_reads == 0) list = {list, " memory test reads"};
    return list;
  endfunction

  // RUN
  initial begin
    int    file;
    int    part;
    string ports;
    string unknown_ports;
    string reach;
    string verdict;
    string registers;

    registers = $isunknown(u_reference.cfg_wr_q) ? "X" : "0";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("report=%s", report_path));
    part = int'(seed % 4);
    void'($value$plusargs("part=%d", part));
    void'($urandom(seed));
    part_id = 2'(part);
    preload();

    // The run starts in reset at time zero, as the top's bench does. That
    // reset has no falling edge, so each register takes it on a clock edge.
    repeat (8) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    comparing = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      drive();
    end
    @(negedge clk);
    #(PERIOD / 8);

    ports = "";
    unknown_ports = "";
    foreach (port_mismatches[name]) ports = {ports, $sformatf(" %s %0d", name, port_mismatches[name])};
    foreach (port_unknown[name]) unknown_ports = {unknown_ports, $sformatf(" %s %0d", name, port_unknown[name])};
    reach = missed();
    verdict = (mismatches == 0 && compared >= cycles && reach == "") ? "PASS" : "FAIL";

    file = $fopen(report_path, "w");
    if (file == 0) $fatal(1, "cannot write %s", report_path);
    $fdisplay(file, "%s seed %0d part_id %0d, registers from %s: %0d cycles compared, %0d mismatches, %0d with unknown reference outputs",
              verdict, seed, part, registers, compared, mismatches, unknown);
    if (ports != "") $fdisplay(file, "  mismatches by port:%s", ports);
    if (unknown_ports != "") $fdisplay(file, "  cycles with unknown reference outputs by port:%s", unknown_ports);
    if (reach != "") $fdisplay(file, "  not reached:%s", reach);
    $fdisplay(file, "  reference: %0d output beats, %0d done, %0d converged, %0d frame done, %0d west and %0d east sends, %0d read data changes, %0d memory test fail rises",
              beats_out, done_pulses, conv_pulses, frame_dones, west_sends, east_sends, read_changes, fail_rises);
    $fdisplay(file, "  stimulus: %0d episodes, %0d reset pulses, sequenced commands %0d %0d %0d %0d %0d %0d %0d %0d (FRAME to APPLY), %0d solves to APPLY's done, %0d aborts",
              episodes, reset_pulses, commands[0], commands[1], commands[2], commands[3], commands[4],
              commands[5], commands[6], commands[7], solves, aborts);
    $fdisplay(file, "  stimulus: %0d random commands and %0d random aborts", random_commands, random_aborts);
    $fdisplay(file, "  stimulus: %0d configuration writes, %0d reads, %0d reads within two cycles of a write, %0d west and %0d east receives, %0d memory test writes, %0d reads",
              config_writes, config_reads, close_pairs, west_received, east_received, bist_writes, bist_reads);
    $fclose(file);
    $display("LOCKSTEP %s seed %0d part_id %0d: %0d cycles compared, %0d mismatches", verdict, seed, part, compared,
             mismatches);
    $finish;
  end

endmodule
