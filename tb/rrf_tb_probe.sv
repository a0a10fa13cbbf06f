// Activity probe for the peak-power window

module rrf_tb_probe;

  // A partition runs its generations in phase 3. The solver has work while it runs a chain
  // or the accumulator holds the next one for it.
  localparam logic [2:0] GENERATE = 3'd3;

  logic [3:0]  generating;
  logic        fitting;
  logic [15:0] banks;

  assign generating = {rrf_tb.dut.u_part3.phase_q == GENERATE, rrf_tb.dut.u_part2.phase_q == GENERATE,
                       rrf_tb.dut.u_part1.phase_q == GENERATE, rrf_tb.dut.u_part0.phase_q == GENERATE};
  assign fitting = rrf_tb.dut.u_fitter.u_solver.running | rrf_tb.dut.u_fitter.u_accumulator.job_valid;
  assign banks = {rrf_tb.dut.u_part3.bank_men, rrf_tb.dut.u_part2.bank_men,
                  rrf_tb.dut.u_part1.bank_men, rrf_tb.dut.u_part0.bank_men};

  initial rrf_tb.probe_present = 1'b1;

  // the state of each cycle, taken at the edge that ends it
  always @(posedge rrf_tb.clk)
    if (rrf_tb.probe_on) begin
      rrf_tb.probe_time.push_back($realtime);
      rrf_tb.probe_state.push_back({banks, fitting, generating});
    end

endmodule

bind rrf_tb rrf_tb_probe u_probe ();
