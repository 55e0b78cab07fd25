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
  logic        beat_frame_end;
  logic [8:0]  beat_addr;
  logic [12:0] beat_x_q;
  logic [14:0] beat_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_keep <= 1'b0;
      beat_end <= 1'b0;
      beat_frame_end <= 1'b0;
      beat_addr <= '0;
      beat_x_q <= '0;
      beat_q_q <= '0;
    end else begin
      beat_keep <= beat && (column < ncols);
      beat_end <= segment_end;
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

  // SEGMENT REGISTER, a kept segment in the cycle after its end
  logic        pending_valid;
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
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_load;
      if (frame_start || beat_end) begin
        segment_x <= '0;
        segment_q <= '0;
      end else if (beat_keep) begin
        segment_x <= segment_x_next;
        segment_q <= segment_q_next;
      end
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

  // UPDATE SLOTS
  // Segment ends can come on every cycle, while an update takes a read and a
  // write of the one SRAM port. A segment is therefore added into the slot that
  // holds its record until that slot forms its write, and takes a new slot
  // otherwise. At most four records are touched within 32 cycles and a slot
  // lives at most ten cycles, so four slots never run out, and a slot sums at
  // most 43 beats. Slots issue and write in order, each write three cycles
  // after its issue, and a read issues only when no write is formed.
  localparam int SLOTS = 4;

  logic [SLOTS-1:0] slot_valid;
  logic [8:0]       slot_addr  [SLOTS];
  logic [18:0]      slot_s1    [SLOTS];
  logic [20:0]      slot_s2    [SLOTS];
  logic [1:0]       slot_tail;           // next slot to take a record
  logic [1:0]       slot_issue;          // next slot to read
  logic [1:0]       slot_head;           // oldest slot, the next to write
  logic [2:0]       issued;              // bit k: a slot issued k + 1 cycles ago

  logic             forming;             // head slot forms its write
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_load;
  logic [18:0]      added_s1   [SLOTS];
  logic [20:0]      added_s2   [SLOTS];
  logic             issue;
  logic             record_read;
  logic             slot_clk;

  assign forming = issued[2];

  // Each slot has its own adder, so that the address compare only selects.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_match[slot] = slot_valid[slot] && (slot_addr[slot] == pending_addr)
                         && !(forming && slot_head == 2'(slot));
      added_s1[slot] = slot_s1[slot] + {1'b0, pending_x};
      added_s2[slot] = slot_s2[slot] + {1'b0, pending_q};
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_load[slot] = pending_valid && (slot_match[slot] || (slot_match == '0 && slot_tail == 2'(slot)));
    end
  end

  assign issue = slot_valid[slot_issue] && !forming;
  assign record_read = issue;

  irc_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (pending_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_addr[slot] <= '0;
        slot_s1[slot] <= '0;
        slot_s2[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_load[slot]) begin
          if (slot_match[slot]) begin
            slot_s1[slot] <= added_s1[slot];
            slot_s2[slot] <= added_s2[slot];
          end else begin
            slot_addr[slot] <= pending_addr;
            slot_s1[slot] <= {1'b0, pending_x};
            slot_s2[slot] <= {1'b0, pending_q};
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_tail <= '0;
      slot_issue <= '0;
      slot_head <= '0;
      issued <= '0;
    end else begin
      issued <= {issued[1:0], issue};
      if (issue) begin
        slot_issue <= slot_issue + 2'd1;
      end
      if (forming) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head <= slot_head + 2'd1;
      end
      if (pending_valid && slot_match == '0) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_tail <= slot_tail + 2'd1;
      end
    end
  end

  // ZERO FILL
  // Every record of the frame's size is written with zero sums before its
  // block row starts: rows 0 and 1 after the frame command, which the
  // interface places at least 64 cycles ahead of the first beat, and row
  // r + 1 while row r streams. Every segment is then added to its record, and
  // a record that no beat of the frame reaches holds zero sums. A fill write
  // takes a cycle in which the port neither reads nor writes for a slot, so the
  // slots keep their timing. A slot takes two port cycles and every segment of
  // its record until its write forms, so a record takes a new slot at most
  // once in four cycles, and a record beyond column 0 at most once a line of
  // 33 beats or more. The 64 or more cycles of a block row's 64 lines thus
  // leave over 20 free port cycles for the 15 or fewer fill writes.
  logic       fill_active;
  logic [5:0] fill_row;
  logic [3:0] fill_col;
  logic [8:0] fill_base;                 // fill_row * 15
  logic       fill_go;

  assign fill_go = fill_active && ({1'b0, fill_row} <= {1'b0, row} + 7'd1) && !forming && !record_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_row <= '0;
      fill_col <= '0;
      fill_base <= '0;
    end else if (frame_start) begin
      fill_active <= 1'b1;
      fill_row <= '0;
      fill_col <= '0;
      fill_base <= '0;
    end else if (fill_go) begin
      if (fill_col == ncols - 4'd1) begin
        fill_col <= '0;
        fill_row <= fill_row + 6'd1;
        fill_base <= fill_base + 9'd15;
        if (fill_row == nrows - 6'd1) begin
          fill_active <= 1'b0;
        end
      end else begin
        fill_col <= fill_col + 4'd1;
      end
    end
  end

  // RECORD WRITE, from the read data of three cycles before
  logic [18:0] head_s1;
  logic [20:0] head_s2;
  logic [23:0] merged_s1;
  logic [25:0] merged_s2;
  logic        frame_pending;            // last line of the frame taken, writes outstanding
  logic        port_load;
  logic        port_clk;

  assign head_s1 = slot_s1[slot_head];
  assign head_s2 = slot_s2[slot_head];
  assign port_load = forming || record_read || fill_go || mem_req;

  assign merged_s1 = mem_rdata[23:0] + {5'd0, head_s1};
  assign merged_s2 = mem_rdata[49:24] + {5'd0, head_s2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      if (beat_frame_end) begin
        frame_pending <= 1'b1;
      end else if (frame_pending && !pending_valid && slot_valid == '0 && !fill_active) begin
        frame_pending <= 1'b0;
        frame_done <= 1'b1;
      end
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
      if (forming) begin
        mem_req <= 1'b1;
        mem_we <= 1'b1;
        mem_addr <= slot_addr[slot_head];
        mem_wdata <= {2'd0, 12'(irc_pkg::UNITY), merged_s2, merged_s1};
      end else if (record_read) begin
        mem_req <= 1'b1;
        mem_addr <= slot_addr[slot_issue];
      end else if (fill_go) begin
        mem_req <= 1'b1;
        mem_we <= 1'b1;
        mem_addr <= fill_base + {5'd0, fill_col};
        mem_wdata <= {2'd0, 12'(irc_pkg::UNITY), 50'd0};
      end
    end
  end

endmodule
