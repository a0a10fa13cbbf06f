// Scan shift and memory BIST on the layout netlist

`timescale 1ns/1ps

module scan_tb;

`ifdef RRF_CORE
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime FUNC_PERIOD  = 6.45;
  localparam int      MARGIN       = 96;
  localparam int      SIGNATURES   = 28;
  localparam logic [3:0] IR_TEST_MODE   = 4'b0010;
  localparam logic [3:0] IR_BIST_START  = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_SIG_SELECT  = 4'b0101;
  localparam logic [3:0] IR_SIG_DATA    = 4'b0110;

  // ports of both levels, tied off unless driven below
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef RRF_CORE
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [31:0] hit_data = '0;
  logic        hit_last = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ring_valid;
  logic        ring_ready = 1'b1;
  logic [63:0] ring_data;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_oe;
  logic        trst_n = 1'b0;

  rrf_core dut (.*);

  rrf_tb_tap u_tap (
    .trst_n (trst_n),
    .tdo    (tdo),
    .tdo_oe (tdo_oe),
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi)
  );
`else
  logic        disp_valid = 1'b0;
  logic [31:0] disp_data = '0;
  logic        disp_last = 1'b0;
  logic        disp_done;
  logic        chain_valid;
  logic        chain_ready = 1'b1;
  logic [31:0] chain_data;
  logic [7:0]  cfg_sep_min = '0;
  logic [7:0]  cfg_sep_max = '0;
  logic [7:0]  cfg_time_win = '0;
  logic [4:0]  cfg_curv_min = '0;
  logic [4:0]  cfg_curv_max = '0;
  logic [2:0]  cfg_gen_limit = '0;
  logic        stat_event;
  logic [11:0] stat_cycles;
  logic [8:0]  stat_anchors_dropped;
  logic [11:0] stat_pairs_dropped;
  logic [2:0]  stat_generations;
  logic        bist_run = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [2:0]  bist_sel = '0;
  logic        bist_load = 1'b0;
  logic        bist_shift = 1'b0;
  logic        bist_sdo;

  rrf_partition dut (.*);
`endif

  realtime period = SHIFT_PERIOD;
  int      errors = 0;
  int      length[CHAINS];

  always #(period / 2) clk = ~clk;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endfunction

  // Chain lengths from the flow's report: chain k of a file goes to scan port first + k
  function automatic void read_chains(string file, int first);
    int    stream;
    int    chain;
    int    count;
    string line;
    stream = $fopen(file, "r");
    if (stream == 0) begin
      fail($sformatf("cannot open %s", file));
      return;
    end
    while ($fgets(line, stream)) begin
      if ($sscanf(line, "chain %d length %d", chain, count) == 2) begin
        if (first + chain >= CHAINS)
          fail($sformatf("%s names chain %0d, beyond scan_out[%0d]", file, chain, CHAINS - 1));
        else
          length[first + chain] = count;
      end
    end
    $fclose(stream);
  endfunction

  // Shift random bits into every chain and expect each at scan_out exactly length cycles later
  task automatic shift_chains();
    int longest = 0;
    int cycles;
    int wrong[CHAINS];
    int unknown[CHAINS];
    bit sent[CHAINS][$];
    logic got[CHAINS][$];

    foreach (length[k]) begin
      if (length[k] <= 0)
        fail($sformatf("no length for chain %0d", k));
      longest = length[k] > longest ? length[k] : longest;
    end
    cycles = longest + MARGIN;
    $display("scan: shifting %0d cycles through %0d chains, the longest %0d cells", cycles, CHAINS, longest);

    // Sample each output on the falling edge, before the next bit goes in
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        got[k].push_back(scan_out[k]);
        sent[k].push_back(1'($urandom));
        scan_in[k] = sent[k][t];
      end
    end

    // Report each chain; for a failing one, find the delay that fits, if any
    for (int k = 0; k < CHAINS; k++) begin
      wrong[k] = 0;
      unknown[k] = 0;
      for (int t = length[k]; t < cycles; t++) begin
        wrong[k] += int'(got[k][t] !== sent[k][t - length[k]]);
        unknown[k] += int'($isunknown(got[k][t]));
      end
      if (wrong[k] == 0) begin
        $display("scan: chain %2d  %4d cells  %4d bits out  pass", k, length[k], cycles - length[k]);
        continue;
      end
      fail($sformatf("chain %0d: %0d of %0d bits wrong after %0d cells, %0d of them unknown", k, wrong[k],
                     cycles - length[k], length[k], unknown[k]));
      for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
        int same = 0;
        int inverse = 0;
        for (int t = delay; t < cycles; t++) begin
          same += int'(got[k][t] === sent[k][t - delay]);
          inverse += int'(got[k][t] === !sent[k][t - delay]);
        end
        if (same == cycles - delay)
          $display("scan: chain %0d shifts through %0d cells, not %0d", k, delay, length[k]);
        else if (inverse == cycles - delay)
          $display("scan: chain %0d shifts inverted through %0d cells", k, delay);
      end
    end
  endtask

`ifdef RRF_CORE
  task automatic power_on();
    rst_n = 1'b0;
    trst_n = 1'b0;
    #100;
    u_tap.tms = 1'b0;
    trst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
  endtask

  // Test mode through the TAP, read back, then the synchronizer's two cycles
  task automatic enter_test_mode();
    logic [63:0] value;
    u_tap.instruction(IR_TEST_MODE);
    u_tap.dr_write(1, 64'h1);
    u_tap.dr_scan(1, 64'h1, value);
    if (value[0] !== 1'b1)
      fail($sformatf("TEST_MODE reads back %b", value[0]));
    repeat (4) @(negedge clk);
    $display("scan: test mode set through the TAP");
  endtask

  task automatic read_status(output logic [2:0] status);
    logic [63:0] value;
    u_tap.dr_scan(3, 64'h0, value);
    status = value[2:0];
  endtask

  task automatic run_bist();
    logic [31:0] expected[SIGNATURES];
    logic [2:0]  status;
    logic [63:0] value;
    string       file;
    int          polls;
    realtime     start;

    if (!$value$plusargs("sigs=%s", file))
      file = "tests/cases/bist.sigs.hex";
    $readmemh(file, expected);
    period = FUNC_PERIOD;
    power_on();

    // Start only after the clk domain has seen the start bit low
    u_tap.instruction(IR_BIST_START);
    u_tap.dr_write(1, 64'h0);
    u_tap.dr_write(1, 64'h1);
    start = $realtime;
    $display("bist: started through the TAP");

    u_tap.instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 2000);
    if (!status[0]) begin
      fail($sformatf("BIST not done after %0d polls", polls));
      return;
    end
    $display("bist: done after %0d polls, about %0.0f cycles; fail bit %b", polls,
             ($realtime - start) / FUNC_PERIOD, status[1]);
    if (status[1] !== 1'b0)
      fail("BIST reports a failing macro");

    // Each signature: select, wait for ready, read
    for (int number = 0; number < SIGNATURES; number++) begin
      u_tap.instruction(IR_SIG_SELECT);
      u_tap.dr_write(5, 64'(number));
      u_tap.instruction(IR_BIST_STATUS);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (!status[2] && polls < 50);
      if (!status[2]) begin
        fail($sformatf("signature %0d: not ready after %0d polls", number, polls));
        continue;
      end
      u_tap.instruction(IR_SIG_DATA);
      u_tap.dr_scan(32, 64'h0, value);
      if (value[31:0] !== expected[number])
        fail($sformatf("signature %0d is %08h, expected %08h", number, value[31:0], expected[number]));
      else
        $display("bist: signature %2d  %08h", number, value[31:0]);
    end
  endtask
`endif

  initial begin
    string test;
    string file;

    if (!$value$plusargs("test=%s", test))
      test = "shift";

    if (test == "shift") begin
      if ($value$plusargs("chains=%s", file))
        read_chains(file, 0);
      else
        fail("no +chains= file");
`ifdef RRF_CORE
      if ($value$plusargs("part_chains=%s", file))
        for (int part = 0; part < 4; part++)
          read_chains(file, 4 + 4 * part);
      else
        fail("no +part_chains= file");
      power_on();
      enter_test_mode();
`else
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
`endif
      scan_en = 1'b1;
      @(negedge clk);
      if (errors == 0)
        shift_chains();
`ifdef RRF_CORE
    end else if (test == "bist") begin
      run_bist();
`endif
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    errors += tap_errors();
    if (errors != 0)
      $fatal(1, "NETLIST TEST FAIL: %0d errors", errors);
    $display("NETLIST TEST PASS");
    $finish;
  end

  function automatic int tap_errors();
`ifdef RRF_CORE
    return u_tap.errors;
`else
    return 0;
`endif
  endfunction

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "NETLIST TEST FAIL: time limit");
  end

endmodule
