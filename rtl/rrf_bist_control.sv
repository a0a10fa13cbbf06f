// Memory BIST control and signature copy

module rrf_bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  input  logic        tck,
  input  logic        start,
  input  logic [4:0]  sig_select,
  input  logic        sig_request,
  output logic        tck_rst_n,
  output logic        tck_done,
  output logic        tck_start_echo,
  output logic        tck_sig_ack,
  output logic        fail,
  output logic [31:0] sig_data,
  output logic        bist_run,
  output logic        bist_hold,
  output logic [1:0]  bist_col,
  output logic        bist_slot,
  output logic [2:0]  bist_sel,
  output logic        bist_load,
  output logic        bist_shift,
  input  logic        col_done,
  input  logic        col_fail,
  input  logic        col_sdo
);

  // Cycles from a load leaving this block until bit 0 of column k's
  // signature is back in its input register, less 2k. It assumes three
  // cycles from bist_load at a partition pin to the new bist_sdo there.
  localparam int SDO_BASE   = 7;
  localparam int RUN_GUARD  = 16;
  localparam int TAIL_COUNT = 8;

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    CLEAR = 3'd1,
    RUN   = 3'd2,
    TAIL  = 3'd3,
    DONE  = 3'd4
  } bist_state_t;

  bist_state_t state_q;
  bist_state_t state_next;
  logic        start_sync;
  logic        request_sync;
  logic        armed_q;
  logic        pending_q;
  logic        start_seen;
  logic        start_waiting;
  logic [4:0]  count_q;
  logic        accept;
  logic        done_in_q;
  logic        fail_in_q;
  logic        sdo_in_q;
  logic        done_q;
  logic        done_report_q;
  logic        echo_early_q;
  logic        echo_q;
  logic        fail_q;
  logic        run_q;
  logic        hold_q;

  logic        copy_q;
  logic        seen_q;
  logic        ack_q;
  logic [5:0]  step_q;
  logic [1:0]  col_q;
  logic        slot_q;
  logic [2:0]  sel_q;
  logic        valid_q;
  logic        load_q;
  logic        shift_q;
  logic [31:0] holding_q;
  logic        copy_start;
  logic [5:0]  capture_first;
  logic        capture;
  logic        copy_end;
  logic [4:0]  part_number;
  logic [1:0]  decode_col;
  logic [2:0]  decode_sel;

  // Bring the TAP bits into clk. These stages and the start line's echo run
  // through rst_n, so the TAP can move the start line while the core is in
  // reset and clk leaves reset seeing the start bit's present level. The
  // request toggle is cleared on both sides by rst_n and needs no clear here.
  rrf_sync #(
    .WIDTH (2)
  ) u_tap_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({start, sig_request}),
    .q     ({start_sync, request_sync})
  );

  // take a start only after the start bit was seen low since reset, and
  // hold one seen while a run or a copy goes on until its end
  assign start_seen    = armed_q & start_sync;
  assign start_waiting = start_seen | pending_q;
  assign accept        = start_waiting & ~copy_q & ((state_q == IDLE) | (state_q == DONE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q   <= 1'b0;
      pending_q <= 1'b0;
    end else if (accept) begin
      armed_q   <= 1'b0;
      pending_q <= 1'b0;
    end else if (start_seen) begin
      armed_q   <= 1'b0;
      pending_q <= 1'b1;
    end else if (!start_sync) begin
      armed_q   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    echo_early_q <= start_sync;
    echo_q       <= echo_early_q;
  end

  // sequence a run
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:    if (accept) state_next = CLEAR;
      CLEAR:   state_next = RUN;
      RUN:     if (count_q == 5'(RUN_GUARD - 1) && done_in_q) state_next = TAIL;
      TAIL:    if (count_q == 5'(TAIL_COUNT - 1)) state_next = DONE;
      DONE:    if (accept) state_next = CLEAR;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      count_q   <= '0;
      done_in_q <= 1'b0;
      fail_in_q <= 1'b0;
      sdo_in_q  <= 1'b0;
      done_q    <= 1'b0;
      fail_q    <= 1'b0;
      run_q     <= 1'b0;
      hold_q    <= 1'b0;
      done_report_q <= 1'b0;
    end else begin
      state_q   <= state_next;
      done_in_q <= col_done;
      fail_in_q <= col_fail;
      sdo_in_q  <= col_sdo;
      run_q     <= (state_next == RUN) | (state_next == TAIL) | (state_next == DONE);
      hold_q    <= (state_next == CLEAR) | (state_next == RUN) | (state_next == TAIL);

      // Report done one cycle after fail has settled, and never while a new
      // start waits. The start line's echo follows one cycle after the
      // report, so the TAP sees the report drop before it sees the echo.
      done_report_q <= done_q & ~start_waiting;
      if (state_next != state_q) begin
        count_q <= '0;
      end else if (count_q != 5'(RUN_GUARD - 1)) begin
        count_q <= count_q + 5'd1;
      end
      if (state_next == CLEAR) begin
        done_q <= 1'b0;
        fail_q <= 1'b0;
      end else if (state_q == RUN && state_next == TAIL) begin
        done_q <= 1'b1;
        fail_q <= fail_in_q;
      end
    end
  end

  // decode the signature number
  assign part_number = sig_select - 5'd4;
  assign decode_col  = (part_number >= 5'd18) ? 2'd3 :
                       (part_number >= 5'd12) ? 2'd2 :
                       (part_number >= 5'd6)  ? 2'd1 : 2'd0;
  assign decode_sel  = 3'(part_number - 5'd6 * {3'b0, decode_col});

  // Copy one signature into the holding register. A waiting start goes
  // first, so a copy never shifts a signature that a new run is changing.
  assign copy_start    = ~copy_q & (request_sync != seen_q) & ~start_waiting &
                         ((state_q == IDLE) | (state_q == DONE));
  assign capture_first = 6'(SDO_BASE) + {3'b0, col_q, 1'b0};
  assign capture       = copy_q & (step_q >= capture_first);
  assign copy_end      = copy_q & (step_q == capture_first + 6'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_q    <= 1'b0;
      seen_q    <= 1'b0;
      ack_q     <= 1'b0;
      step_q    <= '0;
      col_q     <= '0;
      slot_q    <= 1'b0;
      sel_q     <= '0;
      valid_q   <= 1'b0;
      load_q    <= 1'b0;
      shift_q   <= 1'b0;
      holding_q <= '0;
    end else begin
      load_q  <= copy_q & valid_q & (step_q == 6'd0);
      shift_q <= copy_q & valid_q & (step_q != 6'd0) & (step_q < 6'd32);
      if (copy_start) begin
        copy_q    <= 1'b1;
        seen_q    <= request_sync;
        step_q    <= '0;
        holding_q <= '0;
        valid_q   <= (sig_select < 5'd28);
        if (sig_select < 5'd4) begin
          col_q  <= sig_select[1:0];
          slot_q <= 1'b1;
          sel_q  <= '0;
        end else begin
          col_q  <= decode_col;
          slot_q <= 1'b0;
          sel_q  <= decode_sel;
        end
      end else if (copy_q) begin
        step_q <= step_q + 6'd1;
        if (capture) begin
          holding_q <= {sdo_in_q & valid_q, holding_q[31:1]};
        end
        if (copy_end) begin
          copy_q <= 1'b0;
          ack_q  <= seen_q;
        end
      end
    end
  end

  // Bring done, the copy acknowledge and the start echo into tck. These
  // stages have no clear: trst_n stays an asynchronous reset on tck, and the
  // stages follow their clk sources within two tck cycles anyway.
  logic done_sync;
  logic ack_sync;
  logic echo_sync;

  rrf_sync #(
    .WIDTH (3)
  ) u_tck_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({done_report_q, ack_q, echo_q}),
    .q     ({done_sync, ack_sync, echo_sync})
  );

  // Take rst_n into tck as a reset of its own. It falls straight from the
  // pin, cycles before rst_n clears done, fail and the holding register
  // here, so the TAP stops reporting them first even with tck stopped. It
  // rises two tck cycles after rst_n, when those stages show the cleared
  // done and acknowledge.
  rrf_reset_sync u_tck_reset (
    .clk         (tck),
    .rst_n_async (rst_n_async),
    .rst_n_sync  (tck_rst_n)
  );

  assign tck_done      = done_sync;
  assign tck_start_echo = echo_sync;
  assign tck_sig_ack   = ack_sync;
  assign fail          = fail_q;
  assign sig_data      = holding_q;
  assign bist_run      = run_q;
  assign bist_hold     = hold_q;
  assign bist_col      = col_q;
  assign bist_slot     = slot_q;
  assign bist_sel      = sel_q;
  assign bist_load     = load_q;
  assign bist_shift    = shift_q;

endmodule
