// Ring-finder partition

module rrf_partition
  import rrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        disp_valid,
  input  logic [31:0] disp_data,
  input  logic        disp_last,
  output logic        disp_done,

  output logic        chain_valid,
  input  logic        chain_ready,
  output logic [31:0] chain_data,

  input  logic [7:0]  cfg_sep_min,
  input  logic [7:0]  cfg_sep_max,
  input  logic [7:0]  cfg_time_win,
  input  logic [4:0]  cfg_curv_min,
  input  logic [4:0]  cfg_curv_max,
  input  logic [2:0]  cfg_gen_limit,

  output logic        stat_event,
  output logic [11:0] stat_cycles,
  output logic [8:0]  stat_anchors_dropped,
  output logic [11:0] stat_pairs_dropped,
  output logic [2:0]  stat_generations,

  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic [2:0]  bist_sel,
  input  logic        bist_load,
  input  logic        bist_shift,
  output logic        bist_sdo,

  input  logic        scan_en,
  // scan data is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    BUILD,
    GENERATE,
    EXTRACT
  } phase_t;

  // boundary registers
  logic        rst_q;
  logic        bist_run_q;
  logic        disp_valid_q;
  logic [31:0] disp_data_q;
  logic        disp_last_q;
  logic [2:0]  bist_sel_q;
  logic        bist_load_q;
  logic        bist_shift_q;
  logic        event_done_q;
  logic [11:0] stat_cycles_q;
  logic [8:0]  stat_anchors_q;
  logic [11:0] stat_pairs_q;
  logic [2:0]  stat_generations_q;
  logic        bist_done_q;
  logic        bist_fail_q;
  logic        bist_sdo_q;

  // configuration of the event
  logic [7:0]  sep_min_q;
  logic [7:0]  sep_max_q;
  logic [7:0]  time_win_q;
  logic [4:0]  curv_min_q;
  logic [4:0]  curv_max_q;
  logic [2:0]  gen_limit_q;
  logic [2:0]  gen_count;
  logic        gen_clamped;

  // sequence
  phase_t      phase_q;
  logic        build_start_q;
  logic        ca_start_q;
  logic        extract_start_q;
  logic        active_q;
  logic [11:0] cycles_q;
  logic [11:0] cycles_now;

  logic        start_event;
  logic        build_start;
  logic        ca_start;
  logic        loader_done;
  logic        builder_done;
  logic        ca_done;
  logic        extract_done;
  logic        extract_stalled;

  // hit loader
  logic                    ld_bank0_men;
  logic                    ld_bank0_wen;
  logic [7:0]              ld_bank0_addr;
  logic [31:0]             ld_bank0_din;
  logic                    ld_coord_men;
  logic                    ld_coord_wen;
  logic [7:0]              ld_coord_addr;
  logic [31:0]             ld_coord_din;
  logic                    ld_copy_men;
  logic [7:0]              ld_copy_addr;
  logic                    owner_clear_valid;
  logic [7:0]              owner_clear_addr;
  logic [8:0]              n_hits;
  logic                    in_overflow;

  // the builder and the CA take an empty event through n_hits
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    empty_event;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SECTORS-1:0][8:0] sector_end;

  // neighbor builder
  logic                     nb_coord_men;
  logic [7:0]               nb_coord_addr;
  logic [3:0]               nb_bank_men;
  logic [3:0]               nb_bank_wen;
  logic [3:0][7:0]          nb_bank_addr;
  logic [3:0][31:0]         nb_bank_din;
  logic [3:0][31:0]         nb_bank_bm;
  logic [MAX_HITS-1:0][2:0] deg;
  logic [8:0]               anchors_dropped;
  logic [11:0]              pairs_dropped;
  logic                     pair_capped;
  logic                     seg_capped;

  // cellular automaton
  logic [3:0]          ca_bank_men;
  logic [3:0]          ca_bank_wen;
  logic [3:0][7:0]     ca_bank_addr;
  logic [3:0][31:0]    ca_bank_din;
  logic                claim_valid;
  logic [7:0]          claim_target;
  logic [2:0]          claim_length;
  logic [7:0]          claim_claimer;
  logic [MAX_HITS-1:0] ok_final;

  // owner table and extractor
  logic                owner_read_valid;
  logic [7:0]          owner_read_addr;
  logic [15:0]         owner_read_data;
  logic                owner_idle;
  logic                ex_coord_men;
  logic [7:0]          ex_coord_addr;
  logic                ex_valid;
  logic [31:0]         ex_data;
  logic                ex_ready;

  // memories
  logic                coord_men;
  logic                coord_wen;
  logic [7:0]          coord_addr;
  logic [31:0]         coord_dout;
  logic [3:0]          bank_men;
  logic [3:0]          bank_wen;
  logic [3:0][7:0]     bank_addr;
  logic [3:0][31:0]    bank_din;
  logic [3:0][31:0]    bank_bm;
  logic [3:0][31:0]    bank_dout;

  // BIST results, coordinate macro, owner macro, banks 0 to 3
  logic [5:0]          engine_done;
  logic [5:0]          engine_fail;
  logic [5:0][31:0]    engine_misr;
  logic [31:0]         signature_q;

  // chain-return skid buffer
  logic                main_valid_q;
  logic [31:0]         main_data_q;
  logic                skid_valid_q;
  logic [31:0]         skid_data_q;
  logic                drain;

  // Reset stage of the tree. The macro wrappers take this reset as well,
  // because their BIST engines clear from bist_run alone.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The top holds rst_n low while BIST runs, so the BIST run input and the
  // done and fail outputs must not clear on it. They clear with bist_run.
  always_ff @(posedge clk) begin
    bist_run_q  <= bist_run;
    bist_done_q <= bist_run_q & (&engine_done);
    bist_fail_q <= bist_run_q & (|engine_fail);
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      disp_valid_q <= 1'b0;
      disp_data_q  <= '0;
      disp_last_q  <= 1'b0;
      bist_sel_q   <= '0;
      bist_load_q  <= 1'b0;
      bist_shift_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      disp_data_q  <= disp_data;
      disp_last_q  <= disp_last;
      bist_sel_q   <= bist_sel;
      bist_load_q  <= bist_load;
      bist_shift_q <= bist_shift;
    end
  end

  // Configuration is taken at the pins when the first word of an event
  // reaches the loader, and holds for the whole event.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sep_min_q   <= '0;
      sep_max_q   <= '0;
      time_win_q  <= '0;
      curv_min_q  <= '0;
      curv_max_q  <= '0;
      gen_limit_q <= '0;
    end else if (start_event) begin
      sep_min_q   <= cfg_sep_min;
      sep_max_q   <= cfg_sep_max;
      time_win_q  <= cfg_time_win;
      curv_min_q  <= cfg_curv_min;
      curv_max_q  <= cfg_curv_max;
      gen_limit_q <= cfg_gen_limit;
    end
  end

  assign gen_clamped = gen_limit_q > 3'(GEN_MAX);
  assign gen_count   = gen_clamped ? 3'(GEN_MAX) : gen_limit_q;

  // Phases follow each other one cycle after the done of the one before.
  // The CA at G = 0 has nothing to do, so it is started in the builder's
  // done cycle and answers done in it, which costs no cycle.
  assign start_event = phase_q == IDLE && disp_valid_q;
  assign build_start = build_start_q;
  assign ca_start    = ca_start_q | (builder_done & gen_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase_q         <= IDLE;
      build_start_q   <= 1'b0;
      ca_start_q      <= 1'b0;
      extract_start_q <= 1'b0;
    end else begin
      build_start_q   <= loader_done;
      ca_start_q      <= builder_done & gen_count != 3'd0;
      extract_start_q <= ca_done;
      if (extract_done) begin
        phase_q <= IDLE;
      end else if (ca_done) begin
        phase_q <= EXTRACT;
      end else if (builder_done) begin
        phase_q <= GENERATE;
      end else if (loader_done) begin
        phase_q <= BUILD;
      end else if (start_event) begin
        phase_q <= LOAD;
      end
    end
  end

  // Count the event's cycles from its first word to disp_done, leaving out
  // cycles lost to a full return channel.
  assign cycles_now = (cycles_q == 12'hFFF || extract_stalled) ? cycles_q : cycles_q + 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      active_q <= 1'b0;
      cycles_q <= '0;
    end else if (start_event) begin
      active_q <= 1'b1;
      cycles_q <= 12'd1;
    end else if (active_q) begin
      active_q <= !extract_done;
      cycles_q <= cycles_now;
    end
  end

  // event results at the pins
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      event_done_q       <= 1'b0;
      stat_cycles_q      <= '0;
      stat_anchors_q     <= '0;
      stat_pairs_q       <= '0;
      stat_generations_q <= '0;
    end else begin
      event_done_q <= extract_done;
      if (extract_done) begin
        stat_cycles_q      <= cycles_now;
        stat_anchors_q     <= anchors_dropped;
        stat_pairs_q       <= pairs_dropped;
        stat_generations_q <= gen_count;
      end
    end
  end

  assign disp_done            = event_done_q;
  assign stat_event           = event_done_q;
  assign stat_cycles          = stat_cycles_q;
  assign stat_anchors_dropped = stat_anchors_q;
  assign stat_pairs_dropped   = stat_pairs_q;
  assign stat_generations     = stat_generations_q;

  // units
  rrf_hit_loader u_loader (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .start_event       (start_event),
    .disp_valid        (disp_valid_q),
    .disp_data         (disp_data_q),
    .disp_last         (disp_last_q),
    .bank0_men         (ld_bank0_men),
    .bank0_wen         (ld_bank0_wen),
    .bank0_addr        (ld_bank0_addr),
    .bank0_din         (ld_bank0_din),
    .bank0_dout        (bank_dout[0]),
    .coord_men         (ld_coord_men),
    .coord_wen         (ld_coord_wen),
    .coord_addr        (ld_coord_addr),
    .coord_din         (ld_coord_din),
    .copy_men          (ld_copy_men),
    .copy_addr         (ld_copy_addr),
    .owner_clear_valid (owner_clear_valid),
    .owner_clear_addr  (owner_clear_addr),
    .done              (loader_done),
    .n_hits            (n_hits),
    .in_overflow       (in_overflow),
    .empty_event       (empty_event),
    .sector_end        (sector_end)
  );

  rrf_neighbor_builder u_builder (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .start           (build_start),
    .n_hits          (n_hits),
    .sector_end      (sector_end),
    .sep_min         (sep_min_q),
    .sep_max         (sep_max_q),
    .time_win        (time_win_q),
    .coord_men       (nb_coord_men),
    .coord_addr      (nb_coord_addr),
    .coord_dout      (coord_dout),
    .bank_men        (nb_bank_men),
    .bank_wen        (nb_bank_wen),
    .bank_addr       (nb_bank_addr),
    .bank_din        (nb_bank_din),
    .bank_bm         (nb_bank_bm),
    .bank_dout       (bank_dout),
    .deg             (deg),
    .done            (builder_done),
    .anchors_dropped (anchors_dropped),
    .pairs_dropped   (pairs_dropped),
    .pair_capped     (pair_capped),
    .seg_capped      (seg_capped)
  );

  rrf_ca_control u_ca (
    .clk           (clk),
    .rst_n         (rst_q),
    .start         (ca_start),
    .n_hits        (n_hits),
    .gen_count     (gen_count),
    .curv_min      (curv_min_q),
    .curv_max      (curv_max_q),
    .deg           (deg),
    .bank_men      (ca_bank_men),
    .bank_wen      (ca_bank_wen),
    .bank_addr     (ca_bank_addr),
    .bank_din      (ca_bank_din),
    .bank_dout     (bank_dout),
    .claim_valid   (claim_valid),
    .claim_target  (claim_target),
    .claim_length  (claim_length),
    .claim_claimer (claim_claimer),
    .ok_final      (ok_final),
    .done          (ca_done)
  );

  rrf_owner_table u_owner_table (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .bist_run      (bist_run_q),
    .claim_valid   (claim_valid),
    .claim_target  (claim_target),
    .claim_length  (claim_length),
    .claim_claimer (claim_claimer),
    .clear_valid   (owner_clear_valid),
    .clear_addr    (owner_clear_addr),
    .read_valid    (owner_read_valid),
    .read_addr     (owner_read_addr),
    .read_data     (owner_read_data),
    .idle          (owner_idle),
    .bist_done     (engine_done[1]),
    .bist_fail     (engine_fail[1]),
    .bist_misr     (engine_misr[1])
  );

  rrf_chain_extractor u_extractor (
    .clk              (clk),
    .rst_n            (rst_q),
    .start            (extract_start_q),
    .n_hits           (n_hits),
    .gen_count        (gen_count),
    .ok_final         (ok_final),
    .event_flags      ({gen_clamped, seg_capped, pair_capped, in_overflow}),
    .owner_read_valid (owner_read_valid),
    .owner_read_addr  (owner_read_addr),
    .owner_read_data  (owner_read_data),
    .coord_men        (ex_coord_men),
    .coord_addr       (ex_coord_addr),
    .coord_dout       (coord_dout),
    .out_valid        (ex_valid),
    .out_data         (ex_data),
    .out_ready        (ex_ready),
    .stalled          (extract_stalled),
    .done             (extract_done)
  );

  // Memory requests by phase. The loader owns its memories outside the
  // other phases, so the first word of an event is written at once.
  always_comb begin
    case (phase_q)
      BUILD: begin
        coord_men  = nb_coord_men;
        coord_wen  = 1'b0;
        coord_addr = nb_coord_addr;
      end
      EXTRACT: begin
        coord_men  = ex_coord_men;
        coord_wen  = 1'b0;
        coord_addr = ex_coord_addr;
      end
      default: begin
        coord_men  = ld_coord_men;
        coord_wen  = ld_coord_wen;
        coord_addr = ld_coord_addr;
      end
    endcase
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (phase_q)
        BUILD: begin
          bank_men[k]  = nb_bank_men[k];
          bank_wen[k]  = nb_bank_wen[k];
          bank_addr[k] = nb_bank_addr[k];
          bank_din[k]  = nb_bank_din[k];
          bank_bm[k]   = nb_bank_bm[k];
        end
        GENERATE: begin
          bank_men[k]  = ca_bank_men[k];
          bank_wen[k]  = ca_bank_wen[k];
          bank_addr[k] = ca_bank_addr[k];
          bank_din[k]  = ca_bank_din[k];
          bank_bm[k]   = '1;
        end
        default: begin
          bank_men[k]  = ld_copy_men;
          bank_wen[k]  = ld_copy_men;
          bank_addr[k] = ld_copy_addr;
          bank_din[k]  = ld_coord_din;
          bank_bm[k]   = '1;
        end
      endcase
    end
    if (phase_q != BUILD && phase_q != GENERATE) begin
      bank_men[0]  = ld_bank0_men;
      bank_wen[0]  = ld_bank0_wen;
      bank_addr[0] = ld_bank0_addr;
      bank_din[0]  = ld_bank0_din;
    end
  end

  // memories
  rrf_sram_1p_256x32 u_coord (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .bist_run  (bist_run_q),
    .men       (coord_men),
    .wen       (coord_wen),
    .addr      (coord_addr),
    .din       (ld_coord_din),
    .bm        ('1),
    .dout      (coord_dout),
    .bist_done (engine_done[0]),
    .bist_fail (engine_fail[0]),
    .bist_misr (engine_misr[0])
  );

  rrf_sram_1p_256x32 u_bank0 (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .bist_run  (bist_run_q),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din[0]),
    .bm        (bank_bm[0]),
    .dout      (bank_dout[0]),
    .bist_done (engine_done[2]),
    .bist_fail (engine_fail[2]),
    .bist_misr (engine_misr[2])
  );

  rrf_sram_1p_256x32 u_bank1 (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .bist_run  (bist_run_q),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din[1]),
    .bm        (bank_bm[1]),
    .dout      (bank_dout[1]),
    .bist_done (engine_done[3]),
    .bist_fail (engine_fail[3]),
    .bist_misr (engine_misr[3])
  );

  rrf_sram_1p_256x32 u_bank2 (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .bist_run  (bist_run_q),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .addr      (bank_addr[2]),
    .din       (bank_din[2]),
    .bm        (bank_bm[2]),
    .dout      (bank_dout[2]),
    .bist_done (engine_done[4]),
    .bist_fail (engine_fail[4]),
    .bist_misr (engine_misr[4])
  );

  rrf_sram_1p_256x32 u_bank3 (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .bist_run  (bist_run_q),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .addr      (bank_addr[3]),
    .din       (bank_din[3]),
    .bm        (bank_bm[3]),
    .dout      (bank_dout[3]),
    .bist_done (engine_done[5]),
    .bist_fail (engine_fail[5]),
    .bist_misr (engine_misr[5])
  );

  // Chain words leave through a two-entry skid buffer, so the extractor
  // sees a registered ready and the pins a registered valid and data.
  assign ex_ready = ~skid_valid_q;
  assign drain    = ~main_valid_q | chain_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      main_valid_q <= 1'b0;
      main_data_q  <= '0;
      skid_valid_q <= 1'b0;
      skid_data_q  <= '0;
    end else if (drain) begin
      if (skid_valid_q) begin
        main_valid_q <= 1'b1;
        main_data_q  <= skid_data_q;
        skid_valid_q <= 1'b0;
      end else begin
        main_valid_q <= ex_valid;
        main_data_q  <= ex_data;
      end
    end else if (ex_valid && ex_ready) begin
      skid_valid_q <= 1'b1;
      skid_data_q  <= ex_data;
    end
  end

  assign chain_valid = main_valid_q;
  assign chain_data  = main_data_q;

  // Selected signature, copied on bist_load and shifted out bit 0 first.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      signature_q <= '0;
      bist_sdo_q  <= 1'b0;
    end else begin
      if (bist_load_q) begin
        signature_q <= (bist_sel_q < 3'd6) ? engine_misr[bist_sel_q] : 32'd0;
      end else if (bist_shift_q) begin
        signature_q <= {1'b0, signature_q[31:1]};
      end
      bist_sdo_q <= signature_q[0];
    end
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;
  assign bist_sdo  = bist_sdo_q;
  assign scan_out  = '0;

  // check that the extractor reads owners only after the last claim has landed
  assert property (@(posedge clk) disable iff (!rst_q)
    owner_read_valid |-> owner_idle && !claim_valid);

  // check that a new event arrives only while the partition is idle
  assert property (@(posedge clk) disable iff (!rst_q)
    disp_valid_q |-> phase_q == IDLE || phase_q == LOAD);

endmodule
