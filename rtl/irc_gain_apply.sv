// Bilinear gain interpolation and subpixel correction.
module irc_gain_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,           // test enable of the clock gates

  input  logic        frame_start,
  input  logic        app_valid,         // apply SRAM holds solved gains
  input  logic [3:0]  ncols,
  input  logic [5:0]  nrows,
  input  logic [6:0]  last_lines,

  input  logic        beat_valid,        // beat at the partition port this cycle
  input  logic        beat_last,

  input  logic        pix_valid,         // partition input register
  input  logic        pix_user,
  input  logic        pix_last,
  input  logic [59:0] pix_data,

  output logic        mem_req,
  output logic [8:0]  mem_addr,
  input  logic [63:0] mem_rdata,

  output logic        out_valid,         // partition output register
  output logic        out_user,
  output logic        out_last,
  output logic [59:0] out_data
);

  // A line is stored as the slopes between its column values, D(k) = G(k + 1) - G(k)
  // for k = -1 to ncols - 1 in entry k + 1, and the sum G(-1) + G(0). The pixel gain
  // then follows from one running sum 64 g = 64 G(k) + D(k) t, t counting pixels
  // from the centre of block k, and a new slope at every block centre.
  logic signed [12:0] slope     [2][16];
  logic [12:0]        start_sum [2];

  logic line_taken;                      // beat with beat_last at the port

  assign line_taken = beat_valid && beat_last;

  // LINE FETCH
  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_ROWS,
    FETCH_BASES,
    FETCH_READ,
    FETCH_DRAIN
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [1:0]   free_buffers;
  logic         fill;                    // buffer being written
  logic [5:0]   line_row;                // line being fetched, y >> 6
  logic [5:0]   line_offset;             // y & 63
  logic [5:0]   row_a;
  logic [5:0]   row_b;
  logic [8:0]   base_a;
  logic [8:0]   base_b;
  logic [5:0]   weight;                  // t of the line
  logic [3:0]   fetch_column;
  logic [1:0]   fetch_phase;
  logic         fetch_start;
  logic         fetch_done;
  logic [5:0]   row_limit;
  logic [6:0]   row_a_raw;
  logic [6:0]   row_b_raw;
  logic         fetch_load;
  logic         fetch_clk;

  assign fetch_start = (fetch_state == FETCH_IDLE) && app_valid && (free_buffers != 2'd0);
  assign row_limit = nrows - 6'd1;
  assign row_a_raw = line_offset[5] ? {1'b0, line_row} : {1'b0, line_row} - {6'd0, line_row != 6'd0};
  assign row_b_raw = line_offset[5] ? {1'b0, line_row} + 7'd1 : {1'b0, line_row};

  // The default arm of the state case below also takes the unused codes.
  assign fetch_load = frame_start || fetch_state == FETCH_ROWS || fetch_state == FETCH_BASES
                   || (fetch_state >= FETCH_DRAIN && fetch_done);

  // The gates also open while rst_n is low, so that the flops behind them take
  // their reset on a clock edge too, as a simulation that starts in reset needs.
  irc_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (fetch_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
      line_row <= '0;
      line_offset <= '0;
      row_a <= '0;
      row_b <= '0;
      base_a <= '0;
      base_b <= '0;
      weight <= '0;
    end else if (frame_start) begin
      fill <= 1'b0;
      line_row <= '0;
      line_offset <= '0;
    end else if (fetch_state == FETCH_ROWS) begin
      row_a <= (row_a_raw > {1'b0, row_limit}) ? row_limit : row_a_raw[5:0];
      row_b <= (row_b_raw > {1'b0, row_limit}) ? row_limit : row_b_raw[5:0];
      weight <= {~line_offset[5], line_offset[4:0]};
    end else if (fetch_state == FETCH_BASES) begin
      base_a <= 9'({row_a, 4'd0} - {4'd0, row_a});
      base_b <= 9'({row_b, 4'd0} - {4'd0, row_b});
    end else begin
      // Line complete, the one other case that opens the gate. The count stops
      // at row 63, beyond every nrows, so that any later line keeps the clamped rows.
      fill <= ~fill;
      if ({line_row, line_offset} != 12'hfff) begin
        {line_row, line_offset} <= {line_row, line_offset} + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      free_buffers <= 2'd2;
      fetch_column <= '0;
      fetch_phase <= '0;
    end else if (frame_start) begin
      fetch_state <= FETCH_IDLE;
      free_buffers <= 2'd2;
    end else begin
      if (fetch_start && !line_taken) begin
        free_buffers <= free_buffers - 2'd1;
      end else if (line_taken && !fetch_start && free_buffers != 2'd2) begin
        free_buffers <= free_buffers + 2'd1;
      end

      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch_state <= FETCH_ROWS;
          end
        end
        FETCH_ROWS: begin
          fetch_state <= FETCH_BASES;
        end
        FETCH_BASES: begin
          fetch_column <= '0;
          fetch_phase <= '0;
          fetch_state <= FETCH_READ;
        end
        FETCH_READ: begin
          fetch_phase <= fetch_phase + 2'd1;
          if (fetch_phase == 2'd3) begin
            if (fetch_column == ncols - 4'd1) begin
              fetch_state <= FETCH_DRAIN;
            end else begin
              fetch_column <= fetch_column + 4'd1;
            end
          end
        end
        default: begin
          if (fetch_done) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // RECORD READS, two a column in a four-cycle slot
  logic       read_a;
  logic       read_b;
  logic [6:0] slot_valid;                // bit k: k cycles after the first read of a column
  logic [4:0] slot_first;
  logic [6:0] slot_last;
  logic       request_load;
  logic       request_clk;

  assign read_a = (fetch_state == FETCH_READ) && (fetch_phase == 2'd0);
  assign read_b = (fetch_state == FETCH_READ) && (fetch_phase == 2'd1);
  assign request_load = read_a || read_b || mem_req;

  // The request registers hold zero between reads, and mem_req stays high
  // through the edge that clears them.
  irc_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_req <= read_a || read_b;
      if (read_a) begin
        mem_addr <= base_a + {5'd0, fetch_column};
      end else if (read_b) begin
        mem_addr <= base_b + {5'd0, fetch_column};
      end else begin
        mem_addr <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_first <= '0;
      slot_last <= '0;
    end else begin
      slot_valid <= {slot_valid[5:0], read_a};
      slot_first <= {slot_first[3:0], fetch_column == 4'd0};
      slot_last <= {slot_last[5:0], fetch_column == ncols - 4'd1};
      if (frame_start) begin
        slot_valid <= '0;
      end
    end
  end

  // COLUMN VALUE JOBS, west, gain and east fields of the two rows
  logic [35:0] record_a;
  logic [35:0] record_b;
  logic        job_west;
  logic        job_gain;
  logic        job_east;
  logic [11:0] field_a;
  logic [11:0] field_b;

  assign job_west = slot_valid[4] && slot_first[4];
  assign job_gain = slot_valid[5];
  assign job_east = slot_valid[6] && slot_last[6];

  always_comb begin
    if (job_west) begin
      field_a = record_a[23:12];
      field_b = record_b[23:12];
    end else if (job_east) begin
      field_a = record_a[35:24];
      field_b = record_b[35:24];
    end else begin
      field_a = record_a[11:0];
      field_b = record_b[11:0];
    end
  end

  // The east job of a column reads record_a in the cycle that the first record of
  // the next column is captured, so it still sees its own record.
  logic record_clk;

  irc_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (slot_valid[2] || slot_valid[3] || !rst_n),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_a <= '0;
      record_b <= '0;
    end else begin
      if (slot_valid[2]) begin
        record_a <= mem_rdata[35:0];
      end
      if (slot_valid[3]) begin
        record_b <= mem_rdata[35:0];
      end
    end
  end

  // ROW INTERPOLATION
  logic [2:0]         interp_valid;
  logic [11:0]        interp_base;
  logic signed [12:0] interp_diff;
  logic signed [18:0] interp_product;
  logic [11:0]        interp_base_q;
  logic [12:0]        interp_step;       // floor((B - A) t / 64)
  logic [11:0]        column_gain;
  logic [12:0]        column_sum;
  logic               job;
  logic               interp_clk;

  assign interp_product = interp_diff * $signed({1'b0, weight});
  assign column_sum = {1'b0, interp_base_q} + interp_step;
  assign job = job_west || job_gain || job_east;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= '0;
    end else begin
      interp_valid <= {interp_valid[1:0], job};
      if (frame_start) begin
        interp_valid <= '0;
      end
    end
  end

  // The stages run only while a column value is in them. Nothing reads their
  // data without its valid, so they skip the cycles between values.
  irc_clock_gate u_interp_gate (
    .clk     (clk),
    .enable  (job || interp_valid[0] || interp_valid[1] || !rst_n),
    .scan_en (scan_en),
    .gclk    (interp_clk)
  );

  always_ff @(posedge interp_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_base <= '0;
      interp_diff <= '0;
      interp_base_q <= '0;
      interp_step <= '0;
      column_gain <= '0;
    end else begin
      interp_base <= field_a;
      interp_diff <= $signed({1'b0, field_b}) - $signed({1'b0, field_a});
      interp_base_q <= interp_base;
      interp_step <= interp_product[18:6];
      column_gain <= column_sum[11:0];
    end
  end

  // SLOPE BUFFER WRITE
  logic [4:0]  gain_count;               // column values of the line written so far
  logic [11:0] gain_previous;
  logic [3:0]  slope_entry;
  logic        column_taken;
  logic        slope_clk;

  assign fetch_done = interp_valid[2] && (gain_count == {1'b0, ncols} + 5'd1);
  assign slope_entry = 4'(gain_count - 5'd1);
  assign column_taken = interp_valid[2] && fetch_state != FETCH_ROWS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_count <= '0;
    end else if (fetch_state == FETCH_ROWS) begin
      gain_count <= '0;
    end else if (interp_valid[2]) begin
      gain_count <= gain_count + 5'd1;
    end
  end

  irc_clock_gate u_slope_gate (
    .clk     (clk),
    .enable  (column_taken || !rst_n),
    .scan_en (scan_en),
    .gclk    (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_previous <= '0;
      start_sum[0] <= '0;
      start_sum[1] <= '0;
      for (int entry = 0; entry < 16; entry++) begin
        slope[0][entry] <= '0;
        slope[1][entry] <= '0;
      end
    end else begin
      gain_previous <= column_gain;
      if (gain_count != 5'd0) begin
        slope[fill][slope_entry] <= $signed({1'b0, column_gain}) - $signed({1'b0, gain_previous});
      end
      if (gain_count == 5'd1) begin
        start_sum[fill] <= {1'b0, gain_previous} + {1'b0, column_gain};
      end
    end
  end

  // PIXEL GAINS, one per pixel, formed for the beat at the port
  logic               line_start;        // no beat of the line taken yet
  logic               current;           // buffer of the current line
  logic [4:0]         beat_phase;        // beat index within the line, modulo 32
  logic [4:0]         centre;            // slope entry of the next block centre
  logic [17:0]        ramp;              // 64 g of pixel 0 of the next beat
  logic signed [12:0] slope_now;
  logic signed [12:0] slope_next;
  logic [17:0]        ramp_base;
  logic [12:0]        ramp_slope;
  logic [17:0]        ramp_odd;
  logic [17:0]        ramp_following;
  logic [11:0]        gain_even;
  logic [11:0]        gain_odd;

  assign ramp_base = line_start ? {start_sum[current], 5'd0} : ramp;
  assign ramp_slope = line_start ? slope[current][0] : slope_now;
  assign ramp_odd = ramp_base + {{5{ramp_slope[12]}}, ramp_slope};
  assign ramp_following = ramp_base + {{4{ramp_slope[12]}}, ramp_slope, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b1;
      current <= 1'b0;
      beat_phase <= '0;
      centre <= 5'd1;
      ramp <= '0;
      slope_now <= '0;
      slope_next <= '0;
      gain_even <= 12'(irc_pkg::UNITY);
      gain_odd <= 12'(irc_pkg::UNITY);
    end else begin
      if (frame_start) begin
        line_start <= 1'b1;
        current <= 1'b0;
        beat_phase <= '0;
        centre <= 5'd1;
      end else if (line_taken) begin
        line_start <= 1'b1;
        current <= ~current;
        beat_phase <= '0;
        centre <= 5'd1;
      end else if (beat_valid) begin
        line_start <= 1'b0;
        ramp <= ramp_following;
        beat_phase <= beat_phase + 5'd1;
        if (beat_phase == 5'd15) begin
          slope_now <= slope_next;
          if (centre != 5'd16) begin
            centre <= centre + 5'd1;
          end
        end else begin
          slope_now <= ramp_slope;
        end
      end

      if (centre > {1'b0, ncols}) begin
        slope_next <= '0;
      end else begin
        slope_next <= slope[current][centre[3:0]];
      end

      if (app_valid) begin
        gain_even <= ramp_base[17:6];
        gain_odd <= ramp_odd[17:6];
      end else begin
        gain_even <= 12'(irc_pkg::UNITY);
        gain_odd <= 12'(irc_pkg::UNITY);
      end
    end
  end

  // SUBPIXEL TIMES GAIN, upper and lower six gain bits, then their sum from bit 10
  logic [15:0] product_high [6];
  logic [9:0]  product_low  [6];
  logic [11:0] product_top  [6];         // (code * g) >> 10
  logic [9:0]  corrected    [6];
  logic [2:0]  stage_valid;
  logic [2:0]  stage_user;
  logic [2:0]  stage_last;

  for (genvar sub = 0; sub < 6; sub++) begin : g_sub
    logic [9:0]  code;
    logic [11:0] gain;
    logic [15:0] low_full;
    logic [15:0] top_sum;
    logic [12:0] rounded;

    assign code = pix_data[10*sub +: 10];
    assign gain = (sub < 3) ? gain_even : gain_odd;
    assign low_full = code * gain[5:0];
    assign top_sum = product_high[sub] + {6'd0, product_low[sub]};
    assign rounded = {1'b0, product_top[sub]} + 13'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_high[sub] <= '0;
        product_low[sub] <= '0;
        product_top[sub] <= '0;
        corrected[sub] <= '0;
      end else begin
        product_high[sub] <= code * gain[11:6];
        product_low[sub] <= low_full[15:6];
        product_top[sub] <= top_sum[15:4];
        corrected[sub] <= (rounded[12:11] != 2'd0) ? 10'd1023 : rounded[10:1];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_user <= '0;
      stage_last <= '0;
      out_valid <= 1'b0;
      out_user <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], pix_valid};
      stage_user <= {stage_user[1:0], pix_user};
      stage_last <= {stage_last[1:0], pix_last};
      out_valid <= stage_valid[2];
      out_user <= stage_user[2];
      out_last <= stage_last[2];
      for (int sub = 0; sub < 6; sub++) begin
        out_data[10*sub +: 10] <= corrected[sub];
      end
    end
  end

endmodule
