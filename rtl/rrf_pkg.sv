// Ashuelot-RRF package

package rrf_pkg;

  // sizing
  localparam int COLUMNS      = 4;
  localparam int MAX_HITS     = 256;
  localparam int SECTORS      = 64;
  localparam int SLOTS        = 4;
  localparam int MAX_SEGMENTS = 256;
  localparam int PAIR_CYCLES  = 4096 / COLUMNS;
  localparam int GROUPS_MAX   = (MAX_HITS + COLUMNS - 1) / COLUMNS;

  // fixed phase tails, in cycles
  localparam int LOAD_TAIL    = 0;
  localparam int PREFIX_CYCLES = 64;
  localparam int SORT_TAIL    = 4;
  localparam int GROUP_TAIL   = (COLUMNS < 4) ? 8 - COLUMNS : 4;
  localparam int GEN_TAIL     = 5;
  localparam int EXTRACT_TAIL = 6;
  localparam int TOP_TURN     = 16;

  // event bound from dispatch to dispatch
  localparam int EVENT_BOUND  = 3444 + 4096 / COLUMNS;

  // worst event without generations and without pair streaming
  localparam int FIXED_WORST  = MAX_HITS + LOAD_TAIL + PREFIX_CYCLES
                              + MAX_HITS + SORT_TAIL
                              + MAX_HITS + GROUPS_MAX * GROUP_TAIL + 2 * MAX_SEGMENTS
                              + 3 * MAX_HITS + EXTRACT_TAIL + TOP_TURN;

  // largest generation limit that fits the bound, at most 6
  localparam int GEN_FIT      = (3444 - FIXED_WORST) / (MAX_HITS + GEN_TAIL);
  localparam int GEN_MAX      = (GEN_FIT > 6) ? 6 : GEN_FIT;

  // chain-return word kinds
  localparam logic [1:0] CHAIN_HIT   = 2'b00;
  localparam logic [1:0] CHAIN_END   = 2'b01;
  localparam logic [1:0] CHAIN_EVENT = 2'b10;

  // configuration defaults
  localparam logic [7:0] SEP_MIN_DEFAULT   = 8'd6;
  localparam logic [7:0] SEP_MAX_DEFAULT   = 8'd40;
  localparam logic [7:0] TIME_WIN_DEFAULT  = 8'd255;
  localparam logic [4:0] CURV_MIN_DEFAULT  = 5'd1;
  localparam logic [4:0] CURV_MAX_DEFAULT  = 5'd6;
  localparam logic [2:0] GEN_LIMIT_DEFAULT = 3'd4;
  localparam logic [7:0] MIN_HITS_DEFAULT  = 8'd6;

  // BIST
  localparam logic [31:0] MISR_POLY = 32'h0040_0007;

  // TAP
  localparam logic [31:0] IDCODE = 32'h1A5E_1001;

endpackage
