// Two-port 256x16 SRAM wrapper

module rrf_sram_2p_256x16
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_run,
  input  logic        a_men,
  input  logic [7:0]  a_addr,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_din,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [31:0] bist_misr
);

  logic        engine_en;
  logic        engine_men;
  logic        engine_wen;
  logic [7:0]  engine_addr;
  logic        engine_data;
  logic        engine_owns;

  logic        pin_a_men;
  logic        pin_b_men;
  logic        pin_bist_en;
  logic        pin_a_bist_men;
  logic        pin_b_bist_men;
  logic [15:0] pin_a_dout;

  // port B only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] pin_b_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        read_q;
  logic [15:0] dout_q;

  // BIST engine, reads on port A, writes on port B
  rrf_mbist #(
    .WIDTH (16)
  ) u_mbist (
    .clk        (clk),
    .bist_run   (bist_run),
    .scan_en    (scan_en),
    .rdata      (dout_q),
    .macro_en   (engine_en),
    .macro_men  (engine_men),
    .macro_wen  (engine_wen),
    .macro_addr (engine_addr),
    .macro_data (engine_data),
    .owns_macro (engine_owns),
    .done       (bist_done),
    .fail       (bist_fail),
    .misr       (bist_misr)
  );

  // gate the enables
  assign pin_a_men      = a_men & ~engine_owns & ~scan_en;
  assign pin_b_men      = b_men & ~engine_owns & ~scan_en;
  assign pin_bist_en    = engine_en & ~scan_en;
  assign pin_a_bist_men = engine_men & ~engine_wen & ~scan_en;
  assign pin_b_bist_men = engine_men & engine_wen & ~scan_en;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (16'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (pin_a_dout),
    .A_BM        (16'h0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (pin_bist_en),
    .A_BIST_MEN  (pin_a_bist_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (engine_addr),
    .A_BIST_DIN  (16'h0),
    .A_BIST_BM   (16'h0),
    .B_CLK       (clk),
    .B_MEN       (pin_b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (pin_b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (pin_bist_en),
    .B_BIST_MEN  (pin_b_bist_men),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (engine_addr),
    .B_BIST_DIN  ({16{engine_data}}),
    .B_BIST_BM   ({16{1'b1}})
  );

  // Load the output register only in the cycle after a read. BIST reads
  // pass even in reset, because the logic around a macro stays in reset
  // while BIST runs.
  always_ff @(posedge clk) begin
    read_q <= (pin_a_men & rst_n) | pin_a_bist_men;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      dout_q <= pin_a_dout;
    end else if (!rst_n) begin
      dout_q <= '0;
    end
  end

  assign a_dout = dout_q;

  // check the BIST_EN guard cycles and the scan hold
  logic pin_any_men;

  assign pin_any_men = pin_a_men | pin_b_men | pin_a_bist_men | pin_b_bist_men;

  // BIST_EN changes only between two cycles without a memory enable
  property quiet_before_rise;
    @(posedge clk) !scan_en && !$isunknown({pin_any_men, pin_bist_en}) && pin_any_men && !pin_bist_en
      |=> scan_en || !pin_bist_en;
  endproperty

  property quiet_before_fall;
    @(posedge clk) !scan_en && !$isunknown({pin_any_men, pin_bist_en}) && pin_any_men && pin_bist_en
      |=> scan_en || pin_bist_en;
  endproperty

  property quiet_after_rise;
    @(posedge clk) !scan_en && !$isunknown(pin_bist_en) && !pin_bist_en
      |=> scan_en || !pin_bist_en || !pin_any_men;
  endproperty

  property quiet_after_fall;
    @(posedge clk) !scan_en && !$isunknown(pin_bist_en) && pin_bist_en
      |=> scan_en || pin_bist_en || !pin_any_men;
  endproperty

  property off_in_scan;
    @(posedge clk) scan_en |-> !pin_any_men && !pin_bist_en;
  endproperty

  assert property (quiet_before_rise);
  assert property (quiet_before_fall);
  assert property (quiet_after_rise);
  assert property (quiet_after_fall);
  assert property (off_in_scan);

endmodule
