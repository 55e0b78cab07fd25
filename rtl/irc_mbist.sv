// March C- controller for the twenty SRAMs, one partition at a time.
module irc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,           // test enable of the clock gates

  input  logic        start_req,         // synchronized request level from the TAP
  output logic        start_ack,
  input  logic        host_start,        // one-cycle pulse from the AHB-Lite registers
  output logic        start,             // one-cycle pulse on a new request

  output logic        bist_active,
  output logic [1:0]  bist_part,
  output logic [1:0]  bist_op,
  output logic        bist_port,
  output logic [8:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_val,
  output logic        bist_clear,
  input  logic [19:0] bist_fail,         // partition p, SRAM k in bit 5p+k

  output logic        busy,
  output logic        done,
  output logic [19:0] fail_flags,        // no reset, valid while done is set
  output logic        fail_any,          // OR of the latched flags
  output logic        fail_set           // one-cycle pulse, flags latched with a failure
);

  import irc_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;                   // March C- element, 0 to 5
  logic       step;                      // second operation of a read-write element
  logic [1:0] drain_count;

  // START HANDSHAKE
  // The register write's pulse waits one cycle, so that a start over AHB-Lite
  // follows the same timeline from its C1 as one through the TAP.
  logic launch;
  logic host_start_q;

  assign launch = ((start_req && !start_ack) || host_start_q) && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
      start <= 1'b0;
      host_start_q <= 1'b0;
    end else begin
      start_ack <= start_req;
      start <= launch;
      host_start_q <= host_start;
    end
  end

  // TEST CLOCK
  // Outside a test the control registers change only in the cycle of a launch.
  // The gate also opens while rst_n is low, since a reset that is already low at
  // time zero acts in simulation only on a clock edge.
  logic test_load;
  logic test_clk;

  assign test_load = !rst_n || launch || busy;

  irc_clock_gate u_test_gate (
    .clk     (clk),
    .enable  (test_load),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  // MARCH SEQUENCE
  logic       down;
  logic       last_step;
  logic       last_address;
  logic       last_element;
  logic       last_operation;
  logic [2:0] element_next;
  logic       step_next;
  logic [8:0] address_next;
  logic       bg_next;
  logic       port_next;
  logic [1:0] part_next;
  logic       write_next;
  logic       val_next;

  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_step = step || (element == 3'd0) || (element == 3'd5);
  assign last_address = down ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
  assign last_element = element == 3'd5;
  assign last_operation = last_step && last_address && last_element
                          && bist_bg && bist_port && (bist_part == 2'd3);

  always_comb begin
    element_next = element;
    step_next = 1'b0;
    address_next = bist_addr;
    bg_next = bist_bg;
    port_next = bist_port;
    part_next = bist_part;
    if (!last_step) begin
      step_next = 1'b1;
    end else if (!last_address) begin
      address_next = down ? bist_addr - 9'd1 : bist_addr + 9'd1;
    end else begin
      element_next = last_element ? 3'd0 : element + 3'd1;
      address_next = (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      if (last_element) begin
        bg_next = !bist_bg;
        if (bist_bg) begin
          port_next = !bist_port;
          if (bist_port) begin
            part_next = bist_part + 2'd1;
          end
        end
      end
    end
  end

  // Elements 1 to 4 read then write the opposite value, 2 and 4 starting from ones.
  assign write_next = (element_next == 3'd0) || (step_next && element_next != 3'd5);
  assign val_next = step_next ^ ((element_next == 3'd2) || (element_next == 3'd4));

  // FAILURE PULSE
  logic flags_take;

  assign flags_take = (state == DRAIN) && (drain_count == 2'd3);
  assign fail_set = flags_take && (|bist_fail);

  // CONTROL
  // The counters wrap to zero after the last operation, ready for the next run.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      step <= 1'b0;
      drain_count <= '0;
      bist_active <= 1'b0;
      bist_part <= '0;
      bist_op <= BIST_IDLE;
      bist_port <= 1'b0;
      bist_addr <= '0;
      bist_bg <= 1'b0;
      bist_val <= 1'b0;
      bist_clear <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail_any <= 1'b0;
    end else begin
      bist_clear <= launch;
      case (state)
        // The gated clock runs in IDLE only for a launch.
        IDLE: begin
          state <= CLEAR;
          busy <= 1'b1;
          done <= 1'b0;
        end
        CLEAR: begin
          state <= RUN;
          bist_active <= 1'b1;
          bist_op <= BIST_WRITE;
          bist_val <= 1'b0;
        end
        RUN: begin
          element <= element_next;
          step <= step_next;
          bist_addr <= address_next;
          bist_bg <= bg_next;
          bist_port <= port_next;
          bist_part <= part_next;
          bist_val <= val_next;
          if (last_operation) begin
            state <= DRAIN;
            bist_active <= 1'b0;
            bist_op <= BIST_IDLE;
          end else begin
            bist_op <= write_next ? BIST_WRITE : BIST_READ;
          end
        end
        // Four idle cycles cover the partition input register, the macro, the capture
        // register and the compare, so the last read has reached its flag.
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail_any <= |bist_fail;
          end
        end
      endcase
    end
  end

  // FAIL FLAGS
  // The TAP samples the flags without a synchronizer while its copy of done is
  // set, so they change only as done rises. They have no reset, because that
  // copy lags an rst_n assertion by two tck edges, and a capture in between
  // must still see the flags of the test that it shows as done.
  always_ff @(posedge test_clk) begin
    if (flags_take) begin
      fail_flags <= bist_fail;
    end
  end

endmodule
