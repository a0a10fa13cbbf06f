// Fitter circle solver

module rrf_fit_solver (
  input  logic                clk,
  input  logic                rst_n,

  // job from the accumulator
  input  logic                job_valid,
  output logic                job_release,
  input  logic                job_event_end,
  input  logic                job_capped,
  input  logic                job_drop,
  input  logic [8:0]          job_hits,
  input  logic [9:0]          job_x0,
  input  logic [9:0]          job_y0,
  input  logic signed [18:0]  job_su,
  input  logic signed [18:0]  job_sv,
  input  logic [27:0]         job_suu,
  input  logic [27:0]         job_svv,
  input  logic signed [28:0]  job_suv,
  input  logic [28:0]         job_sr,
  input  logic signed [39:0]  job_sur,
  input  logic signed [39:0]  job_svr,

  // ring or event end, to the output
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_event_end,
  output logic                out_capped,
  output logic                out_sat,
  output logic [7:0]          out_hits,
  output logic [13:0]         out_cx2,
  output logic [13:0]         out_cy2,
  output logic [15:0]         out_r2,

  output logic                dropped
);

  localparam int FIT_A_WIDTH   = 46;
  localparam int FIT_B_WIDTH   = 20;
  localparam int FIT_ACC_WIDTH = 84;
  localparam int FIT_SPLIT     = 19;
  localparam int CHUNK         = 21;
  localparam int Q_SHIFT       = 14;
  localparam int RECIP_WIDTH   = 15;
  localparam logic signed [15:0] CENTRE_MIN = -16'sd8192;
  localparam logic signed [15:0] CENTRE_MAX = 16'sd8191;
  localparam logic [15:0] R2_MAX = 16'hFFFF;

  // fixed steps of the schedule
  localparam logic [5:0] STEP_RELEASE = 6'd32;
  localparam logic [5:0] STEP_CENTRE  = 6'd45;
  localparam logic [5:0] STEP_LAST    = 6'd56;

  typedef logic signed [FIT_A_WIDTH-1:0] operand_a_t;
  typedef logic signed [FIT_B_WIDTH-1:0] operand_b_t;

  // RECIP[n] = floor(65536 / n), indexed by n - 1, for chains of 3 hits or more
  function automatic logic [255:0][RECIP_WIDTH-1:0] recip_table();
    logic [255:0][RECIP_WIDTH-1:0] table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[i] = (i < 2) ? '0 : RECIP_WIDTH'(65536 / (i + 1));
    end
    return table_value;
  endfunction

  localparam logic [255:0][RECIP_WIDTH-1:0] RECIP = recip_table();

  typedef enum logic [3:0] {
    A_ZERO, A_SUU, A_SVV, A_SUV, A_SUR, A_SVR, A_SU, A_SV, A_SR,
    A_REG_A, A_REG_B, A_REG_P, A_REG_Q, A_QX, A_QY, A_ODD
  } a_select_t;

  typedef enum logic [3:0] {
    B_ZERO, B_HITS, B_SU, B_SV, B_A_HIGH, B_A_LOW, B_B_HIGH, B_B_LOW,
    B_C_HIGH, B_C_LOW, B_RECIP, B_QX, B_QY, B_ONE
  } b_select_t;

  typedef enum logic [3:0] {
    T_NONE, T_A, T_B, T_C, T_P, T_Q, T_DET, T_CHECK_X, T_CHECK_Y, T_RADIUS
  } target_t;

  // job control
  logic        running;
  logic [5:0]  step;
  logic        idle_take;
  logic        finish;
  logic        fit_valid;

  logic [8:0]  hits;
  logic [9:0]  x0;
  logic [9:0]  y0;
  logic [RECIP_WIDTH-1:0] recip;

  // schedule signals
  logic        mul_issue;
  a_select_t   a_select;
  b_select_t   b_select;
  logic        mul_negate;
  logic        mul_first;
  logic        mul_shift;
  logic        res_start;
  target_t     res_target;
  logic [1:0]  res_last;
  logic        div_load_x;
  logic        div_load_y;
  logic        div_prepare;
  logic        div_start;

  // Fixed schedule, 57 steps. A product issued at step t is in the carry-save
  // accumulator during step t+3, where the resolver or the divider takes it;
  // the resolver then gives 21 bits a step to one target register.
  always_comb begin
    mul_issue   = 1'b0;
    a_select    = A_ZERO;
    b_select    = B_ZERO;
    mul_negate  = 1'b0;
    mul_first   = 1'b0;
    mul_shift   = 1'b0;
    res_start   = 1'b0;
    res_target  = T_NONE;
    res_last    = 2'd0;
    div_load_x  = 1'b0;
    div_load_y  = 1'b0;
    div_prepare = 1'b0;
    div_start   = 1'b0;
    if (running) begin
      case (step)
        // A = n*Suu - Su*Su
        6'd0: begin
          mul_issue = 1'b1;
          a_select  = A_SUU;
          b_select  = B_HITS;
          mul_first = 1'b1;
        end
        6'd1: begin
          mul_issue  = 1'b1;
          a_select   = A_SU;
          b_select   = B_SU;
          mul_negate = 1'b1;
        end
        // C = n*Svv - Sv*Sv
        6'd2: begin
          mul_issue = 1'b1;
          a_select  = A_SVV;
          b_select  = B_HITS;
          mul_first = 1'b1;
        end
        6'd3: begin
          mul_issue  = 1'b1;
          a_select   = A_SV;
          b_select   = B_SV;
          mul_negate = 1'b1;
        end
        // B = n*Suv - Su*Sv
        6'd4: begin
          mul_issue  = 1'b1;
          a_select   = A_SUV;
          b_select   = B_HITS;
          mul_first  = 1'b1;
          res_start  = 1'b1;
          res_target = T_A;
          res_last   = 2'd1;
        end
        6'd5: begin
          mul_issue  = 1'b1;
          a_select   = A_SU;
          b_select   = B_SV;
          mul_negate = 1'b1;
        end
        // P = n*Sur - Su*Sr
        6'd6: begin
          mul_issue  = 1'b1;
          a_select   = A_SUR;
          b_select   = B_HITS;
          mul_first  = 1'b1;
          res_start  = 1'b1;
          res_target = T_C;
          res_last   = 2'd1;
        end
        6'd7: begin
          mul_issue  = 1'b1;
          a_select   = A_SR;
          b_select   = B_SU;
          mul_negate = 1'b1;
        end
        6'd8: begin
          res_start  = 1'b1;
          res_target = T_B;
          res_last   = 2'd1;
        end
        // Q = n*Svr - Sv*Sr
        6'd9: begin
          mul_issue = 1'b1;
          a_select  = A_SVR;
          b_select  = B_HITS;
          mul_first = 1'b1;
        end
        6'd10: begin
          mul_issue  = 1'b1;
          a_select   = A_SR;
          b_select   = B_SV;
          mul_negate = 1'b1;
          res_start  = 1'b1;
          res_target = T_P;
          res_last   = 2'd2;
        end
        // det = A*C - B*B, upper parts of C and B first
        6'd11: begin
          mul_issue = 1'b1;
          a_select  = A_REG_A;
          b_select  = B_C_HIGH;
          mul_first = 1'b1;
        end
        6'd12: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_B;
          b_select   = B_B_HIGH;
          mul_negate = 1'b1;
        end
        6'd13: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_A;
          b_select   = B_C_LOW;
          mul_shift  = 1'b1;
          res_start  = 1'b1;
          res_target = T_Q;
          res_last   = 2'd2;
        end
        6'd14: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_B;
          b_select   = B_B_LOW;
          mul_negate = 1'b1;
        end
        // num_x = P*C - Q*B
        6'd15: begin
          mul_issue = 1'b1;
          a_select  = A_REG_P;
          b_select  = B_C_HIGH;
          mul_first = 1'b1;
        end
        6'd16: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_Q;
          b_select   = B_B_HIGH;
          mul_negate = 1'b1;
        end
        6'd17: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_P;
          b_select   = B_C_LOW;
          mul_shift  = 1'b1;
          res_start  = 1'b1;
          res_target = T_DET;
          res_last   = 2'd3;
        end
        6'd18: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_Q;
          b_select   = B_B_LOW;
          mul_negate = 1'b1;
        end
        // num_y = A*Q - B*P
        6'd19: begin
          mul_issue = 1'b1;
          a_select  = A_REG_Q;
          b_select  = B_A_HIGH;
          mul_first = 1'b1;
        end
        6'd20: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_P;
          b_select   = B_B_HIGH;
          mul_negate = 1'b1;
        end
        6'd21: begin
          mul_issue   = 1'b1;
          a_select    = A_REG_Q;
          b_select    = B_A_LOW;
          mul_shift   = 1'b1;
          res_start   = 1'b1;
          res_target  = T_CHECK_X;
          res_last    = 2'd3;
          div_load_x  = 1'b1;
          div_prepare = 1'b1;
        end
        6'd22: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_P;
          b_select   = B_B_LOW;
          mul_negate = 1'b1;
        end
        6'd25: begin
          res_start  = 1'b1;
          res_target = T_CHECK_Y;
          res_last   = 2'd3;
          div_load_y = 1'b1;
          div_start  = 1'b1;
        end
        // Sr, Su and Sv times RECIP[n], for the radius
        6'd26: begin
          mul_issue = 1'b1;
          a_select  = A_SR;
          b_select  = B_RECIP;
          mul_first = 1'b1;
        end
        6'd29: begin
          mul_issue  = 1'b1;
          a_select   = A_SU;
          b_select   = B_RECIP;
          mul_first  = 1'b1;
          res_start  = 1'b1;
          res_target = T_P;
          res_last   = 2'd2;
        end
        6'd31: begin
          mul_issue = 1'b1;
          a_select  = A_SV;
          b_select  = B_RECIP;
          mul_first = 1'b1;
        end
        6'd32: begin
          res_start  = 1'b1;
          res_target = T_A;
          res_last   = 2'd1;
        end
        6'd34: begin
          res_start  = 1'b1;
          res_target = T_B;
          res_last   = 2'd1;
        end
        // 65536 * r2 = 16384*(qx*qx + qy*qy - odd) + RECIP*(Sr - qx*Su - qy*Sv)
        6'd45: begin
          mul_issue = 1'b1;
          a_select  = A_QX;
          b_select  = B_QX;
          mul_first = 1'b1;
        end
        6'd46: begin
          mul_issue = 1'b1;
          a_select  = A_QY;
          b_select  = B_QY;
        end
        6'd47: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_A;
          b_select   = B_QX;
          mul_negate = 1'b1;
        end
        6'd48: begin
          mul_issue  = 1'b1;
          a_select   = A_REG_B;
          b_select   = B_QY;
          mul_negate = 1'b1;
        end
        6'd49: begin
          mul_issue = 1'b1;
          a_select  = A_REG_P;
          b_select  = B_ONE;
        end
        6'd50: begin
          mul_issue  = 1'b1;
          a_select   = A_ODD;
          b_select   = B_ONE;
          mul_negate = 1'b1;
        end
        6'd53: begin
          res_start  = 1'b1;
          res_target = T_RADIUS;
          res_last   = 2'd2;
        end
        default: begin
        end
      endcase
    end
  end

  // operand registers, written by the resolver
  logic signed [34:0] reg_a;
  logic signed [34:0] reg_b;
  logic signed [34:0] reg_c;
  logic signed [45:0] reg_p;
  logic signed [45:0] reg_q;
  logic [67:0]        det;
  logic signed [15:0] quotient_x;
  logic signed [15:0] quotient_y;

  // operand multiplexers
  operand_a_t operand_a;
  operand_b_t operand_b;
  logic [1:0] odd_count;

  assign odd_count = {1'b0, quotient_x[0]} + {1'b0, quotient_y[0]};

  always_comb begin
    case (a_select)
      A_SUU:   operand_a = operand_a_t'(job_suu);
      A_SVV:   operand_a = operand_a_t'(job_svv);
      A_SUV:   operand_a = operand_a_t'(job_suv);
      A_SUR:   operand_a = operand_a_t'(job_sur);
      A_SVR:   operand_a = operand_a_t'(job_svr);
      A_SU:    operand_a = operand_a_t'(job_su);
      A_SV:    operand_a = operand_a_t'(job_sv);
      A_SR:    operand_a = operand_a_t'(job_sr);
      A_REG_A: operand_a = operand_a_t'(reg_a);
      A_REG_B: operand_a = operand_a_t'(reg_b);
      A_REG_P: operand_a = reg_p;
      A_REG_Q: operand_a = reg_q;
      A_QX:    operand_a = operand_a_t'(quotient_x) <<< Q_SHIFT;
      A_QY:    operand_a = operand_a_t'(quotient_y) <<< Q_SHIFT;
      A_ODD:   operand_a = operand_a_t'(odd_count) <<< Q_SHIFT;
      default: operand_a = '0;
    endcase
    case (b_select)
      B_HITS:   operand_b = operand_b_t'(hits);
      B_SU:     operand_b = operand_b_t'(job_su);
      B_SV:     operand_b = operand_b_t'(job_sv);
      B_A_HIGH: operand_b = operand_b_t'($signed(reg_a[34:FIT_SPLIT]));
      B_A_LOW:  operand_b = operand_b_t'(reg_a[FIT_SPLIT-1:0]);
      B_B_HIGH: operand_b = operand_b_t'($signed(reg_b[34:FIT_SPLIT]));
      B_B_LOW:  operand_b = operand_b_t'(reg_b[FIT_SPLIT-1:0]);
      B_C_HIGH: operand_b = operand_b_t'($signed(reg_c[34:FIT_SPLIT]));
      B_C_LOW:  operand_b = operand_b_t'(reg_c[FIT_SPLIT-1:0]);
      B_RECIP:  operand_b = operand_b_t'(recip);
      B_QX:     operand_b = operand_b_t'(quotient_x);
      B_QY:     operand_b = operand_b_t'(quotient_y);
      B_ONE:    operand_b = operand_b_t'(1);
      default:  operand_b = '0;
    endcase
  end

  // shared multiplier
  logic [FIT_ACC_WIDTH-1:0] acc_sum;
  logic [FIT_ACC_WIDTH-1:0] acc_carry;

  rrf_fit_multiplier u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (mul_issue),
    .a         (operand_a),
    .b         (operand_b),
    .negate    (mul_negate),
    .first     (mul_first),
    .shift     (mul_shift),
    .acc_sum   (acc_sum),
    .acc_carry (acc_carry)
  );

  // divider
  logic [FIT_ACC_WIDTH-1:0] bound_mask;
  logic                     div_done;

  rrf_fit_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .det        (det),
    .acc_sum    (acc_sum),
    .acc_carry  (acc_carry),
    .load_x     (div_load_x),
    .load_y     (div_load_y),
    .prepare    (div_prepare),
    .start      (div_start),
    .bound_mask (bound_mask),
    .quotient_x (quotient_x),
    .quotient_y (quotient_y),
    .done       (div_done)
  );

  // resolver: adds the carry-save accumulator, one chunk a cycle
  logic                           res_busy;
  target_t                        res_target_q;
  logic [1:0]                     res_index_q;
  logic [1:0]                     res_last_q;
  logic [FIT_ACC_WIDTH-CHUNK-1:0] res_sum;
  logic [FIT_ACC_WIDTH-CHUNK-1:0] res_carry;
  logic                           res_carry_in;

  logic                           chunk_valid;
  target_t                        chunk_target;
  logic [1:0]                     chunk_index;
  logic [CHUNK:0]                 chunk_total;
  logic [CHUNK-1:0]               chunk;

  assign chunk_valid  = res_start || res_busy;
  assign chunk_target = res_start ? res_target : res_target_q;
  assign chunk_index  = res_start ? 2'd0 : res_index_q;
  assign chunk_total  = res_start
                      ? {1'b0, acc_sum[CHUNK-1:0]} + {1'b0, acc_carry[CHUNK-1:0]}
                      : {1'b0, res_sum[CHUNK-1:0]} + {1'b0, res_carry[CHUNK-1:0]} + (CHUNK+1)'(res_carry_in);
  assign chunk        = chunk_total[CHUNK-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_busy     <= 1'b0;
      res_target_q <= T_NONE;
      res_index_q  <= '0;
      res_last_q   <= '0;
      res_sum      <= '0;
      res_carry    <= '0;
      res_carry_in <= 1'b0;
    end else if (res_start) begin
      res_busy     <= res_last != 2'd0;
      res_target_q <= res_target;
      res_index_q  <= 2'd1;
      res_last_q   <= res_last;
      res_sum      <= acc_sum[FIT_ACC_WIDTH-1:CHUNK];
      res_carry    <= acc_carry[FIT_ACC_WIDTH-1:CHUNK];
      res_carry_in <= chunk_total[CHUNK];
    end else if (res_busy) begin
      res_busy     <= res_index_q != res_last_q;
      res_index_q  <= res_index_q + 2'd1;
      res_sum      <= res_sum >> CHUNK;
      res_carry    <= res_carry >> CHUNK;
      res_carry_in <= chunk_total[CHUNK];
    end
  end

  // resolved values
  logic det_negative;
  logic det_nonzero;
  logic fits_zero;
  logic fits_ones;
  logic num_x_fits;
  logic num_y_fits;
  logic [62:16] radius_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_a        <= '0;
      reg_b        <= '0;
      reg_c        <= '0;
      reg_p        <= '0;
      reg_q        <= '0;
      det          <= '0;
      det_negative <= 1'b0;
      det_nonzero  <= 1'b0;
      radius_term  <= '0;
    end else if (chunk_valid) begin
      case (chunk_target)
        T_A: begin
          if (chunk_index == 2'd0) begin
            reg_a[20:0] <= chunk;
          end else begin
            reg_a[34:21] <= chunk[13:0];
          end
        end
        T_B: begin
          if (chunk_index == 2'd0) begin
            reg_b[20:0] <= chunk;
          end else begin
            reg_b[34:21] <= chunk[13:0];
          end
        end
        T_C: begin
          if (chunk_index == 2'd0) begin
            reg_c[20:0] <= chunk;
          end else begin
            reg_c[34:21] <= chunk[13:0];
          end
        end
        T_P: begin
          case (chunk_index)
            2'd0:    reg_p[20:0]  <= chunk;
            2'd1:    reg_p[41:21] <= chunk;
            default: reg_p[45:42] <= chunk[3:0];
          endcase
        end
        T_Q: begin
          case (chunk_index)
            2'd0:    reg_q[20:0]  <= chunk;
            2'd1:    reg_q[41:21] <= chunk;
            default: reg_q[45:42] <= chunk[3:0];
          endcase
        end
        T_DET: begin
          case (chunk_index)
            2'd0:    det[20:0]  <= chunk;
            2'd1:    det[41:21] <= chunk;
            2'd2:    det[62:42] <= chunk;
            default: det[67:63] <= chunk[4:0];
          endcase
          det_nonzero  <= (det_nonzero && (chunk_index != 2'd0)) || (|chunk);
          det_negative <= chunk[CHUNK-1];
        end
        T_RADIUS: begin
          case (chunk_index)
            2'd0:    radius_term[20:16] <= chunk[20:16];
            2'd1:    radius_term[41:21] <= chunk;
            default: radius_term[62:42] <= chunk;
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // num_x and num_y must fit below bit M, or the quotient is out of range;
  // the check runs a cycle behind the resolver, once the mask is registered
  logic             check_valid;
  logic             check_y;
  logic [1:0]       check_index;
  logic [CHUNK-1:0] check_chunk;
  logic [CHUNK-1:0] check_mask;
  logic             check_zero;
  logic             check_ones;

  assign check_mask = bound_mask[check_index * CHUNK +: CHUNK];
  assign check_zero = ~|(check_chunk & check_mask);
  assign check_ones = &(check_chunk | ~check_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_y     <= 1'b0;
      check_index <= '0;
      check_chunk <= '0;
      fits_zero   <= 1'b0;
      fits_ones   <= 1'b0;
      num_x_fits  <= 1'b0;
      num_y_fits  <= 1'b0;
    end else begin
      check_valid <= chunk_valid && ((chunk_target == T_CHECK_X) || (chunk_target == T_CHECK_Y));
      check_y     <= chunk_target == T_CHECK_Y;
      check_index <= chunk_index;
      check_chunk <= chunk;
      if (check_valid) begin
        fits_zero <= (fits_zero || (check_index == 2'd0)) && check_zero;
        fits_ones <= (fits_ones || (check_index == 2'd0)) && check_ones;
        if ((check_index == 2'd3) && !check_y) begin
          num_x_fits <= (fits_zero && check_zero) || (fits_ones && check_ones);
        end
        if ((check_index == 2'd3) && check_y) begin
          num_y_fits <= (fits_zero && check_zero) || (fits_ones && check_ones);
        end
      end
    end
  end

  // centre and quotient range
  logic signed [16:0] centre_x;
  logic signed [16:0] centre_y;
  logic [13:0]        cx2;
  logic [13:0]        cy2;
  logic               centre_ok;

  assign centre_x = 17'($signed({1'b0, x0, 1'b0})) + 17'(quotient_x);
  assign centre_y = 17'($signed({1'b0, y0, 1'b0})) + 17'(quotient_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cx2       <= '0;
      cy2       <= '0;
      centre_ok <= 1'b0;
    end else if (running && (step == STEP_CENTRE)) begin
      cx2       <= centre_x[13:0];
      cy2       <= centre_y[13:0];
      centre_ok <= (quotient_x >= CENTRE_MIN) && (quotient_x <= CENTRE_MAX)
                && (quotient_y >= CENTRE_MIN) && (quotient_y <= CENTRE_MAX)
                && (centre_x >= 17'(CENTRE_MIN)) && (centre_x <= 17'(CENTRE_MAX))
                && (centre_y >= 17'(CENTRE_MIN)) && (centre_y <= 17'(CENTRE_MAX));
    end
  end

  // result and saturation
  logic radius_negative;
  logic radius_over;

  assign radius_negative = radius_term[62];
  assign radius_over     = |radius_term[62:32];
  assign fit_valid       = det_nonzero && !det_negative && num_x_fits && num_y_fits
                        && centre_ok && !radius_negative;

  // sequencing
  assign idle_take   = !running && job_valid;
  assign finish      = running && (step == STEP_LAST);
  assign job_release = (idle_take && job_event_end && out_ready)
                    || (idle_take && !job_event_end && job_drop)
                    || (running && (step == STEP_RELEASE));

  assign out_valid     = (idle_take && job_event_end) || (finish && fit_valid);
  assign out_event_end = !running;
  assign out_capped    = job_capped;
  assign out_sat       = radius_over;
  assign out_hits      = hits[8] ? 8'hFF : hits[7:0];
  assign out_cx2       = cx2;
  assign out_cy2       = cy2;
  assign out_r2        = radius_over ? R2_MAX : radius_term[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
      hits    <= '0;
      x0      <= '0;
      y0      <= '0;
      recip   <= '0;
      dropped <= 1'b0;
    end else begin
      dropped <= (idle_take && !job_event_end && job_drop) || (finish && !fit_valid);
      if (idle_take && !job_event_end && !job_drop) begin
        running <= 1'b1;
        step    <= '0;
        hits    <= job_hits;
        x0      <= job_x0;
        y0      <= job_y0;
        recip   <= RECIP[job_hits[7:0] - 8'd1];
      end else if (finish) begin
        if (!fit_valid || out_ready) begin
          running <= 1'b0;
        end
      end else if (running) begin
        step <= step + 6'd1;
      end
    end
  end

  // the quotients are read at a fixed step
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) div_done |-> (running && (step == STEP_CENTRE)));

endmodule
