// Cellular-automaton control

module rrf_ca_control
  import rrf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic [8:0]               n_hits,
  input  logic [2:0]               gen_count,
  input  logic [4:0]               curv_min,
  input  logic [4:0]               curv_max,
  input  logic [MAX_HITS-1:0][2:0] deg,

  output logic [3:0]               bank_men,
  output logic [3:0]               bank_wen,
  output logic [3:0][7:0]          bank_addr,
  output logic [3:0][31:0]         bank_din,
  input  logic [3:0][31:0]         bank_dout,

  output logic                     claim_valid,
  output logic [7:0]               claim_target,
  output logic [2:0]               claim_length,
  output logic [7:0]               claim_claimer,

  output logic [MAX_HITS-1:0]      ok_final,
  output logic                     done
);

  // The last write of a generation lands five cycles after its read, so the
  // next generation starts five cycles after the last read.

  logic                     running_q;
  logic [8:0]               hits_q;
  logic [2:0]               gen_total_q;
  logic [2:0]               generation_q;
  logic [8:0]               cycle_q;
  logic                     source_a_q;
  logic [MAX_HITS-1:0]      ok_a_q;
  logic [MAX_HITS-1:0]      ok_b_q;

  logic                     stage1_valid_q;
  logic [7:0]               stage1_index_q;
  logic                     stage2_valid_q;
  logic [7:0]               stage2_index_q;
  logic                     stage3_valid_q;
  logic [7:0]               stage3_index_q;
  logic                     stage4_valid_q;
  logic [7:0]               stage4_index_q;
  logic                     stage5_valid_q;
  logic [2:0]               degree_q;
  logic                     own_ok_q;

  logic                     claim_valid_q;
  logic [7:0]               claim_target_q;
  logic [2:0]               claim_length_q;
  logic [7:0]               claim_claimer_q;

  logic [8:0]               last_cycle;
  logic                     generation_end;
  logic                     read_active;
  logic [MAX_HITS-1:0]      ok_prev;
  logic [MAX_HITS-1:0]      ok_zero;
  logic                     load_a;
  logic                     clear_dest;
  logic                     set_dest;

  logic [1:0]               read_pair;
  logic [1:0]               capture_pair;
  logic [1:0]               decide_pair;
  logic [1:0]               write_pair;
  logic [7:0]               read_addr;
  logic [7:0]               write_addr;

  logic [3:0][1:0][7:0]     lane_lookup;
  logic [SLOTS-1:0]         slot_ok;
  logic [3:0][1:0]          lane_survived;
  logic [3:0][1:0][4:0]     lane_direction;
  logic [3:0][1:0][7:0]     lane_partner;

  logic [SLOTS-1:0]         slot_survived;
  logic [SLOTS-1:0][4:0]    slot_direction;
  logic [SLOTS-1:0][7:0]    slot_partner;
  logic [4:0]               turn_low;
  logic [4:0]               turn_high;
  logic [SLOTS-1:0]         successor;
  logic [7:0]               target;

  // time the generations
  assign last_cycle     = hits_q + 9'(GEN_TAIL - 1);
  assign generation_end = running_q && cycle_q == last_cycle;
  assign read_active    = running_q && cycle_q < hits_q;
  assign done           = (start && gen_count == 3'd0)
                        || (running_q && generation_q == gen_total_q && cycle_q == last_cycle - 9'd1);

  // step through generations and cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q    <= 1'b0;
      hits_q       <= '0;
      gen_total_q  <= '0;
      generation_q <= '0;
      cycle_q      <= '0;
      source_a_q   <= 1'b0;
    end else if (start) begin
      running_q    <= gen_count != 3'd0;
      hits_q       <= n_hits;
      gen_total_q  <= gen_count;
      generation_q <= 3'd1;
      cycle_q      <= '0;
      source_a_q   <= !gen_count[0];
    end else if (generation_end) begin
      running_q    <= generation_q != gen_total_q;
      generation_q <= generation_q + 3'd1;
      cycle_q      <= '0;
      source_a_q   <= !source_a_q;
    end else if (running_q) begin
      cycle_q      <= cycle_q + 9'd1;
    end
  end

  // set the ok bits before the first generation
  always_comb begin
    for (int h = 0; h < MAX_HITS; h++) begin
      ok_zero[h] = deg[h] >= 3'd2;
    end
  end

  // The last generation always writes bitmap A, so A is the result and G = 0
  // leaves it clear.
  assign load_a     = !gen_count[0] && gen_count != 3'd0;
  assign clear_dest = running_q && cycle_q == 9'd0;
  assign ok_prev    = source_a_q ? ok_a_q : ok_b_q;
  assign ok_final   = ok_a_q;

  // update the bitmaps, ok_g into the one not read in generation g
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ok_a_q <= '0;
      ok_b_q <= '0;
    end else if (start) begin
      ok_a_q <= load_a ? ok_zero : '0;
      ok_b_q <= ok_zero;
    end else if (clear_dest) begin
      if (source_a_q) begin
        ok_b_q <= '0;
      end else begin
        ok_a_q <= '0;
      end
    end else if (set_dest) begin
      if (source_a_q) begin
        ok_b_q[stage4_index_q] <= 1'b1;
      end else begin
        ok_a_q[stage4_index_q] <= 1'b1;
      end
    end
  end

  // carry hit indices down the lane pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_index_q <= '0;
      stage2_valid_q <= 1'b0;
      stage2_index_q <= '0;
      stage3_valid_q <= 1'b0;
      stage3_index_q <= '0;
      stage4_valid_q <= 1'b0;
      stage4_index_q <= '0;
      stage5_valid_q <= 1'b0;
      degree_q       <= '0;
      own_ok_q       <= 1'b0;
    end else begin
      stage1_valid_q <= read_active;
      stage1_index_q <= cycle_q[7:0];
      stage2_valid_q <= stage1_valid_q;
      stage2_index_q <= stage1_index_q;
      stage3_valid_q <= stage2_valid_q;
      stage3_index_q <= stage2_index_q;
      stage4_valid_q <= stage3_valid_q;
      stage4_index_q <= stage3_index_q;
      stage5_valid_q <= stage4_valid_q;
      degree_q       <= deg[stage2_index_q];
      own_ok_q       <= ok_prev[stage2_index_q];
    end
  end

  // Lanes 0 and 1 take the even hits, lanes 2 and 3 the odd hits a cycle later.
  assign read_pair    = {read_active && cycle_q[0], read_active && !cycle_q[0]};
  assign capture_pair = {stage2_valid_q && stage2_index_q[0], stage2_valid_q && !stage2_index_q[0]};
  assign decide_pair  = {stage3_valid_q && stage3_index_q[0], stage3_valid_q && !stage3_index_q[0]};
  assign write_pair   = {stage5_valid_q && claim_claimer_q[0], stage5_valid_q && !claim_claimer_q[0]};
  assign read_addr    = {1'b0, cycle_q[7:1]};
  assign write_addr   = {1'b0, claim_claimer_q[7:1]};

  // look up the partners of the hit in stage three, one lookup a slot for both pairs
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ok[s] = ok_prev[lane_lookup[2 * stage3_index_q[0] + s / 2][s % 2]];
    end
  end

  rrf_ca_lane #(.SLOT_BASE(0)) u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_men   (bank_men[0]),
    .bank_wen   (bank_wen[0]),
    .bank_addr  (bank_addr[0]),
    .bank_din   (bank_din[0]),
    .bank_dout  (bank_dout[0]),
    .read_en    (read_pair[0]),
    .read_addr  (read_addr),
    .capture    (capture_pair[0]),
    .decide     (decide_pair[0]),
    .write_en   (write_pair[0]),
    .write_addr (write_addr),
    .generation (generation_q),
    .degree     (degree_q),
    .own_ok     (own_ok_q),
    .lookup     (lane_lookup[0]),
    .partner_ok (slot_ok[1:0]),
    .survived   (lane_survived[0]),
    .direction  (lane_direction[0]),
    .partner    (lane_partner[0])
  );

  rrf_ca_lane #(.SLOT_BASE(2)) u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_men   (bank_men[1]),
    .bank_wen   (bank_wen[1]),
    .bank_addr  (bank_addr[1]),
    .bank_din   (bank_din[1]),
    .bank_dout  (bank_dout[1]),
    .read_en    (read_pair[0]),
    .read_addr  (read_addr),
    .capture    (capture_pair[0]),
    .decide     (decide_pair[0]),
    .write_en   (write_pair[0]),
    .write_addr (write_addr),
    .generation (generation_q),
    .degree     (degree_q),
    .own_ok     (own_ok_q),
    .lookup     (lane_lookup[1]),
    .partner_ok (slot_ok[3:2]),
    .survived   (lane_survived[1]),
    .direction  (lane_direction[1]),
    .partner    (lane_partner[1])
  );

  rrf_ca_lane #(.SLOT_BASE(0)) u_lane2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_men   (bank_men[2]),
    .bank_wen   (bank_wen[2]),
    .bank_addr  (bank_addr[2]),
    .bank_din   (bank_din[2]),
    .bank_dout  (bank_dout[2]),
    .read_en    (read_pair[1]),
    .read_addr  (read_addr),
    .capture    (capture_pair[1]),
    .decide     (decide_pair[1]),
    .write_en   (write_pair[1]),
    .write_addr (write_addr),
    .generation (generation_q),
    .degree     (degree_q),
    .own_ok     (own_ok_q),
    .lookup     (lane_lookup[2]),
    .partner_ok (slot_ok[1:0]),
    .survived   (lane_survived[2]),
    .direction  (lane_direction[2]),
    .partner    (lane_partner[2])
  );

  rrf_ca_lane #(.SLOT_BASE(2)) u_lane3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_men   (bank_men[3]),
    .bank_wen   (bank_wen[3]),
    .bank_addr  (bank_addr[3]),
    .bank_din   (bank_din[3]),
    .bank_dout  (bank_dout[3]),
    .read_en    (read_pair[1]),
    .read_addr  (read_addr),
    .capture    (capture_pair[1]),
    .decide     (decide_pair[1]),
    .write_en   (write_pair[1]),
    .write_addr (write_addr),
    .generation (generation_q),
    .degree     (degree_q),
    .own_ok     (own_ok_q),
    .lookup     (lane_lookup[3]),
    .partner_ok (slot_ok[3:2]),
    .survived   (lane_survived[3]),
    .direction  (lane_direction[3]),
    .partner    (lane_partner[3])
  );

  // gather the four slots of the hit in the turn test
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_survived[s]  = lane_survived[2 * stage4_index_q[0] + s / 2][s % 2];
      slot_direction[s] = lane_direction[2 * stage4_index_q[0] + s / 2][s % 2];
      slot_partner[s]   = lane_partner[2 * stage4_index_q[0] + s / 2][s % 2];
    end
  end

  // The turn is (dir(q) - dir(p) - 16) mod 32 as a signed number, so the
  // window is tested on dir(q) - dir(p) against bounds with the sign bit flipped.
  assign turn_low  = curv_min ^ 5'h10;
  assign turn_high = curv_max ^ 5'h10;

  // mark each survivor q that another survivor p reaches with a turn in the window
  always_comb begin
    logic [4:0] difference;
    for (int q = 0; q < SLOTS; q++) begin
      successor[q] = 1'b0;
      for (int p = 0; p < SLOTS; p++) begin
        difference = slot_direction[q] - slot_direction[p];
        if (p != q && slot_survived[p] && slot_survived[q]
            && difference >= turn_low && difference <= turn_high) begin
          successor[q] = 1'b1;
        end
      end
    end
  end

  // claim the partner of the lowest successor slot
  always_comb begin
    target = slot_partner[SLOTS-1];
    for (int q = SLOTS - 2; q >= 0; q--) begin
      if (successor[q]) begin
        target = slot_partner[q];
      end
    end
  end

  assign set_dest = stage4_valid_q && successor != '0;

  // register the claim of each ok hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid_q   <= 1'b0;
      claim_target_q  <= '0;
      claim_length_q  <= '0;
      claim_claimer_q <= '0;
    end else begin
      claim_valid_q   <= set_dest;
      claim_target_q  <= target;
      claim_length_q  <= generation_q + 3'd1;
      claim_claimer_q <= stage4_index_q;
    end
  end

  assign claim_valid   = claim_valid_q;
  assign claim_target  = claim_target_q;
  assign claim_length  = claim_length_q;
  assign claim_claimer = claim_claimer_q;

  // check that claims follow hit order, one a cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    claim_valid_q && $past(claim_valid_q) |-> claim_claimer_q > $past(claim_claimer_q));

endmodule
