// Red-black relaxation solver for the block mesh drop.
module irc_solver #(
  parameter int LANES = 2                // two nodes a drop word; only 2 is built
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,          // test enable of the clock gates

  input  logic         cmd_valid,
  input  logic [2:0]   cmd,
  input  logic         abort,
  input  logic [1:0]   part_id,
  input  logic [3:0]   ncols,
  input  logic [5:0]   nrows,
  input  logic [7:0]   omega,            // Q1.7, latched at CMD_START
  input  logic [15:0]  thresh,

  output logic         red_a_req,
  output logic [8:0]   red_a_addr,
  input  logic [31:0]  red_a_rdata,
  output logic         red_b_req,
  output logic         red_b_we,
  output logic [8:0]   red_b_addr,
  output logic [31:0]  red_b_wdata,
  output logic [31:0]  red_b_mask,
  input  logic [31:0]  red_b_rdata,

  output logic         black_a_req,
  output logic [8:0]   black_a_addr,
  input  logic [31:0]  black_a_rdata,
  output logic         black_b_req,
  output logic         black_b_we,
  output logic [8:0]   black_b_addr,
  output logic [31:0]  black_b_wdata,
  output logic [31:0]  black_b_mask,
  input  logic [31:0]  black_b_rdata,

  input  logic         rx_w_valid,       // partition input registers of the exchange
  input  logic [5:0]   rx_w_row,
  input  logic [15:0]  rx_w_data,
  input  logic         rx_e_valid,
  input  logic [5:0]   rx_e_row,
  input  logic [15:0]  rx_e_data,
  output logic [543:0] ghost_w,          // 34 x 16, row 0 in the low bits
  output logic [543:0] ghost_e,

  output logic         tx_w_valid,
  output logic [5:0]   tx_w_row,
  output logic [15:0]  tx_w_data,
  output logic         tx_e_valid,
  output logic [5:0]   tx_e_row,
  output logic [15:0]  tx_e_data,

  output logic         done,             // one-cycle pulse when a half sweep is complete
  output logic         conv              // with done after CMD_BLACK: the sweep converged
);

  import irc_pkg::*;

  // EDGE CONFIGURATION
  logic       west_open;
  logic       east_open;
  logic       offset;                    // parity of the stripe's first global column
  logic [3:0] last_column;
  logic [5:0] last_row;

  assign west_open = (part_id != 2'd0);
  assign east_open = (part_id != 2'd3);
  assign offset = part_id[0] & ncols[0];
  assign last_column = ncols - 4'd1;
  assign last_row = nrows - 6'd1;

  // GHOST REGISTERS
  // The gates also open while rst_n is low, so that the flops behind them take
  // their reset on a clock edge too, as a simulation that starts in reset needs.
  logic [MAX_ROWS-1:0][15:0] ghost_west;
  logic [MAX_ROWS-1:0][15:0] ghost_east;
  logic                      west_clk;
  logic                      east_clk;

  irc_clock_gate u_ghost_west_gate (
    .clk     (clk),
    .enable  (rx_w_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (west_clk)
  );

  irc_clock_gate u_ghost_east_gate (
    .clk     (clk),
    .enable  (rx_e_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (east_clk)
  );

  always_ff @(posedge west_clk or negedge rst_n) begin
    if (!rst_n) begin
      ghost_west <= '0;
    end else begin
      for (int row = 0; row < MAX_ROWS; row++) begin
        if (rx_w_row == 6'(row)) begin
          ghost_west[row] <= rx_w_data;
        end
      end
    end
  end

  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      ghost_east <= '0;
    end else begin
      for (int row = 0; row < MAX_ROWS; row++) begin
        if (rx_e_row == 6'(row)) begin
          ghost_east[row] <= rx_e_data;
        end
      end
    end
  end

  assign ghost_w = ghost_west;
  assign ghost_e = ghost_east;

  // HALF CONTROL
  logic       busy;
  logic       black;                     // the running half updates black nodes
  logic       issuing;
  logic [7:0] count;                     // stream word, the own word trails it by one row
  logic       start;
  logic       stream_next;
  logic       read_next;
  logic       drained;

  assign start = cmd_valid && !busy && (cmd == CMD_RED || cmd == CMD_BLACK);
  assign stream_next = issuing && (count[7:2] < nrows);
  assign read_next = issuing && (count[7:2] != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      black <= 1'b0;
      issuing <= 1'b0;
      count <= '0;
    end else if (abort) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      black <= (cmd == CMD_BLACK);
      issuing <= 1'b1;
      count <= '0;
    end else begin
      if (drained) begin
        busy <= 1'b0;
      end
      if (issuing) begin
        count <= count + 8'd1;
        if (count == {nrows, 2'b11}) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // SWEEP CLOCK
  // The requests, the valid flags and the write registers below are all zero
  // whenever busy is low, so they stop with the lanes.
  logic gclk;

  irc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // READ REQUESTS
  logic       stream_req;                // other color into the row window
  logic [7:0] stream_addr;
  logic       read_req;                  // own drop word and its current word
  logic [7:0] read_addr;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_req <= 1'b0;
      stream_addr <= '0;
      read_req <= 1'b0;
      read_addr <= '0;
    end else if (abort) begin
      stream_req <= 1'b0;
      stream_addr <= '0;
      read_req <= 1'b0;
      read_addr <= '0;
    end else begin
      stream_req <= stream_next;
      stream_addr <= stream_next ? count : 8'd0;
      read_req <= read_next;
      read_addr <= read_next ? count - 8'd4 : 8'd0;
    end
  end

  // READ DATA BY COLOR
  logic [31:0] stream_rdata;
  logic [31:0] own_rdata;
  logic [31:0] current_rdata;

  assign stream_rdata = black ? red_a_rdata : black_a_rdata;
  assign own_rdata = black ? black_a_rdata : red_a_rdata;
  assign current_rdata = black ? red_b_rdata : black_b_rdata;

  // PIPELINE VALID FLAGS
  logic fetch_valid;
  logic operand_valid;
  logic delta_valid;
  logic step_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      operand_valid <= 1'b0;
      delta_valid <= 1'b0;
      step_valid <= 1'b0;
    end else if (abort) begin
      fetch_valid <= 1'b0;
      operand_valid <= 1'b0;
      delta_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      fetch_valid <= read_req;
      operand_valid <= fetch_valid;
      delta_valid <= operand_valid;
      step_valid <= delta_valid;
    end
  end

  assign drained = busy && !issuing && !read_req && !fetch_valid && !operand_valid && !delta_valid && !step_valid;

  // FETCH STAGE
  logic [7:0] fetch_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word <= '0;
    end else begin
      fetch_word <= read_addr;
    end
  end

  // NODE POSITIONS, decoded a stage ahead of the operands
  logic                  phase;          // column parity of the own color in the fetched row
  logic [LANES-1:0][3:0] column;
  logic [LANES-1:0]      slot;           // node inside the stripe
  logic [LANES-1:0]      east_edge;

  assign phase = fetch_word[2] ^ offset ^ black;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    assign column[lane] = {fetch_word[1:0], 1'(lane), phase};
    assign slot[lane] = (column[lane] < ncols);
    assign east_edge[lane] = (column[lane] == last_column);
  end

  // ROW WINDOW AND OPERAND STAGE
  // Entry n holds the other-color word streamed n cycles ago. The stream runs one row ahead of
  // the own word, so entry 4 is the same row, entry 8 the row above and the read data the row below.
  logic [8:1][31:0] window;
  logic [7:0]       operand_word;
  logic             operand_phase;
  logic             operand_top;
  logic             operand_bottom;
  logic [LANES-1:0] operand_slot;
  logic             operand_west;
  logic [LANES-1:0] operand_east;
  logic [15:0]      west_ghost;
  logic [15:0]      east_ghost;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      operand_word <= '0;
      operand_phase <= 1'b0;
      operand_top <= 1'b0;
      operand_bottom <= 1'b0;
      operand_slot <= '0;
      operand_west <= 1'b0;
      operand_east <= '0;
      west_ghost <= '0;
      east_ghost <= '0;
    end else begin
      window <= {window[7:1], stream_rdata};
      operand_word <= fetch_word;
      operand_phase <= phase;
      operand_top <= (fetch_word[7:2] == 6'd0);
      operand_bottom <= (fetch_word[7:2] == last_row);
      operand_slot <= slot;
      operand_west <= (column[0] == 4'd0);
      operand_east <= east_edge;
      if (fetch_word[7:2] < 6'(MAX_ROWS)) begin
        west_ghost <= ghost_west[fetch_word[7:2]];
        east_ghost <= ghost_east[fetch_word[7:2]];
      end
    end
  end

  // LANE FLAGS
  logic [7:0]       delta_word;
  logic [LANES-1:0] delta_slot;
  logic             delta_west;
  logic [LANES-1:0] delta_east;
  logic [7:0]       step_word;
  logic [LANES-1:0] step_slot;
  logic             step_west;
  logic [LANES-1:0] step_east;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      delta_word <= '0;
      delta_slot <= '0;
      delta_west <= 1'b0;
      delta_east <= '0;
      step_word <= '0;
      step_slot <= '0;
      step_west <= 1'b0;
      step_east <= '0;
    end else begin
      delta_word <= operand_word;
      delta_slot <= operand_slot;
      delta_west <= operand_west;
      delta_east <= operand_east;
      step_word <= delta_word;
      step_slot <= delta_slot;
      step_west <= delta_west;
      step_east <= delta_east;
    end
  end

  // LANES
  logic [3:0][15:0] line;                // other-color neighbours of the word, from the left
  logic [15:0]      new_drop [LANES];
  logic [LANES-1:0] over;                // |d' - d| above thresh

  assign line = {window[3][15:0], window[4], window[5][31:16]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0]        drop;
    logic [15:0]        current;
    logic [15:0]        north;
    logic [15:0]        south;
    logic [15:0]        west;
    logic [15:0]        east;
    logic signed [19:0] total;
    logic signed [17:0] delta;
    logic [15:0]        delta_drop;
    logic signed [25:0] product;
    logic signed [18:0] step;
    logic [15:0]        step_drop;
    logic signed [19:0] sum;
    logic               rise;
    logic               fall;

    // Operands
    assign drop = own_rdata[16*lane +: 16];
    assign current = current_rdata[16*lane +: 16];
    assign north = operand_top ? 16'd0 : window[8][16*lane +: 16];
    assign south = operand_bottom ? 16'd0 : stream_rdata[16*lane +: 16];

    always_comb begin
      west = operand_phase ? line[lane + 1] : line[lane];
      if (lane == 0 && operand_west) begin
        west = west_open ? west_ghost : drop;
      end
      east = operand_phase ? line[lane + 2] : line[lane + 1];
      if (operand_east[lane]) begin
        east = east_open ? east_ghost : drop;
      end
    end

    // Subtract 4 d inside the operand sum. Since 4 d has no bits below the shift, the result
    // equals ((N + S + W + E + RI) >> 2) - d and saves an adder stage.
    assign total = $signed({4'd0, north}) + $signed({4'd0, south}) + $signed({4'd0, west})
                 + $signed({4'd0, east}) + $signed({4'd0, current}) - $signed({2'd0, drop, 2'd0});

    // Relaxation step
    assign product = delta * $signed({1'b0, omega});

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        delta <= '0;
        delta_drop <= '0;
        step <= '0;
        step_drop <= '0;
      end else begin
        delta <= 18'(total >>> 2);
        delta_drop <= drop;
        step <= 19'(product >>> 7);
        step_drop <= delta_drop;
      end
    end

    // Clamp
    assign sum = $signed({4'd0, step_drop}) + step;

    always_comb begin
      if (sum[19]) begin
        new_drop[lane] = 16'd0;
      end else if (|sum[18:16]) begin
        new_drop[lane] = 16'hffff;
      end else begin
        new_drop[lane] = sum[15:0];
      end
    end

    // Test the step and the old drop rather than d' - d, which keeps the clamp off this path.
    // The clamped change exceeds thresh only where the step does and the clamp leaves room.
    assign rise = (step > $signed({3'd0, thresh})) && ({1'b0, step_drop} + {1'b0, thresh} < 17'h0ffff);
    assign fall = (step + $signed({4'd0, thresh}) < 20'sd0) && (step_drop > thresh);
    assign over[lane] = rise || fall;
  end

  // WRITE AND EDGE SEND
  logic             write_req;
  logic [7:0]       write_addr;
  logic [31:0]      write_data;
  logic [LANES-1:0] write_mask;
  logic             write_word;
  logic             west_send;
  logic             east_send;
  logic [15:0]      east_drop;

  assign write_word = step_valid && step_slot[0];
  assign west_send = step_valid && step_west && west_open;
  assign east_send = step_valid && (|step_east) && east_open;
  assign east_drop = step_east[1] ? new_drop[1] : new_drop[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_req <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else if (abort) begin
      write_req <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else begin
      write_req <= write_word;
      write_addr <= write_word ? step_word : 8'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_mask[lane] <= step_valid && step_slot[lane];
        write_data[16*lane +: 16] <= (step_valid && step_slot[lane]) ? new_drop[lane] : 16'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_w_valid <= 1'b0;
      tx_w_row <= '0;
      tx_w_data <= '0;
      tx_e_valid <= 1'b0;
      tx_e_row <= '0;
      tx_e_data <= '0;
    end else if (abort) begin
      tx_w_valid <= 1'b0;
      tx_w_row <= '0;
      tx_w_data <= '0;
      tx_e_valid <= 1'b0;
      tx_e_row <= '0;
      tx_e_data <= '0;
    end else begin
      tx_w_valid <= west_send;
      tx_w_row <= west_send ? step_word[7:2] : 6'd0;
      tx_w_data <= west_send ? new_drop[0] : 16'd0;
      tx_e_valid <= east_send;
      tx_e_row <= east_send ? step_word[7:2] : 6'd0;
      tx_e_data <= east_send ? east_drop : 16'd0;
    end
  end

  // DONE AND CONVERGENCE
  logic exceed;                          // a change of this sweep is above thresh

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exceed <= 1'b0;
      done <= 1'b0;
      conv <= 1'b0;
    end else begin
      if (start && cmd == CMD_RED) begin
        exceed <= 1'b0;
      end else if (step_valid) begin
        exceed <= exceed || |(over & step_slot);
      end
      done <= drained && !abort;
      conv <= drained && !abort && black && !exceed;
    end
  end

  // PORTS BY COLOR
  logic [8:0]  current_addr;
  logic [31:0] write_bits;

  assign current_addr = read_req ? (9'(CUR_BASE) | {1'b0, read_addr}) : 9'd0;
  assign write_bits = {{16{write_mask[1]}}, {16{write_mask[0]}}};

  assign red_a_req = black ? stream_req : read_req;
  assign red_a_addr = {1'b0, black ? stream_addr : read_addr};
  assign red_b_req = black ? read_req : write_req;
  assign red_b_we = !black && write_req;
  assign red_b_addr = black ? current_addr : {1'b0, write_addr};
  assign red_b_wdata = black ? 32'd0 : write_data;
  assign red_b_mask = black ? 32'd0 : write_bits;

  assign black_a_req = black ? read_req : stream_req;
  assign black_a_addr = {1'b0, black ? read_addr : stream_addr};
  assign black_b_req = black ? write_req : read_req;
  assign black_b_we = black && write_req;
  assign black_b_addr = black ? {1'b0, write_addr} : current_addr;
  assign black_b_wdata = black ? write_data : 32'd0;
  assign black_b_mask = black ? write_bits : 32'd0;

endmodule
