// Control outputs and ring records from an unknown start

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 6.45;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int      RST_CYCLES = 9;
  localparam realtime TRST_LENGTH = 2 * TCK_PERIOD;
  localparam int      PARTITIONS = 4;
  localparam int      MAX_WORDS = 8192;
  localparam int      MAX_RECORDS = 1024;
  localparam int      CASE_LIMIT = 40000;
  localparam int      WORD_LIMIT = 5000;
  localparam logic [11:0] CONFIG_ADDRESS [5] = '{12'h008, 12'h00C, 12'h010, 12'h014, 12'h004};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [31:0] hit_data = '0;
  logic        hit_last = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ring_valid;
  logic        ring_ready = 1'b1;
  logic [63:0] ring_data;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_oe;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rrf_core dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Partition handshake outputs, through the netlist's hierarchy
  wire [PARTITIONS-1:0] disp_done = {dut.u_part3.disp_done, dut.u_part2.disp_done, dut.u_part1.disp_done,
                                     dut.u_part0.disp_done};
  wire [PARTITIONS-1:0] chain_valid = {dut.u_part3.chain_valid, dut.u_part2.chain_valid, dut.u_part1.chain_valid,
                                       dut.u_part0.chain_valid};

  string   cases_dir = "tests/cases";
  string   case_name = "small";
  bit      core_watch = 1'b0;
  bit      tap_watch = 1'b0;
  int      errors = 0;
  int      samples = 0;
  longint  cycle = 0;
  realtime first_x = -1.0;

  function automatic void unknown(string name, string value);
    errors++;
    if (first_x < 0.0)
      first_x = $realtime;
    if (errors <= 20)
      $display("xcheck: ERROR %s is %s at %0.2f ns, cycle %0d after rst_n rose", name, value, $realtime, cycle);
  endfunction

  // Core outputs on each falling edge of clk once rst_n has risen
  always @(negedge clk) begin
    if (core_watch) begin
      cycle++;
      samples++;
      if ($isunknown(hit_ready)) unknown("hit_ready", $sformatf("%b", hit_ready));
      if ($isunknown(ring_valid)) unknown("ring_valid", $sformatf("%b", ring_valid));
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(disp_done)) unknown("disp_done of partitions 3 to 0", $sformatf("%b", disp_done));
      if ($isunknown(chain_valid)) unknown("chain_valid of partitions 3 to 0", $sformatf("%b", chain_valid));
    end
  end

  // tdo_oe on each edge of tck once trst_n has risen
  always @(tck) begin
    if (tap_watch && $isunknown(tdo_oe)) unknown("tdo_oe", $sformatf("%b", tdo_oe));
  end

  // Case with rings: the model's hit words, configuration and records
  logic [36:0] case_words [MAX_WORDS];
  logic [64:0] case_records [MAX_RECORDS];
  logic [32:0] case_config [5];
  logic [63:0] expected [$];
  bit          judging = 1'b0;
  int          received = 0;
  int          mismatches = 0;
  bit          stalling = 1'b0;

  // Set ready for the next rising edge, then compare the record that edge takes with the model's next one
  always @(negedge clk) begin
    ring_ready = stalling ? ($urandom_range(3) != 0) : 1'b1;
    if (judging && ring_valid === 1'b1 && ring_ready) begin
      received++;
      if (expected.size() == 0)
        wrong($sformatf("record %0d", received), $sformatf("%h, beyond the model's records", ring_data));
      else begin
        if (ring_data !== expected[0])
          wrong($sformatf("record %0d", received), $sformatf("%h, the model's is %h", ring_data, expected[0]));
        void'(expected.pop_front());
      end
    end
  end

  function automatic void wrong(string name, string value);
    errors++;
    mismatches++;
    if (errors <= 20)
      $display("xcheck: ERROR %s is %s, cycle %0d after rst_n rose", name, value, cycle);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // One AHB-Lite read; the slave samples on rising edges, the bench drives and reads on falling ones
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic response);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge clk);
    data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  // One AHB-Lite write, with its data in the cycle after the address
  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output logic response);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge clk);
    response = ahb_hresp;
  endtask

  // Stream a case from the model's vectors and take its records, event numbers counted from first_event
  task automatic run_case(string name, int first_event);
    string       base;
    logic [63:0] record;
    logic [31:0] data;
    logic        response;
    int          words;
    int          records;
    int          event_number;
    int          waited;
    bit          taken;
    longint      start;

    // read the vectors
    base = {cases_dir, "/", name};
    foreach (case_words[i])
      case_words[i] = {1'b1, 36'h0};
    foreach (case_records[i])
      case_records[i] = {1'b1, 64'h0};
    foreach (case_config[i])
      case_config[i] = {1'b1, 32'h0};
    $readmemh({base, ".hits.hex"}, case_words);
    $readmemh({base, ".rings.hex"}, case_records);
    $readmemh({base, ".cfg.hex"}, case_config);
    words = 0;
    while (words < MAX_WORDS && !case_words[words][36])
      words++;
    records = 0;
    while (records < MAX_RECORDS && !case_records[records][64])
      records++;
    if (words == 0 || records == 0 || $isunknown(case_config[4]) || case_config[4][32]) begin
      errors++;
      $display("xcheck: ERROR case %s is missing or incomplete in %s", name, cases_dir);
      return;
    end

    // expect each record with the event number that the core will give it
    event_number = first_event;
    for (int r = 0; r < records; r++) begin
      record = case_records[r][63:0];
      expected.push_back({record[63:60], 8'(event_number), record[51:0]});
      if (record[63])
        event_number++;
    end
    $display("xcheck: case %s: %0d words, %0d events, %0d records expected", name, words,
             event_number - first_event, records);

    // stage SEP, TIME_WIN, CURV and GEN, then write CTRL with the commit bit
    for (int i = 0; i < 5; i++) begin
      ahb_write(CONFIG_ADDRESS[i], case_config[i][31:0] | (i == 4 ? 32'h2 : 32'h0), response);
      if (response !== 1'b0) begin
        errors++;
        $display("xcheck: ERROR the write to 0x%03h got response %b", CONFIG_ADDRESS[i], response);
      end
    end
    waited = 0;
    do begin
      ahb_read(12'h004, data, response);
      waited++;
    end while (data[1] !== 1'b0 && waited < 100);
    if (data[1] !== 1'b0 || response !== 1'b0) begin
      errors++;
      $display("xcheck: ERROR the configuration commit did not complete (CTRL %h, response %b)", data, response);
      return;
    end

    // Every word without gaps. A word can wait for a slot while the partition it feeds finishes the
    // previous event, so the bound is the longest event. The receiver stalls now and then.
    judging = 1'b1;
    stalling = 1'b1;
    start = cycle;
    for (int w = 0; w < words; w++) begin
      hit_valid = 1'b1;
      hit_data = case_words[w][31:0];
      hit_last = case_words[w][32];
      waited = 0;
      do begin
        taken = hit_ready === 1'b1;
        @(negedge clk);
        waited++;
      end while (!taken && waited < WORD_LIMIT);
      if (!taken) begin
        errors++;
        $display("xcheck: ERROR word %0d of case %s was not taken within %0d cycles", w, name, WORD_LIMIT);
        break;
      end
    end
    hit_valid = 1'b0;
    hit_last = 1'b0;
    hit_data = '0;

    // every record back
    while (expected.size() != 0 && cycle - start < CASE_LIMIT)
      wait_cycles(1);
    stalling = 1'b0;
    wait_cycles(64);
    judging = 1'b0;
    $display("xcheck: case %s: %0d of %0d records as the model's in %0d cycles, %0d wrong, %0d missing", name,
             received - mismatches, records, cycle - start, mismatches, expected.size());
    if (expected.size() != 0 || received != records) begin
      errors++;
      $display("xcheck: ERROR case %s took %0d records, the model has %0d", name, received, records);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic        response;
    int          waited;
    bit          taken;

    $display("xcheck: every register starts unknown; rst_n for %0d cycles, trst_n for %0.0f ns", RST_CYCLES,
             TRST_LENGTH);

    // The registers must start unknown, or the run shows nothing
    #1;
    if (!$isunknown({hit_ready, ring_valid, disp_done, chain_valid})) begin
      errors++;
      $display("xcheck: ERROR the control outputs are known before the first clock edge: the start is not unknown");
    end else
      $display("xcheck: control outputs unknown before the first clock edge, as expected");

    // Both resets at their least length, clk running
    fork
      begin
        #(TRST_LENGTH - 1);
        trst_n = 1'b1;
        tap_watch = 1'b1;
        @(negedge tck);
        tms = 1'b0;
      end
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_watch = 1'b1;
      end
    join
    $display("xcheck: resets released at %0.2f ns", $realtime);

    // Idle after reset, until the hit input opens
    waited = 0;
    while (hit_ready !== 1'b1 && waited < 64) begin
      wait_cycles(1);
      waited++;
    end
    $display("xcheck: hit_ready is %b once both resets are released, %0d cycles later", hit_ready, waited);
    if (hit_ready !== 1'b1) begin
      errors++;
      $display("xcheck: ERROR hit_ready did not rise within 64 cycles of reset");
    end
    wait_cycles(16);

    // A register read through the AHB slave
    ahb_read(12'h000, data, response);
    $display("xcheck: ID reads %h, response %b", data, response);

    // An empty event, which comes back as one record
    @(negedge clk);
    hit_valid = 1'b1;
    hit_data = 32'h8000_0000;
    hit_last = 1'b1;
    waited = 0;
    do begin
      taken = hit_ready === 1'b1;
      @(negedge clk);
      waited++;
    end while (!taken && waited < 64);
    if (!taken) begin
      errors++;
      $display("xcheck: ERROR the empty event was not taken within 64 cycles");
    end
    hit_valid = 1'b0;
    hit_last = 1'b0;
    hit_data = '0;
    waited = 0;
    while (!(ring_valid === 1'b1 && ring_ready) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (ring_valid === 1'b1)
      $display("xcheck: record %h after %0d cycles", ring_data, waited);
    else begin
      errors++;
      $display("xcheck: ERROR no record within 3000 cycles of the empty event");
    end
    wait_cycles(64);

    // A case with rings, whose events follow the empty one
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    if (errors == 0)
      run_case(case_name, 1);
    else
      $display("xcheck: case %s left out after %0d errors", case_name, errors);

    $display("xcheck: %0d clk cycles checked after reset, %0d errors", samples, errors);
    if (errors != 0) begin
      if (first_x >= 0.0)
        $display("xcheck: first unknown at %0.2f ns", first_x);
      $fatal(1, "XCHECK FAIL: %0d errors", errors);
    end
    $display("XCHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $fatal(1, "XCHECK FAIL: time limit");
  end

endmodule
