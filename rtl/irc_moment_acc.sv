// Block moment accumulator over 64-pixel line segments.
module irc_moment_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,           // test enable of the clock gates

  input  logic        frame_start,       // CMD_FRAME from the sequencer
  input  logic [3:0]  ncols,
  input  logic [5:0]  nrows,
  input  logic [6:0]  last_lines,

  input  logic        est_valid,
  input  logic        est_last,
  input  logic [59:0] est_x,
  input  logic [71:0] est_sq,

  output logic        mem_req,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  output logic        frame_done         // one-cycle pulse after the last record write
);

  // BEAT SUMS
  logic [10:0] x_pair [3];
  logic [12:0] q_pair [3];
  logic [12:0] beat_x;
  logic [14:0] beat_q;

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    assign x_pair[pair] = {1'b0, est_x[20*pair +: 10]} + {1'b0, est_x[20*pair+10 +: 10]};
    assign q_pair[pair] = {1'b0, est_sq[24*pair +: 12]} + {1'b0, est_sq[24*pair+12 +: 12]};
  end

  assign beat_x = {1'b0, x_pair[0]} + {1'b0, x_pair[1]} + {2'd0, x_pair[2]};
  assign beat_q = {1'b0, q_pair[0]} + {1'b0, q_pair[1]} + {2'd0, q_pair[2]};

  // POSITION OF THE INCOMING BEAT
  logic       active;                    // inside lines 0 to H - 1 of a frame
  logic [4:0] segment_beat;
  logic [3:0] column;                    // saturates at 15, which is never below ncols
  logic [5:0] block_line;
  logic [5:0] row;
  logic [8:0] row_base;                  // row * 15
  logic       beat;
  logic       segment_end;
  logic       last_line;
  logic       line_load;
  logic       line_clk;

  assign beat = est_valid && active;
  assign segment_end = beat && (est_last || segment_beat == 5'd31);
  assign last_line = (row == nrows - 6'd1) && ({1'b0, block_line} == last_lines - 7'd1);
  assign line_load = frame_start || (beat && est_last);

  // The gates also open while rst_n is low, so that the flops behind them take
  // their reset on a clock edge too, as a simulation that starts in reset needs.
  irc_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_beat <= '0;
      column <= '0;
    end else if (frame_start) begin
      segment_beat <= '0;
      column <= '0;
    end else if (beat) begin
      segment_beat <= est_last ? 5'd0 : segment_beat + 5'd1;
      if (est_last) begin
        column <= '0;
      end else if (segment_beat == 5'd31 && column != 4'd15) begin
        column <= column + 4'd1;
      end
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      block_line <= '0;
      row <= '0;
      row_base <= '0;
    end else if (frame_start) begin
      active <= 1'b1;
      block_line <= '0;
      row <= '0;
      row_base <= '0;
    end else begin
      block_line <= block_line + 6'd1;
      if (block_line == 6'd63) begin
        row <= row + 6'd1;
        row_base <= row_base + 9'd15;
      end
      if (last_line) begin
        active <= 1'b0;
      end
    end
  end

  // STAGE 1
  logic        beat_keep;                // beat of a column below ncols
  logic        beat_end;
  logic        beat_first;               // first line of a block row
  logic        beat_frame_end;
  logic [8:0]  beat_addr;
  logic [12:0] beat_x_q;
  logic [14:0] beat_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_keep <= 1'b0;
      beat_end <= 1'b0;
      beat_first <= 1'b0;
      beat_frame_end <= 1'b0;
      beat_addr <= '0;
      beat_x_q <= '0;
      beat_q_q <= '0;
    end else begin
      beat_keep <= beat && (column < ncols);
      beat_end <= segment_end;
      beat_first <= (block_line == 6'd0);
      beat_frame_end <= beat && est_last && last_line;
      beat_addr <= row_base + {5'd0, column};
      beat_x_q <= beat_x;
      beat_q_q <= beat_q;
    end
  end

  // SEGMENT SUMS
  logic [17:0] segment_x;
  logic [19:0] segment_q;
  logic [17:0] segment_x_next;
  logic [19:0] segment_q_next;

  assign segment_x_next = segment_x + {5'd0, beat_x_q};
  assign segment_q_next = segment_q + {5'd0, beat_q_q};

  // A kept segment holds its sums in pending_* until its write three cycles later.
  // Lines of 32 ncols beats end kept segments 32 beats apart, and only a line that
  // ends one to three beats into a kept column could overlap two updates.
  logic [17:0] pending_x;
  logic [19:0] pending_q;
  logic [8:0]  pending_addr;
  logic        pending_load;
  logic        pending_clk;

  assign pending_load = beat_end && beat_keep && !frame_start;

  irc_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (pending_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_x <= '0;
      segment_q <= '0;
    end else if (frame_start || beat_end) begin
      segment_x <= '0;
      segment_q <= '0;
    end else if (beat_keep) begin
      segment_x <= segment_x_next;
      segment_q <= segment_q_next;
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_x <= '0;
      pending_q <= '0;
      pending_addr <= '0;
    end else begin
      pending_x <= segment_x_next;
      pending_q <= segment_q_next;
      pending_addr <= beat_addr;
    end
  end

  // RECORD UPDATE, read two cycles ahead of the merge
  logic [2:0]  update_write;             // stages 2 to 4 of a kept segment
  logic [2:0]  update_first;
  logic [2:0]  update_frame_end;
  logic        write_frame_end;
  logic [23:0] merged_s1;
  logic [25:0] merged_s2;
  logic        record_read;
  logic        port_load;
  logic        port_clk;

  assign record_read = beat_end && beat_keep && !beat_first;
  assign port_load = update_write[2] || record_read || mem_req;

  always_comb begin
    if (update_first[2]) begin
      merged_s1 = {6'd0, pending_x};
      merged_s2 = {6'd0, pending_q};
    end else begin
      merged_s1 = mem_rdata[23:0] + {6'd0, pending_x};
      merged_s2 = mem_rdata[49:24] + {6'd0, pending_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_write <= '0;
      update_first <= '0;
      update_frame_end <= '0;
      write_frame_end <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      update_write <= {update_write[1:0], beat_end && beat_keep};
      update_first <= {update_first[1:0], beat_first};
      update_frame_end <= {update_frame_end[1:0], beat_frame_end};
      write_frame_end <= update_frame_end[2];
      frame_done <= write_frame_end;
    end
  end

  // SRAM PORT
  // The port registers hold zero between accesses, and mem_req stays high
  // through the edge that clears them.
  irc_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
    end else begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
      if (update_write[2]) begin
        mem_req <= 1'b1;
        mem_we <= 1'b1;
        mem_addr <= pending_addr;
        mem_wdata <= {2'd0, 12'(irc_pkg::UNITY), merged_s2, merged_s1};
      end else if (record_read) begin
        mem_req <= 1'b1;
        mem_addr <= beat_addr;
      end
    end
  end

endmodule
