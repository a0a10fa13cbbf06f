// Cellular-automaton lane

module rrf_ca_lane
  import rrf_pkg::*;
#(
  parameter int SLOT_BASE = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  // segment bank
  output logic            bank_men,
  output logic            bank_wen,
  output logic [7:0]      bank_addr,
  output logic [31:0]     bank_din,
  input  logic [31:0]     bank_dout,

  // steps of one hit
  input  logic            read_en,
  input  logic [7:0]      read_addr,
  input  logic            capture,
  input  logic            decide,
  input  logic            write_en,
  input  logic [7:0]      write_addr,

  // generation and hit state
  input  logic [2:0]      generation,
  input  logic [2:0]      degree,
  input  logic            own_ok,

  // ok bits of the partners, looked up from the captured word
  output logic [1:0][7:0] lookup,
  input  logic [1:0]      partner_ok,

  // survivors for the turn test
  output logic [1:0]      survived,
  output logic [1:0][4:0] direction,
  output logic [1:0][7:0] partner
);

  logic [31:0] entry_q;
  logic [31:0] word_q;
  logic [1:0]  survived_q;
  logic [2:0]  next_state;
  logic [31:0] word_next;
  logic [1:0]  survived_next;

  // alternate reads and writes on the bank
  assign bank_men  = read_en | write_en;
  assign bank_wen  = write_en;
  assign bank_addr = write_en ? write_addr : read_addr;
  assign bank_din  = word_q;

  // register the word before the lookups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else if (capture) begin
      entry_q <= bank_dout;
    end
  end

  assign lookup[0]  = entry_q[7:0];
  assign lookup[1]  = entry_q[23:16];
  assign next_state = generation + 3'd1;

  // advance each live entry whose two hits kept their ok bits
  always_comb begin
    word_next     = entry_q;
    survived_next = 2'b00;
    for (int j = 0; j < 2; j++) begin
      if ((degree > 3'(SLOT_BASE + j))
          && (entry_q[16*j+13 +: 3] == generation)
          && own_ok
          && partner_ok[j]) begin
        survived_next[j]        = 1'b1;
        word_next[16*j+13 +: 3] = next_state;
      end
    end
  end

  // hold the decided word until its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q     <= '0;
      survived_q <= '0;
    end else if (decide) begin
      word_q     <= word_next;
      survived_q <= survived_next;
    end
  end

  assign survived     = survived_q;
  assign direction[0] = word_q[12:8];
  assign direction[1] = word_q[28:24];
  assign partner[0]   = word_q[7:0];
  assign partner[1]   = word_q[23:16];

  // check that a lane never reads and writes in one cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(read_en && write_en));

endmodule
