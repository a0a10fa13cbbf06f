// Single-port 256x32 SRAM wrapper

module rrf_sram_1p_256x32
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_run,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout,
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

  logic        pin_men;
  logic        pin_bist_en;
  logic        pin_bist_men;
  logic [31:0] pin_dout;

  logic        read_q;
  logic [31:0] dout_q;

  // BIST engine
  rrf_mbist #(
    .WIDTH (32)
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
  assign pin_men      = men & ~engine_owns & ~scan_en;
  assign pin_bist_en  = engine_en & ~scan_en;
  assign pin_bist_men = engine_men & ~scan_en;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (pin_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (pin_bist_en),
    .A_BIST_MEN  (pin_bist_men),
    .A_BIST_WEN  (engine_wen),
    .A_BIST_REN  (~engine_wen),
    .A_BIST_ADDR (engine_addr),
    .A_BIST_DIN  ({32{engine_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Load the output register only in the cycle after a read. BIST reads
  // pass even in reset, because the logic around a macro stays in reset
  // while BIST runs.
  always_ff @(posedge clk) begin
    read_q <= (pin_men & ~wen & rst_n) | (pin_bist_men & ~engine_wen);
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      dout_q <= pin_dout;
    end else if (!rst_n) begin
      dout_q <= '0;
    end
  end

  assign dout = dout_q;

  // check the BIST_EN guard cycles and the scan hold
  logic pin_any_men;

  assign pin_any_men = pin_men | pin_bist_men;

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
    @(posedge clk) scan_en |-> !pin_men && !pin_bist_men && !pin_bist_en;
  endproperty

  assert property (quiet_before_rise);
  assert property (quiet_before_fall);
  assert property (quiet_after_rise);
  assert property (quiet_after_fall);
  assert property (off_in_scan);

endmodule
