// Test mode and internal scan enable

module rrf_test_control (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic scan_en_int
);

  logic mode_sync;

  // Keep the synchronizer free of rst_n: the test-mode bit must survive a
  // core reset, and its stages stay off the scan chains.
  rrf_sync #(
    .WIDTH (1)
  ) u_mode_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (test_mode),
    .q     (mode_sync)
  );

  assign scan_en_int = scan_en & mode_sync;

endmodule
