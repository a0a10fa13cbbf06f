// Ashuelot-RRF core

module rrf_core
  import rrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,
  input  logic        hit_last,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ring_valid,
  input  logic        ring_ready,
  output logic [63:0] ring_data,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,
  input  logic        trst_n,
  input  logic        scan_en,
  // chains 0 to 3 are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // BIST bus from the west end, one stage for each partition pitch
  typedef struct packed {
    logic       run;
    logic       hold;
    logic [1:0] col;
    logic       slot;
    logic [2:0] sel;
    logic       load;
    logic       shift;
  } column_bus_t;

  // BIST signals at one column's pins
  typedef struct packed {
    logic       run;
    logic       hold;
    logic [2:0] sel;
    logic       part_load;
    logic       part_shift;
    logic       slot_load;
    logic       slot_shift;
    logic       part_here;
    logic       slot_here;
  } column_pins_t;

  // BIST results travelling west
  typedef struct packed {
    logic done;
    logic fail;
    logic sdo;
  } column_result_t;

  // configuration to one partition
  typedef struct packed {
    logic [7:0] sep_min;
    logic [7:0] sep_max;
    logic [7:0] time_win;
    logic [4:0] curv_min;
    logic [4:0] curv_max;
    logic [2:0] gen_limit;
  } config_t;

  // statistics from one partition
  typedef struct packed {
    logic        event_done;
    logic [11:0] cycles;
    logic [8:0]  anchors_dropped;
    logic [11:0] pairs_dropped;
  } stats_t;

  logic rst_sync_n;
  logic rst_settle_q;
  logic top_rst_q;
  logic func_rst_q;
  logic [3:0] part_rst_q;
  logic scan_en_int;

  // test access port and test mode
  logic        tap_test_mode;
  logic        tap_start;
  logic [4:0]  tap_sig_select;
  logic        tap_sig_request;
  logic        tck_rst_n;
  logic        tck_done;
  logic        tck_start_echo;
  logic        tck_sig_ack;
  logic        bist_fail;
  logic [31:0] sig_data;

  rrf_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_oe      (tdo_oe),
    .test_mode   (tap_test_mode),
    .bist_start  (tap_start),
    .sig_select  (tap_sig_select),
    .sig_request (tap_sig_request),
    .core_rst_n  (tck_rst_n),
    .bist_done   (tck_done),
    .start_echo  (tck_start_echo),
    .bist_fail   (bist_fail),
    .sig_ack     (tck_sig_ack),
    .sig_data    (sig_data)
  );

  rrf_test_control u_test (
    .clk         (clk),
    .test_mode   (tap_test_mode),
    .scan_en     (scan_en),
    .scan_en_int (scan_en_int)
  );

  // reset tree
  rrf_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_sync_n)
  );

  column_bus_t [3:0]    column_bus;
  column_pins_t [3:0]   column_pins;
  column_result_t [3:0] column_result;
  column_result_t [3:1] column_return;
  column_result_t       west_result;

  // The synchronizer's output falls asynchronously, so it feeds this one
  // flop alone. Flops that sampled it side by side could leave or enter
  // reset in different cycles.
  always_ff @(posedge clk) begin
    rst_settle_q <= rst_sync_n;
  end

  // Hold the functional logic in reset while BIST runs. The centre takes
  // the hold two pitches from the west end, each partition at its column.
  always_ff @(posedge clk) begin
    top_rst_q  <= rst_settle_q;
    func_rst_q <= rst_settle_q & ~column_bus[2].hold;
    for (int k = 0; k < 4; k++) begin
      part_rst_q[k] <= rst_settle_q & ~column_pins[k].hold;
    end
  end

  // memory BIST control at the west end
  logic       bist_run;
  logic       bist_hold;
  logic [1:0] bist_col;
  logic       bist_slot;
  logic [2:0] bist_sel;
  logic       bist_load;
  logic       bist_shift;

  rrf_bist_control u_bist (
    .clk           (clk),
    .rst_n         (top_rst_q),
    .rst_n_async   (rst_n),
    .tck           (tck),
    .start         (tap_start),
    .sig_select    (tap_sig_select),
    .sig_request   (tap_sig_request),
    .tck_rst_n     (tck_rst_n),
    .tck_done      (tck_done),
    .tck_start_echo (tck_start_echo),
    .tck_sig_ack   (tck_sig_ack),
    .fail          (bist_fail),
    .sig_data      (sig_data),
    .bist_run      (bist_run),
    .bist_hold     (bist_hold),
    .bist_col      (bist_col),
    .bist_slot     (bist_slot),
    .bist_sel      (bist_sel),
    .bist_load     (bist_load),
    .bist_shift    (bist_shift),
    .col_done      (west_result.done),
    .col_fail      (west_result.fail),
    .col_sdo       (west_result.sdo)
  );

  assign column_bus[0] = '{
    run:   bist_run,
    hold:  bist_hold,
    col:   bist_col,
    slot:  bist_slot,
    sel:   bist_sel,
    load:  bist_load,
    shift: bist_shift
  };

  for (genvar k = 1; k < 4; k++) begin : g_column_stage
    rrf_pitch_delay #(
      .WIDTH  ($bits(column_bus_t)),
      .STAGES (1)
    ) u_stage (
      .clk   (clk),
      .rst_n (top_rst_q),
      .d     (column_bus[k-1]),
      .q     (column_bus[k])
    );
  end

  // decode each column's pins, then register them there
  logic [3:0]      part_bist_done;
  logic [3:0]      part_bist_fail;
  logic [3:0]      part_bist_sdo;
  logic [3:0]      slot_bist_done;
  logic [3:0]      slot_bist_fail;
  logic [3:0]      slot_sdo;

  for (genvar k = 0; k < 4; k++) begin : g_column
    logic here;

    assign here = (column_bus[k].col == 2'(k));

    always_ff @(posedge clk) begin
      if (!top_rst_q) begin
        column_pins[k]   <= '0;
        column_result[k] <= '0;
      end else begin
        column_pins[k].run        <= column_bus[k].run;
        column_pins[k].hold       <= column_bus[k].hold;
        column_pins[k].sel        <= column_bus[k].sel;
        column_pins[k].part_load  <= column_bus[k].load & here & ~column_bus[k].slot;
        column_pins[k].part_shift <= column_bus[k].shift & here & ~column_bus[k].slot;
        column_pins[k].slot_load  <= column_bus[k].load & here & column_bus[k].slot;
        column_pins[k].slot_shift <= column_bus[k].shift & here & column_bus[k].slot;
        column_pins[k].part_here  <= here & ~column_bus[k].slot;
        column_pins[k].slot_here  <= here & column_bus[k].slot;
        column_result[k].done     <= part_bist_done[k] & slot_bist_done[k];
        column_result[k].fail     <= part_bist_fail[k] | slot_bist_fail[k];
        column_result[k].sdo      <= (column_pins[k].part_here & part_bist_sdo[k])
                                   | (column_pins[k].slot_here & slot_sdo[k]);
      end
    end
  end

  // merge the results on their way west, one stage a pitch
  always_ff @(posedge clk) begin
    if (!top_rst_q) begin
      column_return <= '0;
    end else begin
      column_return[3] <= column_result[3];
      for (int k = 1; k < 3; k++) begin
        column_return[k].done <= column_result[k].done & column_return[k+1].done;
        column_return[k].fail <= column_result[k].fail | column_return[k+1].fail;
        column_return[k].sdo  <= column_result[k].sdo | column_return[k+1].sdo;
      end
    end
  end

  assign west_result.done = column_result[0].done & column_return[1].done;
  assign west_result.fail = column_result[0].fail | column_return[1].fail;
  assign west_result.sdo  = column_result[0].sdo | column_return[1].sdo;

  // registers and counters at the centre
  logic        ctrl_enable;
  logic        commit_hold;
  logic        input_busy;
  logic [7:0]  min_hits;
  config_t     config_centre;
  logic [3:0]  part_busy;
  logic [3:0]  slot_full;
  logic        event_in;
  logic        hit_dropped;
  logic        stat_ring;
  logic        stat_event_out;
  logic        stat_chain_dropped;
  logic        stat_capped;
  stats_t [3:0] stats_part;
  stats_t [3:0] stats_centre;

  rrf_ahb_regs u_regs (
    .clk                  (clk),
    .rst_n                (func_rst_q),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .enable               (ctrl_enable),
    .commit_hold          (commit_hold),
    .input_open           (hit_ready),
    .input_busy           (input_busy),
    .sep_min              (config_centre.sep_min),
    .sep_max              (config_centre.sep_max),
    .time_win             (config_centre.time_win),
    .curv_min             (config_centre.curv_min),
    .curv_max             (config_centre.curv_max),
    .gen_limit            (config_centre.gen_limit),
    .min_hits             (min_hits),
    .part_busy            (part_busy),
    .slot_full            (slot_full),
    .count_event_in       (event_in),
    .count_event_out      (stat_event_out),
    .count_ring           (stat_ring),
    .count_hit_dropped    (hit_dropped),
    .count_capped         (stat_capped),
    .count_chain_dropped  (stat_chain_dropped),
    .stat_event           ({stats_centre[3].event_done, stats_centre[2].event_done,
                            stats_centre[1].event_done, stats_centre[0].event_done}),
    .stat_cycles          ({stats_centre[3].cycles, stats_centre[2].cycles,
                            stats_centre[1].cycles, stats_centre[0].cycles}),
    .stat_anchors_dropped ({stats_centre[3].anchors_dropped, stats_centre[2].anchors_dropped,
                            stats_centre[1].anchors_dropped, stats_centre[0].anchors_dropped}),
    .stat_pairs_dropped   ({stats_centre[3].pairs_dropped, stats_centre[2].pairs_dropped,
                            stats_centre[1].pairs_dropped, stats_centre[0].pairs_dropped})
  );

  // configuration out to the partitions
  // The active copy sits at the centre, one pitch from partitions 1 and 2, so
  // it is their register stage. The outer partitions take one stage more.
  config_t [3:0] config_part;

  assign config_part[1] = config_centre;
  assign config_part[2] = config_centre;

  rrf_pitch_delay #(
    .WIDTH  ($bits(config_t)),
    .STAGES (1)
  ) u_config_west (
    .clk   (clk),
    .rst_n (func_rst_q),
    .d     (config_centre),
    .q     (config_part[0])
  );

  rrf_pitch_delay #(
    .WIDTH  ($bits(config_t)),
    .STAGES (1)
  ) u_config_east (
    .clk   (clk),
    .rst_n (func_rst_q),
    .d     (config_centre),
    .q     (config_part[3])
  );

  // check that the hit input stays closed while a new configuration
  // passes the pitch stages
  property config_passes_closed;
    @(posedge clk) disable iff (!func_rst_q)
      config_centre != $past(config_centre) || $past(config_centre) != $past(config_centre, 2) |-> !hit_ready;
  endproperty

  assert property (config_passes_closed);

  // statistics in from the partitions
  for (genvar k = 0; k < 4; k++) begin : g_stats
    rrf_pitch_delay #(
      .WIDTH  ($bits(stats_t)),
      .STAGES ((k == 0 || k == 3) ? 2 : 1)
    ) u_stage (
      .clk   (clk),
      .rst_n (func_rst_q),
      .d     (stats_part[k]),
      .q     (stats_centre[k])
    );
  end

  // event buffer
  logic [3:0]       disp_valid;
  logic [3:0][31:0] disp_data;
  logic [3:0]       disp_last;
  logic [3:0]       disp_done;

  rrf_event_buffer u_evbuf (
    .clk         (clk),
    .rst_n       (func_rst_q),
    .slot_rst_n  (part_rst_q),
    .scan_en     (scan_en_int),
    .bist_run    ({column_pins[3].run, column_pins[2].run, column_pins[1].run, column_pins[0].run}),
    .enable      (ctrl_enable),
    .commit_hold (commit_hold),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_data    (hit_data),
    .hit_last    (hit_last),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_last   (disp_last),
    .disp_done   (disp_done),
    .part_busy   (part_busy),
    .slot_full   (slot_full),
    .event_in    (event_in),
    .input_busy  (input_busy),
    .hit_dropped (hit_dropped),
    .sig_load    ({column_pins[3].slot_load, column_pins[2].slot_load,
                   column_pins[1].slot_load, column_pins[0].slot_load}),
    .sig_shift   ({column_pins[3].slot_shift, column_pins[2].slot_shift,
                   column_pins[1].slot_shift, column_pins[0].slot_shift}),
    .sig_sdo     (slot_sdo),
    .bist_done   (slot_bist_done),
    .bist_fail   (slot_bist_fail)
  );

  // partitions, west to east
  logic [3:0]       chain_valid;
  logic [3:0]       chain_ready;
  logic [3:0][31:0] chain_data;

  // no register shows the generation count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][2:0]  stat_generations;
  /* verilator lint_on UNUSEDSIGNAL */

  rrf_partition u_part0 (
    .clk                  (clk),
    .rst_n                (part_rst_q[0]),
    .disp_valid           (disp_valid[0]),
    .disp_data            (disp_data[0]),
    .disp_last            (disp_last[0]),
    .disp_done            (disp_done[0]),
    .chain_valid          (chain_valid[0]),
    .chain_ready          (chain_ready[0]),
    .chain_data           (chain_data[0]),
    .cfg_sep_min          (config_part[0].sep_min),
    .cfg_sep_max          (config_part[0].sep_max),
    .cfg_time_win         (config_part[0].time_win),
    .cfg_curv_min         (config_part[0].curv_min),
    .cfg_curv_max         (config_part[0].curv_max),
    .cfg_gen_limit        (config_part[0].gen_limit),
    .stat_event           (stats_part[0].event_done),
    .stat_cycles          (stats_part[0].cycles),
    .stat_anchors_dropped (stats_part[0].anchors_dropped),
    .stat_pairs_dropped   (stats_part[0].pairs_dropped),
    .stat_generations     (stat_generations[0]),
    .bist_run             (column_pins[0].run),
    .bist_done            (part_bist_done[0]),
    .bist_fail            (part_bist_fail[0]),
    .bist_sel             (column_pins[0].sel),
    .bist_load            (column_pins[0].part_load),
    .bist_shift           (column_pins[0].part_shift),
    .bist_sdo             (part_bist_sdo[0]),
    .scan_en              (scan_en_int),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  rrf_partition u_part1 (
    .clk                  (clk),
    .rst_n                (part_rst_q[1]),
    .disp_valid           (disp_valid[1]),
    .disp_data            (disp_data[1]),
    .disp_last            (disp_last[1]),
    .disp_done            (disp_done[1]),
    .chain_valid          (chain_valid[1]),
    .chain_ready          (chain_ready[1]),
    .chain_data           (chain_data[1]),
    .cfg_sep_min          (config_part[1].sep_min),
    .cfg_sep_max          (config_part[1].sep_max),
    .cfg_time_win         (config_part[1].time_win),
    .cfg_curv_min         (config_part[1].curv_min),
    .cfg_curv_max         (config_part[1].curv_max),
    .cfg_gen_limit        (config_part[1].gen_limit),
    .stat_event           (stats_part[1].event_done),
    .stat_cycles          (stats_part[1].cycles),
    .stat_anchors_dropped (stats_part[1].anchors_dropped),
    .stat_pairs_dropped   (stats_part[1].pairs_dropped),
    .stat_generations     (stat_generations[1]),
    .bist_run             (column_pins[1].run),
    .bist_done            (part_bist_done[1]),
    .bist_fail            (part_bist_fail[1]),
    .bist_sel             (column_pins[1].sel),
    .bist_load            (column_pins[1].part_load),
    .bist_shift           (column_pins[1].part_shift),
    .bist_sdo             (part_bist_sdo[1]),
    .scan_en              (scan_en_int),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  rrf_partition u_part2 (
    .clk                  (clk),
    .rst_n                (part_rst_q[2]),
    .disp_valid           (disp_valid[2]),
    .disp_data            (disp_data[2]),
    .disp_last            (disp_last[2]),
    .disp_done            (disp_done[2]),
    .chain_valid          (chain_valid[2]),
    .chain_ready          (chain_ready[2]),
    .chain_data           (chain_data[2]),
    .cfg_sep_min          (config_part[2].sep_min),
    .cfg_sep_max          (config_part[2].sep_max),
    .cfg_time_win         (config_part[2].time_win),
    .cfg_curv_min         (config_part[2].curv_min),
    .cfg_curv_max         (config_part[2].curv_max),
    .cfg_gen_limit        (config_part[2].gen_limit),
    .stat_event           (stats_part[2].event_done),
    .stat_cycles          (stats_part[2].cycles),
    .stat_anchors_dropped (stats_part[2].anchors_dropped),
    .stat_pairs_dropped   (stats_part[2].pairs_dropped),
    .stat_generations     (stat_generations[2]),
    .bist_run             (column_pins[2].run),
    .bist_done            (part_bist_done[2]),
    .bist_fail            (part_bist_fail[2]),
    .bist_sel             (column_pins[2].sel),
    .bist_load            (column_pins[2].part_load),
    .bist_shift           (column_pins[2].part_shift),
    .bist_sdo             (part_bist_sdo[2]),
    .scan_en              (scan_en_int),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  rrf_partition u_part3 (
    .clk                  (clk),
    .rst_n                (part_rst_q[3]),
    .disp_valid           (disp_valid[3]),
    .disp_data            (disp_data[3]),
    .disp_last            (disp_last[3]),
    .disp_done            (disp_done[3]),
    .chain_valid          (chain_valid[3]),
    .chain_ready          (chain_ready[3]),
    .chain_data           (chain_data[3]),
    .cfg_sep_min          (config_part[3].sep_min),
    .cfg_sep_max          (config_part[3].sep_max),
    .cfg_time_win         (config_part[3].time_win),
    .cfg_curv_min         (config_part[3].curv_min),
    .cfg_curv_max         (config_part[3].curv_max),
    .cfg_gen_limit        (config_part[3].gen_limit),
    .stat_event           (stats_part[3].event_done),
    .stat_cycles          (stats_part[3].cycles),
    .stat_anchors_dropped (stats_part[3].anchors_dropped),
    .stat_pairs_dropped   (stats_part[3].pairs_dropped),
    .stat_generations     (stat_generations[3]),
    .bist_run             (column_pins[3].run),
    .bist_done            (part_bist_done[3]),
    .bist_fail            (part_bist_fail[3]),
    .bist_sel             (column_pins[3].sel),
    .bist_load            (column_pins[3].part_load),
    .bist_shift           (column_pins[3].part_shift),
    .bist_sdo             (part_bist_sdo[3]),
    .scan_en              (scan_en_int),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16])
  );

  assign scan_out[3:0] = 4'b0;

  // chain returns to the fitter, partitions 0 and 3 two pitches away
  logic [3:0]       fit_valid;
  logic [3:0]       fit_ready;
  logic [3:0][31:0] fit_data;

  rrf_chain_channel #(
    .WIDTH  (32),
    .STAGES (2)
  ) u_chan0 (
    .clk       (clk),
    .rst_n     (func_rst_q),
    .in_valid  (chain_valid[0]),
    .in_ready  (chain_ready[0]),
    .in_data   (chain_data[0]),
    .out_valid (fit_valid[0]),
    .out_ready (fit_ready[0]),
    .out_data  (fit_data[0])
  );

  rrf_chain_channel #(
    .WIDTH  (32),
    .STAGES (1)
  ) u_chan1 (
    .clk       (clk),
    .rst_n     (func_rst_q),
    .in_valid  (chain_valid[1]),
    .in_ready  (chain_ready[1]),
    .in_data   (chain_data[1]),
    .out_valid (fit_valid[1]),
    .out_ready (fit_ready[1]),
    .out_data  (fit_data[1])
  );

  rrf_chain_channel #(
    .WIDTH  (32),
    .STAGES (1)
  ) u_chan2 (
    .clk       (clk),
    .rst_n     (func_rst_q),
    .in_valid  (chain_valid[2]),
    .in_ready  (chain_ready[2]),
    .in_data   (chain_data[2]),
    .out_valid (fit_valid[2]),
    .out_ready (fit_ready[2]),
    .out_data  (fit_data[2])
  );

  rrf_chain_channel #(
    .WIDTH  (32),
    .STAGES (2)
  ) u_chan3 (
    .clk       (clk),
    .rst_n     (func_rst_q),
    .in_valid  (chain_valid[3]),
    .in_ready  (chain_ready[3]),
    .in_data   (chain_data[3]),
    .out_valid (fit_valid[3]),
    .out_ready (fit_ready[3]),
    .out_data  (fit_data[3])
  );

  // fitter and ring output
  rrf_fitter u_fitter (
    .clk                (clk),
    .rst_n              (func_rst_q),
    .scan_en            (scan_en_int),
    .chain_valid        (fit_valid),
    .chain_ready        (fit_ready),
    .chain_data         (fit_data),
    .min_hits           (min_hits),
    .ring_valid         (ring_valid),
    .ring_ready         (ring_ready),
    .ring_data          (ring_data),
    .stat_ring          (stat_ring),
    .stat_event_out     (stat_event_out),
    .stat_chain_dropped (stat_chain_dropped),
    .stat_capped        (stat_capped)
  );

endmodule
