// Neighbor builder

module rrf_neighbor_builder
  import rrf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     start,
  input  logic [8:0]               n_hits,
  input  logic [SECTORS-1:0][8:0]  sector_end,
  input  logic [7:0]               sep_min,
  input  logic [7:0]               sep_max,
  input  logic [7:0]               time_win,

  output logic                     coord_men,
  output logic [7:0]               coord_addr,
  // the spare bits of a coordinate word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              coord_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]               bank_men,
  output logic [3:0]               bank_wen,
  output logic [3:0][7:0]          bank_addr,
  output logic [3:0][31:0]         bank_din,
  output logic [3:0][31:0]         bank_bm,
  // only banks 1 to 3 hold the copy, and its spare bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][31:0]         bank_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [MAX_HITS-1:0][2:0] deg,

  output logic                     done,
  output logic [8:0]               anchors_dropped,
  output logic [11:0]              pairs_dropped,
  output logic                     pair_capped,
  output logic                     seg_capped
);

  // Cycles from the last candidate read to its last entry write: macro 2,
  // columns 3, acceptance 1, direction 2.
  localparam int DRAIN = 8;

  // The next group's first anchor is read this many cycles after the last
  // candidate read. Its coordinates then load after the writer has taken the
  // old anchors for the last candidate, and its degree after that
  // candidate's degree has been written. The rest of the drain, DRAIN -
  // GROUP_GAP, comes once at the end of the build, also for N = 0. The
  // tail's second cycle reads the next group's last anchor, which must land
  // before the tail ends, so GROUP_GAP is at least 3.
  localparam int GROUP_GAP = 4;

  // The start of range B is looked up a cycle after the first anchor
  // arrives. With fewer than four anchors that is after the first candidate
  // read, so such groups wait.
  localparam int WAIT_CYCLES = (COLUMNS < 4) ? 4 - COLUMNS : 0;

  localparam int GROUP_BITS = (GROUPS_MAX > 1) ? $clog2(GROUPS_MAX) : 1;
  localparam int PREFIX_LEVELS = $clog2(COLUMNS);

  typedef enum logic [2:0] {
    IDLE,
    ANCHOR,
    WAIT,
    CAND,
    TAIL
  } state_t;

  // Item on its way from the memories to the columns. A range item shows
  // hit index in lane 0 and, with pair, hit index + 1 in lane 1; its even
  // hit comes from the coordinate macro and its odd one from the copy in
  // copy_bank.
  typedef struct packed {
    logic       valid;
    logic       anchor;
    logic       probe;
    logic       pair;
    logic [1:0] copy_bank;
    logic [7:0] index;
    logic [8:0] rel;
  } item_t;

  // candidate behind the columns
  typedef struct packed {
    logic        valid;
    logic [7:0]  index;
    logic [8:0]  rel;
    logic [2:0]  degree;
    logic [19:0] xy;
  } stream_t;

  // entry writes of one pass
  typedef struct packed {
    logic        write_a;
    logic        write_b;
    logic [7:0]  hit_a;
    logic [7:0]  hit_b;
    logic [1:0]  slot_a;
    logic [1:0]  slot_b;
    logic [19:0] xy_a;
    logic [19:0] xy_b;
  } select_t;

  typedef struct packed {
    logic       write_a;
    logic       write_b;
    logic [7:0] hit_a;
    logic [7:0] hit_b;
    logic [1:0] slot_a;
    logic [1:0] slot_b;
    logic [7:0] p;
    logic [7:0] q;
    logic       neg_x;
    logic       neg_y;
    logic       swap;
  } angle_t;

  // sequence
  state_t                 state_q;
  logic [8:0]             base_q;
  logic [4:0]             count_q;
  logic                   last_q;
  logic                   next_ranged_q;
  logic                   stop_q;
  logic [8:0]             cand_q;
  logic                   in_b_q;
  logic [8:0]             a_end_q;
  logic [8:0]             lo_end_q;
  logic [8:0]             b_end_q;
  logic                   b_none_q;
  logic [5:0]             s_hi_q;
  logic [5:0]             s_lo_q;
  logic                   a_step_q;
  logic                   b_step_q;
  logic                   lo_step_q;
  logic [11:0]            issued_q;
  logic [15:0]            sep_min_sq_q;
  logic [15:0]            sep_max_sq_q;

  // results
  logic [8:0]             anchors_dropped_q;
  logic [11:0]            pairs_dropped_q;
  logic                   pair_capped_q;
  logic                   seg_capped_q;
  logic [8:0]             seg_left_q;
  logic [4:0]             rejected_q;

  // stream
  item_t                  read_q;
  item_t                  out_q;
  item_t                  skid_q;
  logic [1:0][27:0]       skid_hit_q;
  stream_t [1:0]          stage1_q;
  stream_t [1:0]          stage2_q;
  stream_t [1:0]          stage3_q;
  logic                   freeze_q;
  logic                   stream_clk;

  // writer
  logic [2*COLUMNS-1:0]      pend_mask_q;
  logic [2*COLUMNS-1:0]      pend_same_q;
  logic [2*COLUMNS-1:0][1:0] pend_slot_q;
  logic [2*COLUMNS-1:0][1:0] pend_slot_b_q;
  logic [7:0]                pend_base_q;
  logic                      pend_half_q;
  logic [1:0][7:0]           pend_hit_q;
  logic [1:0][19:0]          pend_xy_q;
  select_t                 select_q;
  angle_t                  angle_q;

  // degrees
  logic [MAX_HITS-1:0][2:0] deg_q;
  logic [COLUMNS-1:0][2:0]  anchor_deg_q;
  logic [1:0]               deg_write_q;
  logic [GROUP_BITS-1:0]    col_group_q;
  logic [4:0]               col_anchors_q;
  logic                     col_valid_q;
  logic [1:0][6:0]          deg_index_q;
  logic [1:0][2:0]          deg_value_q;

  logic                    running;
  logic                    advance;
  logic [8:0]              remain;
  logic [4:0]              anchors;
  logic                    last_group;
  logic                    first_anchor;
  logic                    group_next;
  logic                    build_end;
  logic                    cap_group;

  logic                    anchor_read;
  logic                    probe_read;
  logic [5:0]              first_sector;
  logic                    a_more;
  logic [8:0]              b_start;
  logic                    b_first;
  logic                    b_more;
  logic                    have;
  logic [8:0]              cand_addr;
  logic [8:0]              cand_end;
  logic                    cand_pair;
  logic [8:0]              cand_odd;
  logic                    cap_now;
  logic                    cand_read;
  logic                    coord_read;
  logic                    copy_read;
  logic [3:0]              bank_write;
  logic [1:0]              copy_bank;
  item_t                   issue;

  item_t                   head;
  logic                    head_odd_first;
  logic [31:0]             copy_dout;
  logic [1:0][27:0]        out_hit;
  logic [1:0][27:0]        head_hit;
  logic                    take;
  logic                    take_skid;
  logic                    take_out;
  logic [5:0]              head_sector;
  logic                    first_head;
  logic                    probe_head;
  logic                    hi_load;
  logic                    group_head;
  logic [8:0]              head_remain;
  logic [5:0]              lookup_sector;
  logic [8:0]              lookup;
  logic [7:0]              head_even;
  logic [7:0]              head_odd;
  logic [2:0]              deg_even;
  logic [2:0]              deg_odd;
  logic [1:0][2:0]         head_deg;

  logic [COLUMNS-1:0]      anchor_load;
  logic [COLUMNS-1:0]      anchor_valid;
  logic [COLUMNS-1:0][1:0] col_pass;
  logic [COLUMNS-1:0][9:0] anchor_x;
  logic [COLUMNS-1:0][9:0] anchor_y;

  logic [1:0][COLUMNS-1:0]      passing;
  logic [1:0][COLUMNS-1:0][2:0] anchor_deg_in;
  logic [1:0][COLUMNS-1:0]      eligible;
  logic [1:0][COLUMNS-1:0][2:0] earlier;
  logic [1:0][2:0]              eligible_total;
  logic [5:0]                   pass_total;
  logic [1:0][8:0]              seg_room_left;
  logic [1:0][2:0]              room_hit;
  logic [1:0][2:0]              room_seg;
  logic [1:0][2:0]              room;
  logic [1:0][COLUMNS-1:0]      accept;
  logic [1:0][2:0]              accepted;
  logic [3:0]                   accepted_total;
  logic [1:0][COLUMNS-1:0]      same_bank;
  logic [1:0][COLUMNS-1:0][1:0] slot_b;
  logic [5:0]                   new_ops;
  logic [COLUMNS-1:0]           is_cand;

  logic                    op_valid;
  logic [2*COLUMNS-1:0]    op_onehot;
  logic [4:0]              op_column;
  logic                    op_lane;
  logic                    op_same;
  logic [1:0]              op_slot_a;
  logic [1:0]              op_slot_b;
  logic [19:0]             op_xy_a;
  logic                    op_finish;
  logic [5:0]              pend_ops;

  logic [10:0]             dx;
  logic [10:0]             dy;
  logic [7:0]              abs_x;
  logic [7:0]              abs_y;
  logic [15:0]             q_scaled;
  logic [15:0]             p_wide;
  logic [2:0]              fine;
  logic [3:0]              alpha;
  logic [4:0]              code;
  logic [15:0]             entry_a;
  logic [15:0]             entry_b;
  logic [1:0]              bank_a;
  logic [1:0]              bank_b;

  logic                    deg_clear;
  logic                    write_back;
  logic [1:0]              port_lane;

  // saturating count of passes, 0 to 4
  function automatic logic [2:0] add_sat4(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum > 4'd4) ? 3'd4 : sum[2:0];
  endfunction

  function automatic logic [2:0] min3(input logic [2:0] left, input logic [2:0] right);
    return (left < right) ? left : right;
  endfunction

  // group geometry
  assign running    = state_q != IDLE;
  assign advance    = running && !freeze_q;
  assign remain     = n_hits - base_q;
  assign last_group = remain <= 9'(COLUMNS);
  assign anchors    = last_group ? remain[4:0] : 5'(COLUMNS);

  // Issue reads of anchors, then of the candidates in ranges A and B. Each
  // anchor read is also a candidate of the columns loaded before it.
  assign first_anchor = (state_q == IDLE && start && n_hits != 9'd0) || (state_q == ANCHOR && count_q == 5'd0 && !freeze_q);
  assign anchor_read  = (state_q == IDLE && start && n_hits != 9'd0) || (state_q == ANCHOR && !freeze_q);

  assign a_more    = !in_b_q && cand_q < a_end_q;
  assign b_start   = (lo_end_q > a_end_q) ? lo_end_q : a_end_q;
  assign b_first   = !in_b_q && !a_more && !b_none_q && b_start < b_end_q;
  assign b_more    = in_b_q && cand_q < b_end_q;
  assign have      = a_more || b_first || b_more;
  assign cand_addr = b_first ? b_start : cand_q;
  assign cand_end  = (b_first || in_b_q) ? b_end_q : a_end_q;
  assign cap_now   = have && issued_q >= 12'(PAIR_CYCLES);
  assign cand_read = state_q == CAND && !freeze_q && have && !cap_now;

  // A range cycle shows two consecutive hits when both lie in the range,
  // the even one read from the coordinate macro and the odd one from the
  // copy, so a lone candidate reads one of them.
  assign cand_pair  = cand_addr + 9'd1 < cand_end;
  assign cand_odd   = cand_addr[0] ? cand_addr : cand_addr + 9'd1;
  assign coord_read = anchor_read || probe_read || (cand_read && (!cand_addr[0] || cand_pair));
  assign copy_read  = cand_read && (cand_addr[0] || cand_pair);

  // The copy is read from the first of banks 1 to 3 that the writer leaves
  // free; a pass writes at most two banks.
  assign copy_bank = !bank_write[1] ? 2'd1 : (!bank_write[2] ? 2'd2 : 2'd3);

  // Read the next group's last anchor early in the tail, so that its range
  // ends are known before that group's anchors are read. A last group has
  // no ranges and needs no such read.
  assign probe_read = state_q == TAIL && count_q == 5'd1 && !freeze_q && !stop_q && next_ranged_q;

  always_comb begin
    issue.valid     = anchor_read || probe_read || cand_read;
    issue.anchor    = anchor_read;
    issue.probe     = probe_read;
    issue.pair      = cand_read && cand_pair;
    issue.copy_bank = copy_bank;
    if (anchor_read) begin
      issue.index = 8'(base_q + 9'(count_q));
      issue.rel   = 9'(count_q);
    end else if (probe_read) begin
      issue.index = 8'(base_q + 9'(2 * COLUMNS - 1));
      issue.rel   = '0;
    end else begin
      issue.index = cand_addr[7:0];
      issue.rel   = cand_addr - base_q;
    end
  end

  assign coord_men  = coord_read;
  assign coord_addr = (cand_read && cand_addr[0]) ? 8'(cand_addr + 9'd1) : issue.index;

  // The tail counts from the first cycle without a read. The next group
  // starts after GROUP_GAP tail cycles unless the pair cap has been reached;
  // the build ends after DRAIN.
  assign cap_group  = !last_q && !stop_q && issued_q >= 12'(PAIR_CYCLES);
  assign group_next = state_q == TAIL && !freeze_q && count_q == 5'(GROUP_GAP - 1)
                   && !last_q && !stop_q && !cap_group;
  assign build_end  = state_q == TAIL && !freeze_q && count_q == 5'(DRAIN - 1);

  assign done = build_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q           <= IDLE;
      base_q            <= '0;
      count_q           <= '0;
      last_q            <= 1'b0;
      next_ranged_q     <= 1'b0;
      stop_q            <= 1'b0;
      cand_q            <= '0;
      in_b_q            <= 1'b0;
      issued_q          <= '0;
      anchors_dropped_q <= '0;
      pair_capped_q     <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            issued_q          <= '0;
            anchors_dropped_q <= '0;
            pair_capped_q     <= 1'b0;
            stop_q            <= 1'b0;
            if (n_hits == 9'd0) begin
              state_q <= TAIL;
              count_q <= 5'(GROUP_GAP + 1);
              last_q  <= 1'b1;
            end else begin
              if (anchors == 5'd1) begin
                state_q <= (WAIT_CYCLES > 0) ? WAIT : CAND;
                count_q <= '0;
              end else begin
                state_q <= ANCHOR;
                count_q <= 5'd1;
              end
            end
          end
        end
        ANCHOR: begin
          if (!freeze_q) begin
            if (count_q == anchors - 5'd1) begin
              state_q <= (WAIT_CYCLES > 0) ? WAIT : CAND;
              count_q <= '0;
            end else begin
              count_q <= count_q + 5'd1;
            end
          end
        end
        WAIT: begin
          if (!freeze_q) begin
            if (count_q == 5'(WAIT_CYCLES - 1)) begin
              state_q <= CAND;
              count_q <= '0;
            end else begin
              count_q <= count_q + 5'd1;
            end
          end
        end
        CAND: begin
          if (!freeze_q) begin
            if (cand_read) begin
              cand_q   <= cand_addr + (cand_pair ? 9'd2 : 9'd1);
              in_b_q   <= in_b_q | b_first;
              issued_q <= issued_q + 12'd1;
            end else begin
              state_q <= TAIL;
              count_q <= 5'd1;
              if (cap_now) begin
                stop_q            <= 1'b1;
                pair_capped_q     <= 1'b1;
                anchors_dropped_q <= remain;
              end
            end
          end
        end
        TAIL: begin
          if (!freeze_q) begin
            if (group_next) begin
              state_q <= ANCHOR;
              base_q  <= base_q + 9'(COLUMNS);
              count_q <= '0;
            end else if (build_end) begin
              state_q <= IDLE;
              base_q  <= '0;
              count_q <= '0;
            end else begin
              count_q <= count_q + 5'd1;
            end
            if (count_q == 5'(GROUP_GAP - 1) && cap_group) begin
              stop_q            <= 1'b1;
              pair_capped_q     <= 1'b1;
              anchors_dropped_q <= remain - 9'(COLUMNS);
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase

      // Range A opens after the last anchor. A last group starts it at
      // or beyond the last hit, which leaves it empty.
      if (first_anchor) begin
        last_q        <= last_group;
        next_ranged_q <= remain > 9'(2 * COLUMNS);
        cand_q        <= base_q + 9'(COLUMNS);
        in_b_q        <= 1'b0;
      end
    end
  end

  // The sector of group 0's last anchor is the first whose end lies beyond
  // it, found by a binary search over the sector ends.
  always_comb begin
    logic [SECTORS-1:0] beyond;
    for (int s = 0; s < SECTORS; s++) begin
      beyond[s] = sector_end[s] >= 9'(COLUMNS);
    end
    first_sector = '0;
    for (int step = SECTORS / 2; step >= 1; step = step / 2) begin
      if (!beyond[first_sector + 6'(step - 1)]) begin
        first_sector = first_sector + 6'(step);
      end
    end
  end

  // Range ends come from the sector ends, one lookup a cycle: the end of
  // range A and then of range B from the last anchor's sector, and the start
  // of range B a cycle after the first anchor arrives. A last group needs
  // none: range A runs to the last hit and range B is empty.
  assign head_sector = {head_hit[0][19:17], head_hit[0][9:7]};
  assign first_head  = take && head.anchor && head.rel == 9'd0 && !last_q;
  assign probe_head  = take && head.probe;
  assign group_head  = take && head.anchor && head.rel == 9'd0;
  assign head_remain = n_hits - {1'b0, head.index};
  assign hi_load     = probe_head || (state_q == IDLE && start && n_hits > 9'(COLUMNS));

  always_comb begin
    logic [6:0] below;
    below = {1'b0, s_hi_q} + ((s_hi_q[2:0] == 3'd7) ? 7'd8 : 7'd9);
    if (a_step_q) begin
      lookup_sector = (s_hi_q[2:0] == 3'd7) ? s_hi_q : s_hi_q + 6'd1;
    end else if (b_step_q) begin
      lookup_sector = below[6] ? 6'd63 : below[5:0];
    end else begin
      lookup_sector = (s_lo_q[2:0] == 3'd0) ? s_lo_q + 6'd7 : s_lo_q + 6'd6;
    end
  end

  assign lookup = sector_end[lookup_sector];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_end_q   <= '0;
      lo_end_q  <= '0;
      b_end_q   <= '0;
      b_none_q  <= 1'b0;
      s_hi_q    <= '0;
      s_lo_q    <= '0;
      a_step_q  <= 1'b0;
      b_step_q  <= 1'b0;
      lo_step_q <= 1'b0;
    end else begin
      a_step_q  <= hi_load;
      b_step_q  <= a_step_q;
      lo_step_q <= first_head;
      if (probe_head) begin
        s_hi_q <= head_sector;
      end else if (hi_load) begin
        s_hi_q <= first_sector;
      end
      if (first_head) begin
        s_lo_q   <= head_sector;
        b_none_q <= head_sector[5:3] == 3'd7;
      end else if (first_anchor && last_group) begin
        b_none_q <= 1'b1;
      end
      if (a_step_q) begin
        a_end_q <= lookup;
      end else if (first_anchor && last_group) begin
        a_end_q <= n_hits;
      end
      if (b_step_q) begin
        b_end_q <= lookup;
      end
      if (lo_step_q) begin
        lo_end_q <= lookup;
      end
    end
  end

  // separation window squared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sep_min_sq_q <= '0;
      sep_max_sq_q <= '0;
    end else if (state_q == IDLE && start) begin
      sep_min_sq_q <= {8'd0, sep_min} * {8'd0, sep_min};
      sep_max_sq_q <= {8'd0, sep_max} * {8'd0, sep_max};
    end
  end

  // Reads land two cycles after their request. A read that lands while the
  // stream is frozen pushes the waiting item into the skid register.
  assign copy_dout      = bank_dout[out_q.copy_bank];
  assign head_odd_first = !out_q.anchor && !out_q.probe && out_q.index[0];
  assign out_hit[0]     = head_odd_first ? copy_dout[27:0] : coord_dout[27:0];
  assign out_hit[1]     = head_odd_first ? coord_dout[27:0] : copy_dout[27:0];

  assign head      = skid_q.valid ? skid_q : out_q;
  assign head_hit  = skid_q.valid ? skid_hit_q : out_hit;
  assign take      = head.valid && advance;
  assign take_skid = take && skid_q.valid;
  assign take_out  = take && !skid_q.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q     <= '0;
      out_q      <= '0;
      skid_q     <= '0;
      skid_hit_q <= '0;
    end else begin
      read_q <= issue;
      if (read_q.valid) begin
        out_q <= read_q;
      end else if (take_out) begin
        out_q.valid <= 1'b0;
      end
      if (read_q.valid && out_q.valid && !take_out) begin
        skid_q     <= out_q;
        skid_hit_q <= out_hit;
      end else if (take_skid) begin
        skid_q.valid <= 1'b0;
      end
    end
  end

  // Degrees of the items at the head. A pair holds one even and one odd
  // hit, so each parity has one read multiplexer.
  assign head_even = head.index[0] ? head.index + 8'd1 : head.index;
  assign head_odd  = head.index[0] ? head.index : head.index + 8'd1;
  assign deg_even  = deg_q[{head_even[7:1], 1'b0}];
  assign deg_odd   = deg_q[{head_odd[7:1], 1'b1}];
  assign head_deg[0] = head.index[0] ? deg_odd : deg_even;
  assign head_deg[1] = head.index[0] ? deg_even : deg_odd;

  // comparator columns
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign anchor_load[c]  = take && head.anchor && head.rel == 9'(c);
    assign anchor_valid[c] = col_anchors_q > 5'(c);

    rrf_comparator_column #(
      .INDEX (c)
    ) u_column (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .anchor_load  (anchor_load[c]),
      .anchor_valid (anchor_valid[c]),
      .advance      (advance),
      .hit          (head_hit),
      .hit_test     ({head.valid && head.pair, head.valid && !head.probe}),
      .hit_rel      ({head.rel + 9'd1, head.rel}),
      .time_win     (time_win),
      .sep_min_sq   (sep_min_sq_q),
      .sep_max_sq   (sep_max_sq_q),
      .pass         (col_pass[c]),
      .anchor_x     (anchor_x[c]),
      .anchor_y     (anchor_y[c])
    );
  end

  // candidate index, degree and position beside the columns
  rrf_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
      stage3_q <= '0;
    end else begin
      stage1_q[0].valid  <= head.valid && !head.probe;
      stage1_q[0].index  <= head.index;
      stage1_q[0].rel    <= head.rel;
      stage1_q[0].degree <= head_deg[0];
      stage1_q[0].xy     <= head_hit[0][19:0];
      stage1_q[1].valid  <= head.valid && head.pair;
      stage1_q[1].index  <= head.index + 8'd1;
      stage1_q[1].rel    <= head.rel + 9'd1;
      stage1_q[1].degree <= head_deg[1];
      stage1_q[1].xy     <= head_hit[1][19:0];
      stage2_q           <= stage1_q;
      stage3_q           <= stage2_q;
    end
  end

  // Accept the passes of lane 0 in column order, as many as the candidate's
  // degree and the segment count allow, skipping full anchors, then those
  // of lane 1 against the anchor degrees and segment count that lane 0
  // leaves. That is the order of one candidate a cycle.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_full
    assign passing[0][c] = col_pass[c][0] && stage3_q[0].valid;
    assign passing[1][c] = col_pass[c][1] && stage3_q[1].valid;
    assign anchor_deg_in[0][c] = anchor_deg_q[c];
    assign anchor_deg_in[1][c] = anchor_deg_q[c] + 3'(accept[0][c]);
    assign is_cand[c]    = stage3_q[0].valid && stage3_q[0].rel == 9'(c);
  end

  assign seg_room_left[0] = seg_left_q;
  assign seg_room_left[1] = seg_left_q - 9'(accepted[0]);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar c = 0; c < COLUMNS; c++) begin : g_eligible
      assign eligible[lane][c] = passing[lane][c] && !anchor_deg_in[lane][c][2];
    end

    always_comb begin
      logic [COLUMNS-1:0][2:0] level;
      level = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        level[c] = {2'b00, eligible[lane][c]};
      end
      for (int l = 0; l < PREFIX_LEVELS; l++) begin
        for (int c = COLUMNS - 1; c >= 0; c--) begin
          if (c >= (1 << l)) begin
            level[c] = add_sat4(level[c], level[c - (1 << l)]);
          end
        end
      end
      earlier[lane][0] = 3'd0;
      for (int c = 1; c < COLUMNS; c++) begin
        earlier[lane][c] = level[c-1];
      end
      eligible_total[lane] = level[COLUMNS-1];
    end

    assign room_hit[lane] = 3'd4 - stage3_q[lane].degree;
    assign room_seg[lane] = (seg_room_left[lane][8:2] != 7'd0) ? 3'd4 : seg_room_left[lane][2:0];
    assign room[lane]     = min3(room_hit[lane], room_seg[lane]);
    assign accepted[lane] = min3(eligible_total[lane], room[lane]);

    for (genvar c = 0; c < COLUMNS; c++) begin : g_accept
      // the candidate's slot is its degree plus the passes ahead
      assign slot_b[lane][c]    = stage3_q[lane].degree[1:0] + earlier[lane][c][1:0];
      assign accept[lane][c]    = eligible[lane][c] && earlier[lane][c] < room[lane];
      assign same_bank[lane][c] = accept[lane][c] && stage3_q[lane].rel[0] == 1'(c % 2)
                               && anchor_deg_in[lane][c][1] == slot_b[lane][c][1];
    end
  end

  always_comb begin
    pass_total = '0;
    new_ops    = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      pass_total = pass_total + 6'(passing[0][c]) + 6'(passing[1][c]);
      new_ops    = new_ops + 6'(same_bank[0][c]) + 6'(same_bank[1][c]);
    end
    accepted_total = 4'(accepted[0]) + 4'(accepted[1]);
    new_ops        = new_ops + 6'(accepted_total);
  end

  // degrees of the group's anchors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_deg_q <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (anchor_load[c]) begin
          anchor_deg_q[c] <= head_deg[0];
        end else if (advance && (accept[0][c] || accept[1][c])) begin
          anchor_deg_q[c] <= anchor_deg_q[c] + 3'(accept[0][c]) + 3'(accept[1][c]);
        end else if (advance && is_cand[c]) begin
          anchor_deg_q[c] <= anchor_deg_q[c] + accepted[0];
        end
      end
    end
  end

  // segments still free and dropped passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_left_q      <= 9'(MAX_SEGMENTS);
      rejected_q      <= '0;
      pairs_dropped_q <= '0;
      seg_capped_q    <= 1'b0;
    end else if (state_q == IDLE && start) begin
      seg_left_q      <= 9'(MAX_SEGMENTS);
      rejected_q      <= '0;
      pairs_dropped_q <= '0;
      seg_capped_q    <= 1'b0;
    end else begin
      rejected_q <= advance ? 5'(pass_total - 6'(accepted_total)) : 5'd0;
      if (advance) begin
        seg_left_q <= seg_left_q - 9'(accepted_total);
      end
      if (rejected_q != 5'd0) begin
        seg_capped_q    <= 1'b1;
        pairs_dropped_q <= (pairs_dropped_q > 12'd4095 - 12'(rejected_q)) ? 12'd4095
                         : pairs_dropped_q + 12'(rejected_q);
      end
    end
  end

  // The writer takes the passes of both lanes, lane 0 first, one a cycle
  // and two when both entries share a bank, and freezes the stream for the
  // extra cycles.
  assign op_valid  = pend_mask_q != '0;
  assign op_onehot = pend_mask_q & (~pend_mask_q + 1'b1);
  assign op_same   = (op_onehot & pend_same_q) != '0;
  assign op_finish = !op_same || pend_half_q;

  always_comb begin
    op_column = '0;
    op_lane   = 1'b0;
    op_slot_a = '0;
    op_slot_b = '0;
    op_xy_a   = '0;
    for (int k = 0; k < 2 * COLUMNS; k++) begin
      if (op_onehot[k]) begin
        op_column = op_column | 5'(k % COLUMNS);
        op_lane   = op_lane | (k >= COLUMNS);
        op_slot_a = op_slot_a | pend_slot_q[k];
        op_slot_b = op_slot_b | pend_slot_b_q[k];
        op_xy_a   = op_xy_a | {anchor_y[k % COLUMNS], anchor_x[k % COLUMNS]};
      end
    end
  end

  always_comb begin
    pend_ops = '0;
    for (int k = 0; k < 2 * COLUMNS; k++) begin
      pend_ops = pend_ops + 6'(pend_mask_q[k]) + 6'(pend_mask_q[k] & pend_same_q[k]);
    end
    pend_ops = pend_ops - 6'(pend_half_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_q      <= 1'b0;
      pend_mask_q   <= '0;
      pend_same_q   <= '0;
      pend_slot_q   <= '0;
      pend_slot_b_q <= '0;
      pend_base_q   <= '0;
      pend_half_q   <= 1'b0;
      pend_hit_q    <= '0;
      pend_xy_q     <= '0;
    end else if (freeze_q) begin
      freeze_q    <= pend_ops > 6'd2;
      pend_half_q <= op_same && !pend_half_q;
      if (op_finish) begin
        pend_mask_q <= pend_mask_q & ~op_onehot;
      end
    end else begin
      freeze_q      <= advance && new_ops > 6'd1;
      pend_mask_q   <= advance ? {accept[1], accept[0]} : '0;
      pend_same_q   <= {same_bank[1], same_bank[0]};
      pend_half_q   <= 1'b0;
      pend_base_q   <= stage3_q[0].index - stage3_q[0].rel[7:0];
      pend_hit_q    <= {stage3_q[1].index, stage3_q[0].index};
      pend_xy_q     <= {stage3_q[1].xy, stage3_q[0].xy};
      for (int c = 0; c < COLUMNS; c++) begin
        pend_slot_q[c]             <= anchor_deg_in[0][c][1:0];
        pend_slot_q[COLUMNS + c]   <= anchor_deg_in[1][c][1:0];
        pend_slot_b_q[c]           <= slot_b[0][c];
        pend_slot_b_q[COLUMNS + c] <= slot_b[1][c];
      end
    end
  end

  // one pass a cycle towards the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q.write_a <= op_valid && (!op_same || !pend_half_q);
      select_q.write_b <= op_valid && (!op_same || pend_half_q);
      select_q.hit_a   <= pend_base_q + 8'(op_column);
      select_q.hit_b   <= pend_hit_q[op_lane];
      select_q.slot_a  <= op_slot_a;
      select_q.slot_b  <= op_slot_b;
      select_q.xy_a    <= op_xy_a;
      select_q.xy_b    <= pend_xy_q[op_lane];
    end
  end

  // chord from anchor to candidate, folded into the first octant
  assign dx    = {1'b0, select_q.xy_b[9:0]} - {1'b0, select_q.xy_a[9:0]};
  assign dy    = {1'b0, select_q.xy_b[19:10]} - {1'b0, select_q.xy_a[19:10]};
  assign abs_x = dx[10] ? 8'(~dx + 11'd1) : dx[7:0];
  assign abs_y = dy[10] ? 8'(~dy + 11'd1) : dy[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_q <= '0;
    end else begin
      angle_q.write_a <= select_q.write_a;
      angle_q.write_b <= select_q.write_b;
      angle_q.hit_a   <= select_q.hit_a;
      angle_q.hit_b   <= select_q.hit_b;
      angle_q.slot_a  <= select_q.slot_a;
      angle_q.slot_b  <= select_q.slot_b;
      angle_q.neg_x   <= dx[10];
      angle_q.neg_y   <= dy[10];
      angle_q.swap    <= abs_y > abs_x;
      angle_q.p       <= (abs_y > abs_x) ? abs_y : abs_x;
      angle_q.q       <= (abs_y > abs_x) ? abs_x : abs_y;
    end
  end

  // direction code from the fine angle and the quadrant
  assign q_scaled = {angle_q.q, 8'd0};
  assign p_wide   = {8'd0, angle_q.p};
  assign fine     = 3'(q_scaled > p_wide * 16'd25)
                  + 3'(q_scaled > p_wide * 16'd78)
                  + 3'(q_scaled > p_wide * 16'd137)
                  + 3'(q_scaled > p_wide * 16'd210);
  assign alpha    = angle_q.swap ? 4'd8 - {1'b0, fine} : {1'b0, fine};

  always_comb begin
    case ({angle_q.neg_x, angle_q.neg_y})
      2'b00:   code = {1'b0, alpha};
      2'b10:   code = 5'd16 - {1'b0, alpha};
      2'b11:   code = 5'd16 + {1'b0, alpha};
      default: code = 5'd0 - {1'b0, alpha};
    endcase
  end

  assign entry_a = {3'd1, code, angle_q.hit_b};
  assign entry_b = {3'd1, code ^ 5'h10, angle_q.hit_a};
  assign bank_a  = {angle_q.hit_a[0], angle_q.slot_a[1]};
  assign bank_b  = {angle_q.hit_b[0], angle_q.slot_b[1]};

  // Both entries of a pass go out together unless they share a bank. The
  // copy read takes a bank that neither entry writes.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_write[k] = (angle_q.write_a && bank_a == 2'(k)) || (angle_q.write_b && bank_b == 2'(k));
      bank_wen[k]   = bank_write[k];
      if (angle_q.write_a && bank_a == 2'(k)) begin
        bank_men[k]  = 1'b1;
        bank_addr[k] = {1'b0, angle_q.hit_a[7:1]};
        bank_din[k]  = {entry_a, entry_a};
        bank_bm[k]   = angle_q.slot_a[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      end else if (bank_write[k]) begin
        bank_men[k]  = 1'b1;
        bank_addr[k] = {1'b0, angle_q.hit_b[7:1]};
        bank_din[k]  = {entry_b, entry_b};
        bank_bm[k]   = angle_q.slot_b[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      end else begin
        bank_men[k]  = copy_read && copy_bank == 2'(k);
        bank_addr[k] = {1'b1, cand_odd[7:1]};
        bank_din[k]  = {entry_b, entry_b};
        bank_bm[k]   = angle_q.slot_b[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      end
    end
  end

  // Degree counters are cleared at the start and take each candidate's new
  // degree a cycle after its acceptance. The anchor degrees of the group in
  // the columns go back when the next group's first anchor arrives, and at
  // the end of the build.
  assign deg_clear  = state_q == IDLE && start;
  assign write_back = col_valid_q && (group_head || build_end);

  always_ff @(posedge clk) begin
    if (!rst_n || deg_clear) begin
      col_valid_q   <= 1'b0;
      col_group_q   <= '0;
      col_anchors_q <= '0;
    end else if (group_head) begin
      col_valid_q   <= 1'b1;
      col_group_q   <= col_group_q + GROUP_BITS'(col_valid_q);
      col_anchors_q <= (head_remain > 9'(COLUMNS)) ? 5'(COLUMNS) : head_remain[4:0];
    end
  end

  // New degrees go back through one port for even hits and one for odd
  // hits, since the two lanes of a pair differ in parity. An empty lane
  // accepts nothing.
  assign port_lane[0] = stage3_q[0].index[0];
  assign port_lane[1] = !stage3_q[0].index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deg_write_q <= '0;
      deg_index_q <= '0;
      deg_value_q <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        deg_write_q[parity] <= advance && accepted[port_lane[parity]] != 3'd0;
        deg_index_q[parity] <= stage3_q[port_lane[parity]].index[7:1];
        deg_value_q[parity] <= stage3_q[port_lane[parity]].degree + accepted[port_lane[parity]];
      end
    end
  end

  // Each counter has its own clock gate, since it changes a few times an
  // event and a gate is cheaper than a hold multiplexer for three bits.
  for (genvar g = 0; g < GROUPS_MAX; g++) begin : g_deg_group
    localparam int FIRST = g * COLUMNS;
    localparam int SIZE  = (FIRST + COLUMNS > MAX_HITS) ? MAX_HITS - FIRST : COLUMNS;

    logic group_here;

    assign group_here = write_back && col_group_q == GROUP_BITS'(g);

    for (genvar e = 0; e < SIZE; e++) begin : g_hit
      logic       deg_clk;
      logic       back_here;
      logic       hit_here;
      logic [2:0] deg_one_q;

      assign back_here = group_here && col_anchors_q > 5'(e);
      assign hit_here  = deg_write_q[(FIRST + e) % 2] && deg_index_q[(FIRST + e) % 2] == 7'((FIRST + e) / 2);

      rrf_clock_gate u_gate (
        .clk         (clk),
        .enable      (deg_clear | back_here | hit_here | ~rst_n),
        .test_enable (scan_en),
        .gclk        (deg_clk)
      );

      always_ff @(posedge deg_clk) begin
        if (!rst_n || deg_clear) begin
          deg_one_q <= '0;
        end else if (back_here) begin
          deg_one_q <= anchor_deg_q[e];
        end else begin
          deg_one_q <= deg_value_q[(FIRST + e) % 2];
        end
      end

      assign deg_q[FIRST + e] = deg_one_q;
    end
  end

  assign deg             = deg_q;
  assign anchors_dropped = anchors_dropped_q;
  assign pairs_dropped   = pairs_dropped_q;
  assign pair_capped     = pair_capped_q;
  assign seg_capped      = seg_capped_q;

  // check that at most one read waits beside the output register
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(skid_q.valid && !take_skid && read_q.valid && out_q.valid && !take_out));

  // check that the range lookups never meet and end before the ranges open
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({a_step_q, b_step_q, lo_step_q}) && !(cand_read && (a_step_q || b_step_q || lo_step_q)));

endmodule
