// Ring record output

module rrf_ring_output (
  input  logic        clk,
  input  logic        rst_n,

  // ring or event end from the solver
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_event_end,
  input  logic        in_capped,
  input  logic        in_sat,
  input  logic [7:0]  in_hits,
  input  logic [13:0] in_cx2,
  input  logic [13:0] in_cy2,
  input  logic [15:0] in_r2,

  output logic        ring_valid,
  input  logic        ring_ready,
  output logic [63:0] ring_data,

  output logic        stat_ring,
  output logic        stat_event_out,
  output logic        stat_capped
);

  localparam int EOE     = 63;
  localparam int NO_RING = 62;
  localparam int CAPPED  = 61;

  logic        hold_valid;
  logic [60:0] hold_data;
  logic [7:0]  event_number;
  logic        output_free;
  logic        take_ring;
  logic        take_end;
  logic [63:0] end_record;

  // The output register takes a new record only when empty, so ring_ready
  // reaches no logic beyond ring_valid.
  assign output_free = !ring_valid;
  assign in_ready    = in_event_end ? output_free : (!hold_valid || output_free);
  assign take_ring   = in_valid && !in_event_end && (!hold_valid || output_free);
  assign take_end    = in_valid && in_event_end && output_free;

  always_comb begin
    if (hold_valid) begin
      end_record = {1'b1, 1'b0, in_capped, hold_data};
    end else begin
      end_record = {1'b1, 1'b1, in_capped, 1'b0, event_number, 52'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid   <= 1'b0;
      hold_data    <= '0;
      event_number <= '0;
      ring_valid   <= 1'b0;
      ring_data    <= '0;
    end else begin
      if (take_ring) begin
        hold_valid <= 1'b1;
        hold_data  <= {in_sat, event_number, in_hits, in_cx2, in_cy2, in_r2};
      end else if (take_end) begin
        hold_valid <= 1'b0;
      end

      if (take_end) begin
        event_number <= event_number + 8'd1;
      end

      if (take_end) begin
        ring_valid <= 1'b1;
        ring_data  <= end_record;
      end else if (take_ring && hold_valid) begin
        ring_valid <= 1'b1;
        ring_data  <= {3'b000, hold_data};
      end else if (ring_ready) begin
        ring_valid <= 1'b0;
      end
    end
  end

  // counter pulses, one cycle after the transfer
  logic sent;

  assign sent = ring_valid && ring_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ring      <= 1'b0;
      stat_event_out <= 1'b0;
      stat_capped    <= 1'b0;
    end else begin
      stat_ring      <= sent && !ring_data[NO_RING];
      stat_event_out <= sent && ring_data[EOE];
      stat_capped    <= sent && ring_data[EOE] && ring_data[CAPPED];
    end
  end

endmodule
