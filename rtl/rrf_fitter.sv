// Shared circle fitter

module rrf_fitter
  import rrf_pkg::CHAIN_EVENT;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       chain_valid,
  output logic [3:0]       chain_ready,
  input  logic [3:0][31:0] chain_data,
  input  logic [7:0]       min_hits,
  output logic             ring_valid,
  input  logic             ring_ready,
  output logic [63:0]      ring_data,
  output logic             stat_ring,
  output logic             stat_event_out,
  output logic             stat_chain_dropped,
  output logic             stat_capped
);

  // events come from partitions 0, 1, 2, 3 in turn
  logic [1:0]  channel;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word;

  assign word_valid  = chain_valid[channel];
  assign word        = chain_data[channel];
  assign chain_ready = word_ready ? (4'b0001 << channel) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= '0;
    end else if (word_valid && word_ready && (word[31:30] == CHAIN_EVENT)) begin
      channel <= channel + 2'd1;
    end
  end

  // accumulator and job buffer
  logic               job_valid;
  logic               job_release;
  logic               job_event_end;
  logic               job_capped;
  logic               job_drop;
  logic [8:0]         job_hits;
  logic [9:0]         job_x0;
  logic [9:0]         job_y0;
  logic [18:0]        job_su;
  logic [18:0]        job_sv;
  logic [27:0]        job_suu;
  logic [27:0]        job_svv;
  logic [28:0]        job_suv;
  logic [28:0]        job_sr;
  logic [39:0]        job_sur;
  logic [39:0]        job_svr;

  rrf_fit_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (word_valid),
    .in_ready      (word_ready),
    .in_word       (word),
    .min_hits      (min_hits),
    .job_valid     (job_valid),
    .job_release   (job_release),
    .job_event_end (job_event_end),
    .job_capped    (job_capped),
    .job_drop      (job_drop),
    .job_hits      (job_hits),
    .job_x0        (job_x0),
    .job_y0        (job_y0),
    .job_su        (job_su),
    .job_sv        (job_sv),
    .job_suu       (job_suu),
    .job_svv       (job_svv),
    .job_suv       (job_suv),
    .job_sr        (job_sr),
    .job_sur       (job_sur),
    .job_svr       (job_svr)
  );

  // solver
  logic        out_valid;
  logic        out_ready;
  logic        out_event_end;
  logic        out_capped;
  logic        out_sat;
  logic [7:0]  out_hits;
  logic [13:0] out_cx2;
  logic [13:0] out_cy2;
  logic [15:0] out_r2;

  rrf_fit_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (job_valid),
    .job_release   (job_release),
    .job_event_end (job_event_end),
    .job_capped    (job_capped),
    .job_drop      (job_drop),
    .job_hits      (job_hits),
    .job_x0        (job_x0),
    .job_y0        (job_y0),
    .job_su        (job_su),
    .job_sv        (job_sv),
    .job_suu       (job_suu),
    .job_svv       (job_svv),
    .job_suv       (job_suv),
    .job_sr        (job_sr),
    .job_sur       (job_sur),
    .job_svr       (job_svr),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_event_end (out_event_end),
    .out_capped    (out_capped),
    .out_sat       (out_sat),
    .out_hits      (out_hits),
    .out_cx2       (out_cx2),
    .out_cy2       (out_cy2),
    .out_r2        (out_r2),
    .dropped       (stat_chain_dropped)
  );

  // record hold-back and output registers
  rrf_ring_output u_ring_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (out_valid),
    .in_ready       (out_ready),
    .in_event_end   (out_event_end),
    .in_capped      (out_capped),
    .in_sat         (out_sat),
    .in_hits        (out_hits),
    .in_cx2         (out_cx2),
    .in_cy2         (out_cy2),
    .in_r2          (out_r2),
    .ring_valid     (ring_valid),
    .ring_ready     (ring_ready),
    .ring_data      (ring_data),
    .stat_ring      (stat_ring),
    .stat_event_out (stat_event_out),
    .stat_capped    (stat_capped)
  );

endmodule
