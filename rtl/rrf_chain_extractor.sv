// Chain extractor

module rrf_chain_extractor
  import rrf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [8:0]          n_hits,
  input  logic [2:0]          gen_count,
  input  logic [MAX_HITS-1:0] ok_final,
  input  logic [3:0]          event_flags,

  output logic                owner_read_valid,
  output logic [7:0]          owner_read_addr,
  input  logic [15:0]         owner_read_data,

  output logic                coord_men,
  output logic [7:0]          coord_addr,
  input  logic [31:0]         coord_dout,

  output logic                out_valid,
  output logic [31:0]         out_data,
  input  logic                out_ready,

  output logic                stalled,
  output logic                done
);

  // Cycles from start to done without chains. The first owner read waits
  // until the last claim of the final generation has been written.
  localparam int WAIT_CYCLES     = EXTRACT_TAIL - 3;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LINK,
    ACCESS,
    SELECT,
    FINISH
  } state_t;

  state_t              state_q;
  logic [1:0]          wait_q;
  logic                first_q;
  logic [8:0]          hits_q;
  logic [3:0]          flags_q;
  logic [2:0]          length_goal_q;
  logic [MAX_HITS-1:0] visited_q;
  logic                found_q;
  logic [7:0]          next_start_q;
  logic [7:0]          start_hit_q;
  logic [7:0]          current_q;
  logic [8:0]          length_q;
  logic                closed_q;

  logic                advance;
  logic [7:0]          claimer;
  logic                owner_good;
  logic                chain_closed;
  logic                chain_goes_on;
  logic [MAX_HITS-1:0] candidates;
  logic                candidate_found;
  logic [7:0]          candidate;

  // offer a word in the select, link and finish cycles
  always_comb begin
    out_valid = 1'b0;
    out_data  = '0;
    case (state_q)
      SELECT: begin
        out_valid = 1'b1;
        out_data  = {CHAIN_HIT, 2'b00, coord_dout[27:0]};
      end
      LINK: begin
        out_valid = !first_q;
        out_data  = {CHAIN_END, 20'd0, length_q, closed_q};
      end
      FINISH: begin
        out_valid = 1'b1;
        out_data  = {CHAIN_EVENT, 17'd0, hits_q, flags_q};
      end
      default: begin
        out_valid = 1'b0;
      end
    endcase
  end

  assign stalled = out_valid && !out_ready;
  assign advance = !stalled;
  assign done    = state_q == FINISH && out_ready;

  // follow the owner of the hit on show
  assign claimer       = owner_read_data[7:0];
  assign owner_good    = owner_read_data[15] && owner_read_data[14:12] == length_goal_q;
  assign chain_closed  = owner_good && claimer == start_hit_q;
  assign chain_goes_on = owner_good && claimer != start_hit_q && !visited_q[claimer];

  // Read the claimer at once in every select cycle, and drop the data when
  // the chain ends there.
  always_comb begin
    owner_read_valid = 1'b0;
    owner_read_addr  = claimer;
    if (state_q == SELECT) begin
      owner_read_valid = advance;
    end else if (state_q == LINK) begin
      owner_read_valid = advance && found_q;
      owner_read_addr  = next_start_q;
    end
  end

  assign coord_men  = owner_read_valid;
  assign coord_addr = owner_read_addr;

  // find the lowest unvisited start candidate
  assign candidates = ok_final & ~visited_q;

  always_comb begin
    logic [15:0]      group_any;
    logic [15:0][3:0] group_first;
    logic [3:0]       group;
    group_any   = '0;
    group_first = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = candidates[16*g +: 16] != 16'd0;
      for (int b = 15; b >= 0; b--) begin
        if (candidates[16*g + b]) begin
          group_first[g] = 4'(b);
        end
      end
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    candidate_found = group_any != 16'd0;
    candidate       = {group, group_first[group]};
  end

  // walk the chains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      wait_q        <= '0;
      first_q       <= 1'b0;
      hits_q        <= '0;
      flags_q       <= '0;
      length_goal_q <= '0;
      found_q       <= 1'b0;
      next_start_q  <= '0;
      start_hit_q   <= '0;
      current_q     <= '0;
      length_q      <= '0;
      closed_q      <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q       <= WAIT;
            wait_q        <= 2'(WAIT_CYCLES - 1);
            first_q       <= 1'b1;
            hits_q        <= n_hits;
            flags_q       <= event_flags;
            length_goal_q <= gen_count + 3'd1;
          end
        end
        WAIT: begin
          found_q      <= candidate_found;
          next_start_q <= candidate;
          wait_q       <= wait_q - 2'd1;
          if (wait_q == 2'd0) begin
            state_q <= LINK;
          end
        end
        LINK: begin
          if (advance) begin
            first_q     <= 1'b0;
            start_hit_q <= next_start_q;
            current_q   <= next_start_q;
            length_q    <= '0;
            state_q     <= found_q ? ACCESS : FINISH;
          end
        end
        ACCESS: begin
          state_q <= SELECT;
        end
        SELECT: begin
          if (advance) begin
            found_q      <= candidate_found;
            next_start_q <= candidate;
            current_q    <= claimer;
            length_q     <= length_q + 9'd1;
            closed_q     <= chain_closed;
            state_q      <= chain_goes_on ? ACCESS : LINK;
          end
        end
        FINISH: begin
          if (out_ready) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // mark each hit visited in the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visited_q <= '0;
    end else if (state_q == IDLE && start) begin
      visited_q <= '0;
    end else if (state_q == ACCESS) begin
      visited_q[current_q] <= 1'b1;
    end
  end

  // check that the spare bits of owner and coordinate words are clear
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state_q == SELECT |-> owner_read_data[11:8] == 4'd0 && coord_dout[31:28] == 4'd0);

  // check that no hit is sent twice
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state_q == ACCESS |-> !visited_q[current_q]);

  // check that a stalled word holds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(stalled) |-> out_valid && out_data == $past(out_data));

endmodule
