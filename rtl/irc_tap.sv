// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST data registers.
module irc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,           // test enable of the clock gate
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_req,          // held until bist_ack is seen
  input  logic        bist_ack,          // core domain
  input  logic        bist_busy,         // core domain
  input  logic        bist_done,         // core domain
  input  logic [19:0] bist_fail          // core domain, stable while bist_done
);

  localparam logic [3:0]  IR_IDCODE = 4'b0010;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1001C001;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // CORE STATUS
  logic        ack_sync;
  logic        busy_sync;
  logic        done_sync;
  logic [19:0] fail_view;
  logic [22:0] status;

  irc_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_ack),
    .q     (ack_sync)
  );

  irc_sync u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  irc_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  // The fail flags cross without a synchronizer. They are taken only while the
  // synchronized done is set, and the core changes them only as done rises.
  assign fail_view = done_sync ? bist_fail : '0;
  assign status = {fail_view, |fail_view, done_sync, busy_sync};

  // DATA REGISTERS, one shift register cut to the length of the instruction
  // The gated clock runs only in Capture-DR and Shift-DR.
  logic [31:0] dr_shift;
  logic        dr_load;
  logic        dr_clk;

  assign dr_load = (state == CAPTURE_DR) || (state == SHIFT_DR);

  irc_clock_gate u_dr_gate (
    .clk     (tck),
    .enable  (dr_load),
    .scan_en (scan_en),
    .gclk    (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= IDCODE_VALUE;
        IR_BIST_STATUS: dr_shift <= {9'd0, status};
        default:        dr_shift <= '0;
      endcase
    end else begin
      case (ir)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift <= {9'd0, tdi, dr_shift[22:1]};
        default:        dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // MEMORY TEST REQUEST
  // A trst_n within about three clk cycles of the Update-DR edge can withdraw the request
  // before the core has seen it. Later it changes nothing, since the core has taken it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (ack_sync) begin
      bist_req <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_CTRL && dr_shift[0]) begin
      bist_req <= 1'b1;
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
