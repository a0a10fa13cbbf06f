// Hit loader

module rrf_hit_loader
  import rrf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    start_event,
  input  logic                    disp_valid,
  // bits 29:28 of a dispatch word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             disp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    disp_last,

  output logic                    bank0_men,
  output logic                    bank0_wen,
  output logic [7:0]              bank0_addr,
  output logic [31:0]             bank0_din,
  input  logic [31:0]             bank0_dout,

  output logic                    coord_men,
  output logic                    coord_wen,
  output logic [7:0]              coord_addr,
  output logic [31:0]             coord_din,
  output logic                    copy_men,
  output logic [7:0]              copy_addr,

  output logic                    owner_clear_valid,
  output logic [7:0]              owner_clear_addr,

  output logic                    done,
  output logic [8:0]              n_hits,
  output logic                    in_overflow,
  output logic                    empty_event,
  output logic [SECTORS-1:0][8:0] sector_end
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PREFIX,
    SORT
  } state_t;

  // The sort reads bank 0 two cycles ahead of its writes, so the first
  // reads overlap the last two prefix cycles.
  localparam logic [5:0] FIRST_READ_STEP = 6'(SECTORS - 2);

  state_t                  state_q;
  logic [8:0]              count_q;
  logic                    overflow_q;
  logic [5:0]              step_q;
  logic [8:0]              sum_q;
  logic [8:0]              read_q;
  logic [8:0]              write_q;
  logic [SECTORS-1:0][8:0] pointer_q;

  logic                    take;
  logic                    keep;
  logic                    last_word;
  logic                    prefix;
  logic                    sorting;
  logic                    read_now;
  logic                    prefix_end;
  logic                    sort_end;
  logic [5:0]              word_sector;
  logic [5:0]              sort_sector;
  logic [5:0]              select;
  logic [8:0]              selected;
  logic [8:0]              next_value;
  logic                    pointer_write;

  // words of the event
  assign take      = start_event | (state_q == LOAD && disp_valid);
  assign keep      = take && !disp_data[31] && (start_event || !count_q[8]);
  assign last_word = take && disp_last;

  assign prefix     = state_q == PREFIX;
  assign sorting    = state_q == SORT;
  assign prefix_end = prefix && step_q == 6'(SECTORS - 1);
  assign sort_end   = sorting && write_q == count_q - 9'd1;
  assign read_now   = ((prefix && step_q >= FIRST_READ_STEP) || sorting) && read_q < count_q;

  assign done = (prefix_end && count_q == 9'd0) || sort_end;

  // step through load, sector starts and sort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      count_q    <= '0;
      overflow_q <= 1'b0;
      step_q     <= '0;
      sum_q      <= '0;
      read_q     <= '0;
      write_q    <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_event) begin
            state_q    <= disp_last ? PREFIX : LOAD;
            count_q    <= {8'd0, keep};
            overflow_q <= disp_last & disp_data[30];
            step_q     <= '0;
            sum_q      <= '0;
            read_q     <= '0;
            write_q    <= '0;
          end
        end
        LOAD: begin
          if (keep) begin
            count_q <= count_q + 9'd1;
          end
          if (last_word) begin
            state_q    <= PREFIX;
            overflow_q <= disp_data[30];
          end
        end
        PREFIX: begin
          step_q <= step_q + 6'd1;
          sum_q  <= sum_q + selected;
          if (read_now) begin
            read_q <= read_q + 9'd1;
          end
          if (prefix_end) begin
            state_q <= (count_q == 9'd0) ? IDLE : SORT;
          end
        end
        SORT: begin
          write_q <= write_q + 9'd1;
          if (read_now) begin
            read_q <= read_q + 9'd1;
          end
          if (sort_end) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // sector counters, later the next free address of each sector
  assign word_sector = {disp_data[19:17], disp_data[9:7]};
  assign sort_sector = {bank0_dout[19:17], bank0_dout[9:7]};
  assign select      = prefix ? step_q : (sorting ? sort_sector : word_sector);
  assign selected    = pointer_q[select];
  assign next_value  = prefix ? sum_q : selected + 9'd1;

  assign pointer_write = keep | prefix | sorting;

  for (genvar s = 0; s < SECTORS; s++) begin : g_sector
    logic       pointer_clk;
    logic       chosen;
    logic [8:0] pointer_one_q;

    assign chosen = select == 6'(s);

    rrf_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_event | (pointer_write & chosen) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (pointer_clk)
    );

    // The first word of an event clears every counter but its own.
    always_ff @(posedge pointer_clk) begin
      if (!rst_n) begin
        pointer_one_q <= '0;
      end else if (start_event) begin
        pointer_one_q <= {8'd0, keep & chosen};
      end else begin
        pointer_one_q <= next_value;
      end
    end

    assign pointer_q[s] = pointer_one_q;
  end

  // bank 0 takes hits in arrival order, then feeds the sort
  assign bank0_men  = keep | read_now;
  assign bank0_wen  = keep;
  assign bank0_addr = keep ? count_q[7:0] & {8{!start_event}} : read_q[7:0];
  assign bank0_din  = {4'd0, disp_data[27:0]};

  // sorted hits into the coordinate macro
  assign coord_men  = sorting;
  assign coord_wen  = sorting;
  assign coord_addr = selected[7:0];
  assign coord_din  = bank0_dout;

  // copy of the odd sorted hits for the builder's second lane, in the upper
  // half of banks 1 to 3
  assign copy_men  = sorting && selected[0];
  assign copy_addr = {1'b1, selected[7:1]};

  // clear the owners of the event's hits
  assign owner_clear_valid = sorting;
  assign owner_clear_addr  = write_q[7:0];

  assign n_hits      = count_q;
  assign in_overflow = overflow_q;
  assign empty_event = count_q == 9'd0;
  assign sector_end  = pointer_q;

endmodule
