// Hit owner table

module rrf_owner_table
  import rrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_run,

  input  logic        claim_valid,
  input  logic [7:0]  claim_target,
  input  logic [2:0]  claim_length,
  input  logic [7:0]  claim_claimer,

  input  logic        clear_valid,
  input  logic [7:0]  clear_addr,

  input  logic        read_valid,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,

  output logic        idle,

  output logic        bist_done,
  output logic        bist_fail,
  output logic [31:0] bist_misr
);

  logic        a_men;
  logic [7:0]  a_addr;
  logic [15:0] a_dout;
  logic        b_men;
  logic [7:0]  b_addr;
  logic [15:0] b_din;

  // claim in the macro access cycle
  logic        access_valid_q;
  logic [7:0]  access_target_q;
  logic [2:0]  access_length_q;
  logic [7:0]  access_claimer_q;

  // claim in the compare cycle
  logic        compare_valid_q;
  logic [7:0]  compare_target_q;
  logic [2:0]  compare_length_q;
  logic [7:0]  compare_claimer_q;
  logic [2:0]  compare_bypass_q;

  // write register and two history registers, newest first
  logic        write_valid_q;
  logic [7:0]  write_addr_q;
  logic [2:0]  write_length_q;
  logic [7:0]  write_claimer_q;
  logic        first_valid_q;
  logic [7:0]  first_addr_q;
  logic [2:0]  first_length_q;
  logic [7:0]  first_claimer_q;
  logic [2:0]  second_length_q;
  logic [7:0]  second_claimer_q;

  logic [2:0]  bypass;
  logic        stored_valid;
  logic [2:0]  stored_length;
  logic [7:0]  stored_claimer;
  logic        claim_wins;

  // owner macro, port A reads and port B writes
  rrf_sram_2p_256x16 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bist_run  (bist_run),
    .a_men     (a_men),
    .a_addr    (a_addr),
    .a_dout    (a_dout),
    .b_men     (b_men),
    .b_addr    (b_addr),
    .b_din     (b_din),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .bist_misr (bist_misr)
  );

  // share port A between claims and extractor reads
  assign a_men     = claim_valid | read_valid;
  assign a_addr    = claim_valid ? claim_target : read_addr;
  assign read_data = a_dout;

  // share port B between winners and clears
  assign b_men  = write_valid_q | clear_valid;
  assign b_addr = write_valid_q ? write_addr_q : clear_addr;
  assign b_din  = write_valid_q ? {1'b1, write_length_q, 4'b0000, write_claimer_q} : 16'h0000;

  // Match addresses a cycle ahead of the compare, so the compare cycle
  // only selects between the stored words.
  always_comb begin
    bypass[0] = compare_valid_q & (compare_target_q == access_target_q);
    bypass[1] = write_valid_q & (write_addr_q == access_target_q);
    bypass[2] = first_valid_q & (first_addr_q == access_target_q);
  end

  // hold the claim while the macro reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q    <= 1'b0;
      access_target_q   <= '0;
      access_length_q   <= '0;
      access_claimer_q  <= '0;
      compare_valid_q   <= 1'b0;
      compare_target_q  <= '0;
      compare_length_q  <= '0;
      compare_claimer_q <= '0;
      compare_bypass_q  <= '0;
    end else begin
      access_valid_q    <= claim_valid;
      access_target_q   <= claim_target;
      access_length_q   <= claim_length;
      access_claimer_q  <= claim_claimer;
      compare_valid_q   <= access_valid_q;
      compare_target_q  <= access_target_q;
      compare_length_q  <= access_length_q;
      compare_claimer_q <= access_claimer_q;
      compare_bypass_q  <= bypass;
    end
  end

  // take the stored word from the newest matching claim, else from the macro
  always_comb begin
    if (compare_bypass_q[0]) begin
      stored_valid   = 1'b1;
      stored_length  = write_length_q;
      stored_claimer = write_claimer_q;
    end else if (compare_bypass_q[1]) begin
      stored_valid   = 1'b1;
      stored_length  = first_length_q;
      stored_claimer = first_claimer_q;
    end else if (compare_bypass_q[2]) begin
      stored_valid   = 1'b1;
      stored_length  = second_length_q;
      stored_claimer = second_claimer_q;
    end else begin
      stored_valid   = a_dout[15];
      stored_length  = a_dout[14:12];
      stored_claimer = a_dout[7:0];
    end
  end

  // let the longest claim win, then the smaller claimer
  assign claim_wins = !stored_valid
                    | (compare_length_q > stored_length)
                    | ((compare_length_q == stored_length) & (compare_claimer_q < stored_claimer));

  // register the winner and age the history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q    <= 1'b0;
      write_addr_q     <= '0;
      write_length_q   <= '0;
      write_claimer_q  <= '0;
      first_valid_q    <= 1'b0;
      first_addr_q     <= '0;
      first_length_q   <= '0;
      first_claimer_q  <= '0;
      second_length_q  <= '0;
      second_claimer_q <= '0;
    end else begin
      write_valid_q    <= compare_valid_q;
      write_addr_q     <= compare_target_q;
      write_length_q   <= claim_wins ? compare_length_q : stored_length;
      write_claimer_q  <= claim_wins ? compare_claimer_q : stored_claimer;
      first_valid_q    <= write_valid_q;
      first_addr_q     <= write_addr_q;
      first_length_q   <= write_length_q;
      first_claimer_q  <= write_claimer_q;
      second_length_q  <= first_length_q;
      second_claimer_q <= first_claimer_q;
    end
  end

  assign idle = !(access_valid_q | compare_valid_q | write_valid_q);

  // rank an owner word by valid, then length, then the smaller claimer
  function automatic logic [15:0] owner_rank(input logic [15:0] word);
    owner_rank = {word[15:8], ~word[7:0]};
  endfunction

  // find the newest word of an address at the ports, else the macro's
  function automatic logic [15:0] port_owner(
    input logic [7:0]  addr,
    input logic        men_1,
    input logic [7:0]  addr_1,
    input logic [15:0] din_1,
    input logic        men_2,
    input logic [7:0]  addr_2,
    input logic [15:0] din_2,
    input logic        men_3,
    input logic [7:0]  addr_3,
    input logic [15:0] din_3,
    input logic [15:0] macro_word
  );
    if (men_1 && addr_1 == addr) begin
      port_owner = din_1;
    end else if (men_2 && addr_2 == addr) begin
      port_owner = din_2;
    end else if (men_3 && addr_3 == addr) begin
      port_owner = din_3;
    end else begin
      port_owner = macro_word;
    end
  endfunction

  // pick the better of two owner words
  function automatic logic [15:0] better_owner(input logic [15:0] claim, input logic [15:0] stored);
    better_owner = (owner_rank(claim) > owner_rank(stored)) ? claim : stored;
  endfunction

  // check that every write is the better of its claim and the owner at the ports
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_valid_q |->
      $past(claim_valid, 3)
      && b_addr == $past(claim_target, 3)
      && owner_rank(b_din) == owner_rank(better_owner(
           {1'b1, $past(claim_length, 3), 4'b0000, $past(claim_claimer, 3)},
           port_owner(b_addr,
                      $past(b_men, 1), $past(b_addr, 1), $past(b_din, 1),
                      $past(b_men, 2), $past(b_addr, 2), $past(b_din, 2),
                      $past(b_men, 3), $past(b_addr, 3), $past(b_din, 3),
                      $past(a_dout, 1)))));

  // check that the macro word is never used for an address written in its read cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    compare_valid_q && compare_bypass_q == 3'b000 |->
      !$past(a_men && b_men && a_addr == b_addr, 2));

  // check that the other requests keep to their own phases
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(claim_valid && read_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    clear_valid |-> idle && !claim_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_valid |-> !(b_men && b_addr == read_addr));

endmodule
