// Split moment accumulator

module rrf_fit_moment #(
  parameter int WIDTH   = 40,
  parameter int LOW     = 20,
  parameter int ADDENDS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] addend_a,
  input  logic [WIDTH-1:0] addend_b,
  output logic [WIDTH-1:0] total
);

  localparam int HIGH  = WIDTH - LOW;
  localparam int CARRY = (ADDENDS > 1) ? 2 : 1;

  logic [LOW-1:0]       low_part;
  logic [HIGH-1:0]      high_part;
  logic [CARRY-1:0]     low_carry;
  logic [LOW+CARRY-1:0] low_next;

  // The high half takes the low half's carry one cycle late; total is exact
  // once a cycle with zero addends has passed.
  assign low_next = (LOW+CARRY)'(low_part) + (LOW+CARRY)'(addend_a[LOW-1:0]) + (LOW+CARRY)'(addend_b[LOW-1:0]);
  assign total    = {high_part, low_part};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_part  <= '0;
      high_part <= '0;
      low_carry <= '0;
    end else begin
      low_part  <= low_next[LOW-1:0];
      low_carry <= low_next[LOW+CARRY-1:LOW];
      high_part <= high_part + addend_a[WIDTH-1:LOW] + addend_b[WIDTH-1:LOW] + HIGH'(low_carry);
    end
  end

endmodule
