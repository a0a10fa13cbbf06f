// Fitter divider, two quotients

module rrf_fit_divider
#(
  localparam int FIT_ACC_WIDTH  = 84,
  localparam int DET_WIDTH      = 68,
  localparam int Q_DIGITS       = 14,
  localparam int CHUNK          = 21,
  localparam int QUOTIENT_WIDTH = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [DET_WIDTH-1:0]             det,
  input  logic [FIT_ACC_WIDTH-1:0]         acc_sum,
  input  logic [FIT_ACC_WIDTH-1:0]         acc_carry,
  input  logic                             load_x,
  input  logic                             load_y,
  input  logic                             prepare,
  input  logic                             start,
  output logic [FIT_ACC_WIDTH-1:0]         bound_mask,
  output logic signed [QUOTIENT_WIDTH-1:0] quotient_x,
  output logic signed [QUOTIENT_WIDTH-1:0] quotient_y,
  output logic                             done
);

  localparam int CHUNKS        = FIT_ACC_WIDTH / CHUNK;
  localparam int STEP_LAST     = Q_DIGITS;
  localparam int RESOLVE_LAST  = Q_DIGITS + CHUNKS;
  localparam int CORRECT_PHASE = RESOLVE_LAST + 1;

  typedef logic [FIT_ACC_WIDTH-1:0] wide_t;

  // bits at and above the divisor's window, M = msb(det) + Q_DIGITS
  logic [DET_WIDTH:0] det_above;
  wide_t              mask_next;

  always_comb begin
    det_above[DET_WIDTH] = 1'b0;
    for (int k = DET_WIDTH - 1; k >= 0; k--) begin
      det_above[k] = det_above[k+1] | det[k];
    end
    for (int i = 0; i < FIT_ACC_WIDTH; i++) begin
      int k;
      k = i - Q_DIGITS + 1;
      if (k < 0) begin
        k = 0;
      end
      if (k > DET_WIDTH) begin
        k = DET_WIDTH;
      end
      mask_next[i] = ~det_above[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_mask <= '0;
    end else if (prepare) begin
      bound_mask <= mask_next;
    end
  end

  // window select, one-hot at M
  wide_t window;

  assign window = bound_mask & ~(bound_mask << 1);

  // Both quotients run radix-2 SRT on a carry-save remainder w, starting from
  // num and stepping w = 2w - q*(det << 14). det is not normalized, so each
  // digit is chosen from the remainder bits at the window M-1 to M+2. The result
  // is exact only when num lies below 2^M in magnitude; the solver checks that,
  // and a larger num gives a quotient outside the 14-bit range anyway.
  wide_t                 rem_x_sum;
  wide_t                 rem_x_carry;
  wide_t                 rem_y_sum;
  wide_t                 rem_y_carry;
  logic [Q_DIGITS-1:0]   digits_x_plus;
  logic [Q_DIGITS-1:0]   digits_x_minus;
  logic [Q_DIGITS-1:0]   digits_y_plus;
  logic [Q_DIGITS-1:0]   digits_y_minus;
  logic                  carry_x;
  logic                  carry_y;
  logic                  equal_x;
  logic                  equal_y;
  logic [4:0]            phase;

  wide_t divisor;

  assign divisor = wide_t'({det, Q_DIGITS'(0)});

  // radix-2 SRT digit from the 4-bit estimate of 2w at the window
  function automatic logic [1:0] select_digit(input wide_t sum, input wide_t carry, input wide_t sel);
    logic [3:0] est_sum;
    logic [3:0] est_carry;
    logic [3:0] estimate;
    est_sum[0]   = |(sel & (sum << 1));
    est_sum[1]   = |(sel & sum);
    est_sum[2]   = |(sel & (sum >> 1));
    est_sum[3]   = |(sel & (sum >> 2));
    est_carry[0] = |(sel & (carry << 1));
    est_carry[1] = |(sel & carry);
    est_carry[2] = |(sel & (carry >> 1));
    est_carry[3] = |(sel & (carry >> 2));
    estimate     = est_sum + est_carry;
    // {plus, minus}: plus for estimate >= 0, zero for -1/2, minus below
    return {~estimate[3], estimate[3] & (estimate != 4'b1111)};
  endfunction

  logic [1:0] digit_x;
  logic [1:0] digit_y;
  wide_t      step_x_sum;
  wide_t      step_x_carry;
  wide_t      step_y_sum;
  wide_t      step_y_carry;

  always_comb begin
    wide_t twice_sum;
    wide_t twice_carry;
    wide_t addend;

    digit_x      = select_digit(rem_x_sum, rem_x_carry, window);
    twice_sum    = rem_x_sum << 1;
    twice_carry  = rem_x_carry << 1;
    addend       = digit_x[1] ? ~divisor : (digit_x[0] ? divisor : '0);
    step_x_sum   = twice_sum ^ twice_carry ^ addend;
    step_x_carry = ((twice_sum & twice_carry) | (twice_sum & addend) | (twice_carry & addend)) << 1;
    step_x_carry[0] = digit_x[1];


    digit_y      = select_digit(rem_y_sum, rem_y_carry, window);
    twice_sum    = rem_y_sum << 1;
    twice_carry  = rem_y_carry << 1;
    addend       = digit_y[1] ? ~divisor : (digit_y[0] ? divisor : '0);
    step_y_sum   = twice_sum ^ twice_carry ^ addend;
    step_y_carry = ((twice_sum & twice_carry) | (twice_sum & addend) | (twice_carry & addend)) << 1;
    step_y_carry[0] = digit_y[1];
  end

  // chunk adders for the final remainders
  logic [CHUNK:0] chunk_x;
  logic [CHUNK:0] chunk_y;

  assign chunk_x = {1'b0, rem_x_sum[CHUNK-1:0]} + {1'b0, rem_x_carry[CHUNK-1:0]} + (CHUNK+1)'(carry_x);
  assign chunk_y = {1'b0, rem_y_sum[CHUNK-1:0]} + {1'b0, rem_y_carry[CHUNK-1:0]} + (CHUNK+1)'(carry_y);

  // floor correction from the remainder's sign, or a remainder equal to det
  function automatic logic signed [QUOTIENT_WIDTH-1:0] correct(input logic [Q_DIGITS-1:0] plus,
                                                              input logic [Q_DIGITS-1:0] minus,
                                                              input logic below,
                                                              input logic equal);
    logic [QUOTIENT_WIDTH-1:0] adjust;
    adjust = below ? '1 : QUOTIENT_WIDTH'(equal);
    return QUOTIENT_WIDTH'(plus) - QUOTIENT_WIDTH'(minus) + adjust;
  endfunction

  // divisor chunk beside the chunk being resolved
  logic [CHUNK-1:0] divisor_chunk;

  always_comb begin
    case (phase)
      5'(STEP_LAST + 1): divisor_chunk = divisor[0 +: CHUNK];
      5'(STEP_LAST + 2): divisor_chunk = divisor[CHUNK +: CHUNK];
      5'(STEP_LAST + 3): divisor_chunk = divisor[2 * CHUNK +: CHUNK];
      default:           divisor_chunk = divisor[3 * CHUNK +: CHUNK];
    endcase
  end

  // sequence: steps 1..14, resolve 15..18, correct 19
  logic stepping;
  logic resolving;
  logic correcting;

  assign stepping   = (phase != 5'd0) && (phase <= 5'(STEP_LAST));
  assign resolving  = (phase > 5'(STEP_LAST)) && (phase <= 5'(RESOLVE_LAST));
  assign correcting = phase == 5'(CORRECT_PHASE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      done  <= 1'b0;
    end else begin
      done <= correcting;
      if (start) begin
        phase <= 5'd1;
      end else if (correcting) begin
        phase <= '0;
      end else if (phase != 5'd0) begin
        phase <= phase + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rem_x_sum      <= '0;
      rem_x_carry    <= '0;
      rem_y_sum      <= '0;
      rem_y_carry    <= '0;
      digits_x_plus  <= '0;
      digits_x_minus <= '0;
      digits_y_plus  <= '0;
      digits_y_minus <= '0;
      carry_x        <= 1'b0;
      carry_y        <= 1'b0;
      equal_x        <= 1'b0;
      equal_y        <= 1'b0;
    end else begin
      if (load_x) begin
        rem_x_sum   <= acc_sum;
        rem_x_carry <= acc_carry;
      end else if (stepping) begin
        rem_x_sum   <= step_x_sum;
        rem_x_carry <= step_x_carry;
      end else if (resolving) begin
        rem_x_sum   <= {chunk_x[CHUNK-1:0], rem_x_sum[FIT_ACC_WIDTH-1:CHUNK]};
        rem_x_carry <= {CHUNK'(0), rem_x_carry[FIT_ACC_WIDTH-1:CHUNK]};
      end

      if (load_y) begin
        rem_y_sum   <= acc_sum;
        rem_y_carry <= acc_carry;
      end else if (stepping) begin
        rem_y_sum   <= step_y_sum;
        rem_y_carry <= step_y_carry;
      end else if (resolving) begin
        rem_y_sum   <= {chunk_y[CHUNK-1:0], rem_y_sum[FIT_ACC_WIDTH-1:CHUNK]};
        rem_y_carry <= {CHUNK'(0), rem_y_carry[FIT_ACC_WIDTH-1:CHUNK]};
      end

      if (stepping) begin
        digits_x_plus  <= {digits_x_plus[Q_DIGITS-2:0], digit_x[1]};
        digits_x_minus <= {digits_x_minus[Q_DIGITS-2:0], digit_x[0]};
        digits_y_plus  <= {digits_y_plus[Q_DIGITS-2:0], digit_y[1]};
        digits_y_minus <= {digits_y_minus[Q_DIGITS-2:0], digit_y[0]};
      end

      if (resolving) begin
        carry_x <= chunk_x[CHUNK];
        carry_y <= chunk_y[CHUNK];
        equal_x <= (equal_x || (phase == 5'(STEP_LAST + 1))) && (chunk_x[CHUNK-1:0] == divisor_chunk);
        equal_y <= (equal_y || (phase == 5'(STEP_LAST + 1))) && (chunk_y[CHUNK-1:0] == divisor_chunk);
      end else begin
        carry_x <= 1'b0;
        carry_y <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_x <= '0;
      quotient_y <= '0;
    end else if (correcting) begin
      quotient_x <= correct(digits_x_plus, digits_x_minus, rem_x_sum[FIT_ACC_WIDTH-1], equal_x);
      quotient_y <= correct(digits_y_plus, digits_y_minus, rem_y_sum[FIT_ACC_WIDTH-1], equal_y);
    end
  end

endmodule
