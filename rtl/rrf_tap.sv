// IEEE 1149.1 test access port

module rrf_tap
  import rrf_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,
  output logic        test_mode,
  output logic        bist_start,
  output logic [4:0]  sig_select,
  output logic        sig_request,
  input  logic        core_rst_n,
  input  logic        bist_done,
  input  logic        start_echo,
  input  logic        bist_fail,
  input  logic        sig_ack,
  input  logic [31:0] sig_data
);

  // controller states
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  // instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE   = 4'b0010;
  localparam logic [3:0] IR_BIST_START  = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_SIG_SELECT  = 4'b0101;
  localparam logic [3:0] IR_SIG_DATA    = 4'b0110;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_q;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        test_mode_q;
  logic        start_q;
  logic        start_write;
  logic        start_rise;
  logic        start_next;
  logic        line_idle;
  logic        start_line_q;
  logic        start_due_q;
  logic        start_wait;
  logic        done_seen;
  logic [4:0]  select_q;
  logic        select_write;
  logic        copy_idle;
  logic        sig_ready;
  logic        request_q;
  logic        repeat_q;
  logic [4:0]  copy_select_q;
  logic        tdo_q;
  logic        tdo_oe_q;

  // next controller state
  always_comb begin
    case (state_q)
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
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Capture fail and the signature only when done and ready say they are
  // static, because both cross from clk without a synchronizer. The core
  // reset drops done and ready at once, while fail keeps the synchronized
  // done alone as its qualifier. A capture that still sees done then sees
  // the fail that came with it, since rst_n clears fail cycles later.
  assign done_seen = bist_done & ~start_wait;

  always_comb begin
    case (ir_q)
      IR_IDCODE:      dr_capture = IDCODE;
      IR_TEST_MODE:   dr_capture = {31'b0, test_mode_q};
      IR_BIST_START:  dr_capture = {31'b0, start_q};
      IR_BIST_STATUS: dr_capture = {29'b0, sig_ready, bist_fail & done_seen, done_seen & core_rst_n};
      IR_SIG_SELECT:  dr_capture = {27'b0, select_q};
      IR_SIG_DATA:    dr_capture = sig_ready ? sig_data : 32'b0;
      default:        dr_capture = 32'b0;
    endcase
  end

  // shift towards bit 0, tdi enters at the register's length
  always_comb begin
    case (ir_q)
      IR_IDCODE:      dr_shifted = {tdi, dr_q[31:1]};
      IR_SIG_DATA:    dr_shifted = {tdi, dr_q[31:1]};
      IR_BIST_STATUS: dr_shifted = {29'b0, tdi, dr_q[2:1]};
      IR_SIG_SELECT:  dr_shifted = {27'b0, tdi, dr_q[4:1]};
      default:        dr_shifted = {31'b0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // update the test bits on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_q <= 1'b0;
      start_q     <= 1'b0;
      select_q    <= '0;
    end else if (state_q == UPDATE_DR) begin
      case (ir_q)
        IR_TEST_MODE:  test_mode_q <= dr_q[0];
        IR_BIST_START: start_q <= dr_q[0];
        IR_SIG_SELECT: select_q <= dr_q[4:0];
        default:       ;
      endcase
    end
  end

  // Carry the start bit to clk on a line that changes only once clk has
  // echoed its last level. Every start written 1 after 0 then reaches clk as
  // a low followed by a high, whatever the two clock rates, and is never
  // lost to a later write.
  assign start_write = (state_q == UPDATE_DR) && (ir_q == IR_BIST_START);
  assign start_rise  = start_write && dr_q[0] && !start_q;
  assign start_next  = start_write ? dr_q[0] : start_q;
  assign line_idle   = (start_echo == start_line_q);

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_line_q <= 1'b0;
      start_due_q  <= 1'b0;
    end else if (line_idle && start_line_q && (start_due_q || start_rise || !start_next)) begin
      start_line_q <= 1'b0;
      start_due_q  <= start_due_q | start_rise;
    end else if (line_idle && !start_line_q && (start_due_q || start_rise)) begin
      start_line_q <= 1'b1;
      start_due_q  <= 1'b0;
    end else if (start_rise) begin
      start_due_q  <= 1'b1;
    end
  end

  // A new start clears done and fail on clk some cycles later, and clk holds
  // done low from the cycle it sees the start. Hold done low here until clk
  // has echoed the start's high, so the last run's done is never read with
  // the new run's cleared fail.
  assign start_wait = start_due_q | (start_line_q & ~line_idle);

  // Request one signature copy at a time. A selection written while a copy
  // is outstanding is kept as a repeat and requested when that copy is
  // acknowledged, so ready waits for the copy of the latest selection.
  // The copy selection changes only with the request, never while clk
  // may be loading it.
  assign select_write = (state_q == UPDATE_DR) && (ir_q == IR_SIG_SELECT);
  assign copy_idle    = (sig_ack == request_q);
  assign sig_ready    = core_rst_n & copy_idle & ~repeat_q;

  // The core reset clears the request as it clears the acknowledge on clk;
  // trst_n leaves the handshake alone, so a copy in flight ends in order.
  always_ff @(negedge tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_q     <= 1'b0;
      repeat_q      <= 1'b0;
      copy_select_q <= '0;
    end else if (copy_idle && (select_write || repeat_q)) begin
      request_q     <= ~request_q;
      repeat_q      <= 1'b0;
      copy_select_q <= select_write ? dr_q[4:0] : select_q;
    end else if (select_write) begin
      repeat_q <= 1'b1;
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q    <= 1'b0;
      tdo_oe_q <= 1'b0;
    end else begin
      tdo_q    <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_q[0];
      tdo_oe_q <= (state_q == SHIFT_IR) | (state_q == SHIFT_DR);
    end
  end

  assign tdo         = tdo_q;
  assign tdo_oe      = tdo_oe_q;
  assign test_mode   = test_mode_q;
  assign bist_start  = start_line_q;
  assign sig_select  = copy_select_q;
  assign sig_request = request_q;

endmodule
