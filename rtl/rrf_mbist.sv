// Memory BIST engine, March C-

module rrf_mbist #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             bist_run,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] rdata,
  output logic             macro_en,
  output logic             macro_men,
  output logic             macro_wen,
  output logic [7:0]       macro_addr,
  output logic             macro_data,
  output logic             owns_macro,
  output logic             done,
  output logic             fail,
  output logic [31:0]      misr
);

  // The engine clears from bist_run, not from a reset port, because the
  // functional reset of the logic around the macro is held low during BIST.

  // march elements
  localparam logic [2:0] ELEM_W0   = 3'd0;
  localparam logic [2:0] ELEM_R0W1 = 3'd1;
  localparam logic [2:0] ELEM_R1W0 = 3'd2;
  localparam logic [2:0] ELEM_D_R0W1 = 3'd3;
  localparam logic [2:0] ELEM_D_R1W0 = 3'd4;
  localparam logic [2:0] ELEM_R0   = 3'd5;

  logic       enable_q;
  logic       guard_q;
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       second_q;
  logic       issued_q;
  logic       read1_q;
  logic       read2_q;
  logic       expect1_q;
  logic       expect2_q;
  logic       last1_q;
  logic       last2_q;
  logic       done_q;
  logic       fail_q;
  logic [31:0] misr_q;

  logic       active;
  logic       two_op;
  logic       down;
  logic       write_op;
  logic       write_one;
  logic       expect_one;
  logic       last_op;
  logic [31:0] read_word;
  logic [31:0] misr_next;

  // decode the current operation
  assign active     = enable_q & guard_q & bist_run & ~scan_en & ~issued_q & ~done_q;
  assign two_op     = (element_q != ELEM_W0) & (element_q != ELEM_R0);
  assign down       = (element_q == ELEM_D_R0W1) | (element_q == ELEM_D_R1W0);
  assign write_op   = (element_q == ELEM_W0) | (two_op & second_q);
  assign write_one  = (element_q == ELEM_R0W1) | (element_q == ELEM_D_R0W1);
  assign expect_one = (element_q == ELEM_R1W0) | (element_q == ELEM_D_R1W0);
  assign last_op    = (element_q == ELEM_R0) & (count_q == 8'hFF);

  // BIST_EN follows bist_run until the engine is done
  always_ff @(posedge clk) begin
    if (!bist_run) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ~scan_en & ~done_q;
    end
  end

  // Keep guard_q free of the bist_run clear: it must stay high for the
  // cycle after BIST_EN falls, and it follows a cleared register anyway.
  always_ff @(posedge clk) begin
    guard_q <= enable_q;
  end

  // step through the march
  always_ff @(posedge clk) begin
    if (!bist_run) begin
      element_q <= ELEM_W0;
      count_q   <= '0;
      second_q  <= 1'b0;
      issued_q  <= 1'b0;
    end else if (active) begin
      if (two_op && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        count_q  <= count_q + 8'd1;
        if (count_q == 8'hFF) begin
          if (element_q == ELEM_R0) begin
            issued_q <= 1'b1;
          end else begin
            element_q <= element_q + 3'd1;
          end
        end
      end
    end
  end

  // track reads to the output register
  always_ff @(posedge clk) begin
    if (!bist_run) begin
      read1_q   <= 1'b0;
      read2_q   <= 1'b0;
      expect1_q <= 1'b0;
      expect2_q <= 1'b0;
      last1_q   <= 1'b0;
      last2_q   <= 1'b0;
    end else begin
      read1_q   <= active & ~write_op;
      read2_q   <= read1_q;
      expect1_q <= expect_one;
      expect2_q <= expect1_q;
      last1_q   <= active & last_op;
      last2_q   <= last1_q;
    end
  end

  // compare and compress
  assign read_word = 32'(rdata);
  assign misr_next = {misr_q[30:0], 1'b0} ^ (misr_q[31] ? rrf_pkg::MISR_POLY : 32'h0) ^ read_word;

  always_ff @(posedge clk) begin
    if (!bist_run) begin
      misr_q <= '0;
      fail_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (read2_q) begin
        misr_q <= misr_next;
        if (rdata != {WIDTH{expect2_q}}) begin
          fail_q <= 1'b1;
        end
      end
      if (last2_q) begin
        done_q <= 1'b1;
      end
    end
  end

  assign macro_en   = enable_q;
  assign macro_men  = active;
  assign macro_wen  = write_op;
  assign macro_addr = count_q ^ {8{down}};
  assign macro_data = second_q & write_one;
  assign owns_macro = (bist_run & ~done_q) | enable_q | guard_q;
  assign done       = done_q;
  assign fail       = fail_q;
  assign misr       = misr_q;

endmodule
