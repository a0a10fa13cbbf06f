// Fitter multiply-accumulate unit

module rrf_fit_multiplier
#(
  localparam int FIT_A_WIDTH   = 46,
  localparam int FIT_B_WIDTH   = 20,
  localparam int FIT_ACC_WIDTH = 84,
  localparam int FIT_SPLIT     = 19
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          issue,
  input  logic signed [FIT_A_WIDTH-1:0] a,
  input  logic signed [FIT_B_WIDTH-1:0] b,
  input  logic                          negate,
  input  logic                          first,
  input  logic                          shift,
  output logic [FIT_ACC_WIDTH-1:0]      acc_sum,
  output logic [FIT_ACC_WIDTH-1:0]      acc_carry
);

  localparam int DIGITS    = FIT_B_WIDTH / 2;
  localparam int PP_WIDTH  = FIT_A_WIDTH + 1;
  localparam int ROW_WIDTH = PP_WIDTH + 2 * DIGITS - 1;
  localparam int ROWS      = DIGITS + 1;

  // Each Booth row is stored with its sign bit inverted, which makes it
  // non-negative; this constant takes the bias of all rows back out.
  function automatic logic [FIT_ACC_WIDTH-1:0] sign_bias();
    logic [FIT_ACC_WIDTH-1:0] bias;
    bias = '0;
    for (int i = 0; i < DIGITS; i++) begin
      bias = bias - (FIT_ACC_WIDTH'(1) << (PP_WIDTH - 1 + 2 * i));
    end
    return bias;
  endfunction

  localparam logic [FIT_ACC_WIDTH-1:0] BIAS = sign_bias();

  typedef logic [ROW_WIDTH-1:0] row_t;
  typedef logic [FIT_ACC_WIDTH-1:0] acc_t;

  // operand stage
  logic                          op_valid;
  logic signed [FIT_A_WIDTH-1:0] op_a;
  logic [FIT_B_WIDTH-1:0]        op_b;
  logic                          op_negate;
  logic                          op_first;
  logic                          op_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      op_a      <= '0;
      op_b      <= '0;
      op_negate <= 1'b0;
      op_first  <= 1'b0;
      op_shift  <= 1'b0;
    end else begin
      op_valid  <= issue;
      if (issue) begin
        op_a      <= a;
        op_b      <= b;
        op_negate <= negate;
        op_first  <= first;
        op_shift  <= shift;
      end
    end
  end

  // Booth radix-4 rows
  row_t                 pp_row [ROWS];
  logic [PP_WIDTH-1:0]  a_single;
  logic [PP_WIDTH-1:0]  a_double;
  logic [FIT_B_WIDTH:0] b_ext;

  assign a_single = PP_WIDTH'(op_a);
  assign a_double = {op_a, 1'b0};
  assign b_ext    = {op_b, 1'b0};

  always_comb begin
    row_t neg_row;
    neg_row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]          triple;
      logic                one;
      logic                two;
      logic                minus;
      logic [PP_WIDTH-1:0] magnitude;
      logic [PP_WIDTH-1:0] partial;
      triple    = b_ext[2*i +: 3];
      one       = triple[1] ^ triple[0];
      two       = (triple == 3'b011) || (triple == 3'b100);
      minus     = (triple[2] ^ op_negate) & (one | two);
      magnitude = one ? a_single : (two ? a_double : '0);
      partial   = magnitude ^ {PP_WIDTH{minus}};
      pp_row[i] = row_t'({~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]}) << (2 * i);
      neg_row[2*i] = minus;
    end
    pp_row[DIGITS] = neg_row;
  end

  // carry-save compressor
  function automatic row_t row_sum(input row_t x, input row_t y, input row_t z);
    return x ^ y ^ z;
  endfunction

  function automatic row_t row_carry(input row_t x, input row_t y, input row_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic acc_t acc_sum3(input acc_t x, input acc_t y, input acc_t z);
    return x ^ y ^ z;
  endfunction

  function automatic acc_t acc_carry3(input acc_t x, input acc_t y, input acc_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Reduce eleven rows to three. Their sum stays below 2^66, so no carry
  // is lost at the top of a row.
  row_t level1 [8];
  row_t level2 [6];
  row_t level3 [4];
  row_t level4 [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2*i]     = row_sum(pp_row[3*i], pp_row[3*i+1], pp_row[3*i+2]);
      level1[2*i + 1] = row_carry(pp_row[3*i], pp_row[3*i+1], pp_row[3*i+2]);
    end
    level1[6] = pp_row[9];
    level1[7] = pp_row[10];

    for (int i = 0; i < 2; i++) begin
      level2[2*i]     = row_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i + 1] = row_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int i = 0; i < 2; i++) begin
      level3[2*i]     = row_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i + 1] = row_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    level4[0] = row_sum(level3[0], level3[1], level3[2]);
    level4[1] = row_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  // partial-product stage
  logic  tree_valid;
  logic  tree_first;
  logic  tree_shift;
  row_t  tree_row [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid  <= 1'b0;
      tree_first  <= 1'b0;
      tree_shift  <= 1'b0;
      tree_row[0] <= '0;
      tree_row[1] <= '0;
      tree_row[2] <= '0;
    end else begin
      tree_valid <= op_valid;
      if (op_valid) begin
        tree_first  <= op_first;
        tree_shift  <= op_shift;
        tree_row[0] <= level4[0];
        tree_row[1] <= level4[1];
        tree_row[2] <= level4[2];
      end
    end
  end

  // Accumulate into the carry-save register. A split operand adds its upper
  // part first, and the shift moves that sum up before the lower part.
  acc_t feedback_sum;
  acc_t feedback_carry;
  acc_t stage_a_sum;
  acc_t stage_a_carry;
  acc_t stage_b_sum;
  acc_t stage_b_carry;
  acc_t merge_sum;
  acc_t merge_carry;
  acc_t next_sum;
  acc_t next_carry;

  always_comb begin
    if (tree_first) begin
      feedback_sum   = '0;
      feedback_carry = '0;
    end else if (tree_shift) begin
      feedback_sum   = acc_sum << FIT_SPLIT;
      feedback_carry = acc_carry << FIT_SPLIT;
    end else begin
      feedback_sum   = acc_sum;
      feedback_carry = acc_carry;
    end

    stage_a_sum   = acc_sum3(acc_t'(tree_row[0]), acc_t'(tree_row[1]), acc_t'(tree_row[2]));
    stage_a_carry = acc_carry3(acc_t'(tree_row[0]), acc_t'(tree_row[1]), acc_t'(tree_row[2]));
    stage_b_sum   = acc_sum3(feedback_sum, feedback_carry, BIAS);
    stage_b_carry = acc_carry3(feedback_sum, feedback_carry, BIAS);
    merge_sum     = acc_sum3(stage_a_sum, stage_a_carry, stage_b_sum);
    merge_carry   = acc_carry3(stage_a_sum, stage_a_carry, stage_b_sum);
    next_sum      = acc_sum3(merge_sum, merge_carry, stage_b_carry);
    next_carry    = acc_carry3(merge_sum, merge_carry, stage_b_carry);
  end

  // the two lowest carry bits are always zero and are not stored
  logic [FIT_ACC_WIDTH-1:2] carry_stored;
  logic [1:0]               unused_carry_low;

  assign acc_carry        = {carry_stored, 2'b00};
  assign unused_carry_low = next_carry[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_sum      <= '0;
      carry_stored <= '0;
    end else if (tree_valid) begin
      acc_sum      <= next_sum;
      carry_stored <= next_carry[FIT_ACC_WIDTH-1:2];
    end
  end

endmodule
