// Frame role rotation and solve sequencing for the four partitions.
module irc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,           // test enable of the clock gates

  input  logic        frame_pulse,       // synchronized rising edge of frame_sync
  input  logic        solve_en,
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic [7:0]  sweep_limit,
  input  logic [2:0]  pass_limit,
  input  logic        clear_overrun,
  input  logic        bist_start,        // one-cycle pulse
  input  logic        bist_busy,

  output logic        seq_cmd_valid,
  output logic [2:0]  seq_cmd,
  output logic        seq_last,
  output logic        seq_abort,
  output logic [1:0]  acc_sel,
  output logic [1:0]  slv_sel,
  output logic [1:0]  app_sel,
  output logic        app_valid,
  output logic [3:0]  ncols,
  output logic [5:0]  nrows,
  output logic [6:0]  last_lines,

  input  logic [3:0]  part_done,
  input  logic [3:0]  part_conv,
  input  logic [3:0]  part_frame_done,

  output logic [2:0]  valid_flags,
  output logic [2:0]  accum_flags,
  output logic        solving,
  output logic        overrun,
  output logic [11:0] active_width,
  output logic [11:0] active_height,
  output logic [15:0] last_sweeps
);

  import irc_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,                                // aborted at frame_sync, frame command pending
    FIRST,                               // frame command issued, solve starts next
    RUN
  } state_t;

  state_t     state;
  logic [3:0] done_seen;
  logic [3:0] conv_seen;
  logic [2:0] gap;
  logic [3:0] frame_seen;
  logic       frame_tested;              // memory test busy during the frame
  logic       drops_dirty;
  logic [7:0] sweep_max;
  logic [7:0] sweep_left;
  logic [2:0] pass_left;
  logic [9:0] sweep_count;
  logic [9:0] sweeps_done;

  // COMMAND COMPLETION
  // A command is complete once every partition has reported done. The next
  // one leaves 8 cycles after the last done, so the edge exchange has landed.
  logic done_all;
  logic step;
  logic finish;

  assign done_all = &(done_seen | part_done);
  assign step = done_all && (gap == 3'd7);
  assign finish = (state == RUN) && (seq_cmd == CMD_APPLY) && done_all;

  // NEXT SOLVE COMMAND
  logic       converged;
  logic       issue;
  logic [2:0] next_cmd;

  assign converged = &conv_seen;
  assign issue = (state == FIRST) || ((state == RUN) && step);

  always_comb begin
    case (seq_cmd)
      CMD_START:   next_cmd = drops_dirty ? CMD_CLEAR : CMD_CURRENT;
      CMD_CLEAR:   next_cmd = CMD_CURRENT;
      CMD_CURRENT: next_cmd = CMD_RED;
      CMD_RED:     next_cmd = CMD_BLACK;
      CMD_BLACK:   next_cmd = (converged || sweep_left == 8'd0) ? CMD_GAIN : CMD_RED;
      CMD_GAIN:    next_cmd = (pass_left == 3'd0) ? CMD_APPLY : CMD_CURRENT;
      default:     next_cmd = CMD_START;
    endcase
  end

  // FRAME COMMAND
  logic       solve_active;
  logic       frame_edge;
  logic       swap_only;
  logic [1:0] next_acc;
  logic [1:0] next_slv;
  logic [1:0] next_app;
  logic       frame_complete;
  logic       size_changed;
  logic [2:0] accum_kept;
  logic [2:0] valid_kept;
  logic [2:0] accum_next;
  logic [2:0] valid_next;
  logic       solve_go;

  // After an overrun abort the frame command waits the same 8 cycles, so that the
  // aborted walk has stopped writing before its SRAM changes role.
  assign solve_active = (state == FIRST) || (state == RUN);
  assign frame_edge = ((state == IDLE) && frame_pulse) || ((state == HOLD) && step);
  assign swap_only = (state == HOLD);

  assign next_acc = swap_only ? slv_sel : app_sel;
  assign next_slv = acc_sel;
  assign next_app = swap_only ? app_sel : slv_sel;

  assign frame_complete = &(frame_seen | part_frame_done) && !frame_tested && !bist_busy && !bist_start;
  assign size_changed = (frame_width[11:8] != ncols) || (frame_height != active_height);

  assign accum_kept = size_changed ? 3'd0 : accum_flags | ({2'd0, frame_complete} << acc_sel);
  assign valid_kept = size_changed ? 3'd0 : valid_flags;
  assign accum_next = accum_kept & ~(3'd1 << next_acc);
  assign valid_next = valid_kept & ~(3'd1 << next_acc);

  // The accumulated flag already excludes a memory test during the frame. A
  // start in the cycle of the frame command meets flags that clear only in the
  // next cycle, so it keeps the solve from starting itself.
  assign solve_go = accum_next[next_slv] && solve_en && !bist_start;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      seq_cmd_valid <= 1'b0;
      seq_cmd <= CMD_FRAME;
      seq_last <= 1'b0;
      seq_abort <= 1'b0;
      done_seen <= '0;
      conv_seen <= '0;
      gap <= '0;
      drops_dirty <= 1'b1;
      overrun <= 1'b0;
    end else begin
      seq_cmd_valid <= 1'b0;
      seq_abort <= 1'b0;
      done_seen <= done_seen | part_done;
      conv_seen <= conv_seen | part_conv;
      if (done_all) begin
        gap <= gap + 3'd1;
      end

      case (state)
        IDLE, HOLD: begin
          if (frame_edge) begin
            seq_cmd_valid <= 1'b1;
            seq_cmd <= CMD_FRAME;
            seq_last <= 1'b0;
            state <= solve_go ? FIRST : IDLE;
          end
        end
        FIRST, RUN: begin
          if (finish) begin
            state <= IDLE;
          end else if (issue) begin
            seq_cmd_valid <= 1'b1;
            seq_cmd <= next_cmd;
            done_seen <= '0;
            conv_seen <= '0;
            gap <= '0;
            state <= RUN;
            case (next_cmd)
              CMD_CLEAR: begin
                drops_dirty <= 1'b0;
              end
              // START needs no done: it only latches the solver parameters.
              CMD_START: begin
                done_seen <= '1;
              end
              CMD_CURRENT: begin
                seq_last <= (pass_left == 3'd1);
              end
              default: begin
              end
            endcase
          end
        end
      endcase

      // Abort on an overrun or a memory test start, then clear the drops.
      if (solve_active && (frame_pulse || bist_start)) begin
        seq_abort <= 1'b1;
        seq_cmd_valid <= 1'b0;
        drops_dirty <= 1'b1;
        done_seen <= '1;
        gap <= '0;
        state <= frame_pulse ? HOLD : IDLE;
      end
      if (bist_start || (frame_edge && size_changed)) begin
        drops_dirty <= 1'b1;
      end

      if (solve_active && frame_pulse) begin
        overrun <= 1'b1;
      end else if (clear_overrun) begin
        overrun <= 1'b0;
      end
    end
  end

  // SOLVE COUNTERS
  // Each gate below also opens while rst_n is low. A reset that is already low at
  // time zero has no falling edge, and a simulator then applies it to a register
  // only on a clock edge.
  logic solve_load;
  logic solve_clk;

  assign solve_load = !rst_n || issue || finish;

  irc_clock_gate u_solve_gate (
    .clk     (clk),
    .enable  (solve_load),
    .scan_en (scan_en),
    .gclk    (solve_clk)
  );

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_max <= '0;
      sweep_left <= '0;
      pass_left <= '0;
      sweep_count <= '0;
      sweeps_done <= '0;
    end else if (finish) begin
      sweeps_done <= sweep_count;
    end else begin
      case (next_cmd)
        CMD_START: begin
          sweep_max <= sweep_limit;
          pass_left <= pass_limit;
          sweep_count <= '0;
        end
        CMD_CURRENT: begin
          sweep_left <= sweep_max;
        end
        CMD_BLACK: begin
          sweep_left <= sweep_left - 8'd1;
          sweep_count <= sweep_count + 10'd1;
        end
        CMD_GAIN: begin
          pass_left <= pass_left - 3'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // ROLES AND GEOMETRY
  logic frame_load;
  logic frame_clk;

  assign frame_load = !rst_n || frame_edge;

  irc_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_sel <= 2'd0;
      slv_sel <= 2'd1;
      app_sel <= 2'd2;
      ncols <= 4'd15;
      nrows <= 6'd34;
      active_height <= 12'd2160;
    end else begin
      acc_sel <= next_acc;
      slv_sel <= next_slv;
      app_sel <= next_app;
      ncols <= frame_width[11:8];
      nrows <= frame_height[11:6] + {5'd0, |frame_height[5:0]};
      active_height <= frame_height;
    end
  end

  // FLAGS
  // Setting an accumulated flag that is already set changes nothing, so a
  // complete frame opens the gate only while its flag is still clear.
  logic [2:0] accum_new;
  logic       flags_load;
  logic       flags_clk;

  assign accum_new = ({2'd0, frame_complete} << acc_sel) & ~accum_flags;
  assign flags_load = !rst_n || frame_edge || finish || bist_start || bist_busy || (|part_frame_done) ||
                      (|accum_new);

  irc_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  (flags_load),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
      valid_flags <= '0;
      accum_flags <= '0;
      frame_seen <= '0;
      frame_tested <= 1'b0;
    end else begin
      frame_seen <= frame_seen | part_frame_done;
      frame_tested <= frame_tested | bist_busy | bist_start;

      if (frame_edge) begin
        app_valid <= valid_next[next_app] && !bist_start;
        valid_flags <= valid_next;
        accum_flags <= accum_next;
        frame_seen <= '0;
        frame_tested <= bist_busy | bist_start;
      end

      if (frame_complete && !frame_edge) begin
        accum_flags[acc_sel] <= 1'b1;
      end

      if (finish) begin
        valid_flags[slv_sel] <= 1'b1;
      end

      if (bist_start) begin
        valid_flags <= '0;
        accum_flags <= '0;
        app_valid <= 1'b0;
      end
    end
  end

  assign last_lines = {~|active_height[5:0], active_height[5:0]};
  assign active_width = {ncols, 8'd0};
  assign solving = (state == RUN);
  assign last_sweeps = {6'd0, sweeps_done};

endmodule
