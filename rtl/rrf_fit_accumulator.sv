// Fitter moment accumulator

module rrf_fit_accumulator
  import rrf_pkg::CHAIN_HIT, rrf_pkg::CHAIN_END, rrf_pkg::CHAIN_EVENT;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // chain words of the current channel
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_word,
  input  logic [7:0]  min_hits,

  // finished chain or event end, held for the solver
  output logic        job_valid,
  input  logic        job_release,
  output logic        job_event_end,
  output logic        job_capped,
  output logic        job_drop,
  output logic [8:0]  job_hits,
  output logic [9:0]  job_x0,
  output logic [9:0]  job_y0,
  output logic [18:0] job_su,
  output logic [18:0] job_sv,
  output logic [27:0] job_suu,
  output logic [27:0] job_svv,
  output logic [28:0] job_suv,
  output logic [28:0] job_sr,
  output logic [39:0] job_sur,
  output logic [39:0] job_svr
);

  localparam logic [7:0] FIT_MIN_HITS = 8'd3;

  // pipeline control
  logic advance;
  logic transfer;
  logic flushed;

  // input stage: offsets from the chain's first hit
  logic [1:0]  word_kind;
  logic        word_hit;
  logic        word_end;
  logic        word_event;
  logic        take;
  logic        in_chain;
  logic [9:0]  first_x;
  logic [9:0]  first_y;
  logic [9:0]  base_x;
  logic [9:0]  base_y;

  assign word_kind  = in_word[31:30];
  assign word_hit   = word_kind == CHAIN_HIT;
  assign word_end   = word_kind == CHAIN_END;
  assign word_event = word_kind == CHAIN_EVENT;
  assign take       = in_valid && advance;
  assign in_ready   = advance;
  assign base_x     = in_chain ? first_x : in_word[9:0];
  assign base_y     = in_chain ? first_y : in_word[19:10];

  // hit time and length fields are not used by the fit
  logic unused_word_bits;
  assign unused_word_bits = ^in_word[29:20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_chain <= 1'b0;
      first_x  <= '0;
      first_y  <= '0;
    end else if (take) begin
      if (word_hit) begin
        in_chain <= 1'b1;
        first_x  <= base_x;
        first_y  <= base_y;
      end else if (word_end || word_event) begin
        in_chain <= 1'b0;
      end
    end
  end

  logic              entry_valid;
  logic [1:0]        entry_kind;
  logic              entry_flag;
  logic signed [10:0] entry_u;
  logic signed [10:0] entry_v;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_kind  <= '0;
      entry_flag  <= 1'b0;
      entry_u     <= '0;
      entry_v     <= '0;
    end else if (advance) begin
      entry_valid <= in_valid && (word_hit || word_end || word_event);
      entry_kind  <= word_kind;
      entry_flag  <= word_event ? |in_word[3:0] : in_word[0];
      // A chain end carries the first hit in place of the offsets.
      if (word_hit) begin
        entry_u <= $signed({1'b0, in_word[9:0]}) - $signed({1'b0, base_x});
        entry_v <= $signed({1'b0, in_word[19:10]}) - $signed({1'b0, base_y});
      end else begin
        entry_u <= {1'b0, first_x};
        entry_v <= {1'b0, first_y};
      end
    end
  end

  // squares
  logic               square_valid;
  logic [1:0]         square_kind;
  logic               square_flag;
  logic signed [10:0] square_u;
  logic signed [10:0] square_v;
  logic [19:0]        square_uu;
  logic [19:0]        square_vv;
  logic signed [20:0] square_uv;
  logic [20:0]        square_r;

  logic [19:0]        product_uu;
  logic [19:0]        product_vv;
  logic signed [20:0] product_uv;
  logic [20:0]        product_r;

  // products are exact in these widths, offsets being at most 1023
  assign product_uu = 20'(entry_u * entry_u);
  assign product_vv = 20'(entry_v * entry_v);
  assign product_uv = 21'(entry_u * entry_v);
  assign product_r  = 21'(product_uu) + 21'(product_vv);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_kind  <= '0;
      square_flag  <= 1'b0;
      square_u     <= '0;
      square_v     <= '0;
      square_uu    <= '0;
      square_vv    <= '0;
      square_uv    <= '0;
      square_r     <= '0;
    end else if (advance) begin
      square_valid <= entry_valid;
      square_kind  <= entry_kind;
      square_flag  <= entry_flag;
      square_u     <= entry_u;
      square_v     <= entry_v;
      square_uu    <= product_uu;
      square_vv    <= product_vv;
      square_uv    <= product_uv;
      square_r     <= product_r;
    end
  end

  // offset times radius term, in two parts of r
  logic               cube_valid;
  logic [1:0]         cube_kind;
  logic               cube_flag;
  logic signed [10:0] cube_u;
  logic signed [10:0] cube_v;
  logic [19:0]        cube_uu;
  logic [19:0]        cube_vv;
  logic signed [20:0] cube_uv;
  logic [20:0]        cube_r;
  logic signed [21:0] cube_ur_low;
  logic signed [20:0] cube_ur_high;
  logic signed [21:0] cube_vr_low;
  logic signed [20:0] cube_vr_high;

  logic signed [21:0] product_ur_low;
  logic signed [20:0] product_ur_high;
  logic signed [21:0] product_vr_low;
  logic signed [20:0] product_vr_high;

  logic square_hit;

  assign square_hit      = square_valid && (square_kind == CHAIN_HIT);
  assign product_ur_low  = 22'(square_u * $signed({1'b0, square_r[10:0]}));
  assign product_ur_high = 21'(square_u * $signed({1'b0, square_r[20:11]}));
  assign product_vr_low  = 22'(square_v * $signed({1'b0, square_r[10:0]}));
  assign product_vr_high = 21'(square_v * $signed({1'b0, square_r[20:11]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cube_valid   <= 1'b0;
      cube_kind    <= '0;
      cube_flag    <= 1'b0;
      cube_u       <= '0;
      cube_v       <= '0;
      cube_uu      <= '0;
      cube_vv      <= '0;
      cube_uv      <= '0;
      cube_r       <= '0;
      cube_ur_low  <= '0;
      cube_ur_high <= '0;
      cube_vr_low  <= '0;
      cube_vr_high <= '0;
    end else if (advance) begin
      cube_valid   <= square_valid;
      cube_kind    <= square_kind;
      cube_flag    <= square_flag;
      cube_u       <= square_u;
      cube_v       <= square_v;
      // zero addends for chain and event ends keep the adds free of gating
      cube_uu      <= square_hit ? square_uu : '0;
      cube_vv      <= square_hit ? square_vv : '0;
      cube_uv      <= square_hit ? square_uv : '0;
      cube_r       <= square_hit ? square_r : '0;
      cube_ur_low  <= square_hit ? product_ur_low : '0;
      cube_ur_high <= square_hit ? product_ur_high : '0;
      cube_vr_low  <= square_hit ? product_vr_low : '0;
      cube_vr_high <= square_hit ? product_vr_high : '0;
    end
  end

  // A chain end or event end waits one cycle at the accumulators, so that the
  // last low-half carries reach the high halves, then moves to the job buffer.
  logic cube_hit;
  logic cube_control;

  assign cube_hit     = cube_valid && (cube_kind == CHAIN_HIT);
  assign cube_control = cube_valid && (cube_kind != CHAIN_HIT);
  assign transfer     = cube_control && flushed && !job_valid;
  assign advance      = !(cube_control && !transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 1'b0;
    end else begin
      flushed <= cube_control && !transfer;
    end
  end

  // gated moment registers
  logic moment_clk;
  logic moment_enable;

  assign moment_enable = cube_valid || !rst_n;

  rrf_clock_gate u_moment_gate (
    .clk         (clk),
    .enable      (moment_enable),
    .test_enable (scan_en),
    .gclk        (moment_clk)
  );

  logic        add;
  logic [8:0]  count;
  logic [18:0] sum_u;
  logic [18:0] sum_v;
  logic [27:0] sum_uu;
  logic [27:0] sum_vv;
  logic [28:0] sum_uv;
  logic [28:0] sum_r;
  logic [39:0] sum_ur;
  logic [39:0] sum_vr;

  assign add = cube_hit;

  always_ff @(posedge moment_clk) begin
    if (!rst_n || transfer) begin
      count <= '0;
      sum_u <= '0;
      sum_v <= '0;
    end else if (add) begin
      count <= count + 9'd1;
      sum_u <= sum_u + 19'(cube_u);
      sum_v <= sum_v + 19'(cube_v);
    end
  end

  rrf_fit_moment #(.WIDTH(28), .LOW(14), .ADDENDS(1)) u_sum_uu (
    .clk      (moment_clk),
    .rst_n    (rst_n),
    .clear    (transfer),
    .addend_a (28'(cube_uu)),
    .addend_b ('0),
    .total    (sum_uu)
  );

  rrf_fit_moment #(.WIDTH(28), .LOW(14), .ADDENDS(1)) u_sum_vv (
    .clk      (moment_clk),
    .rst_n    (rst_n),
    .clear    (transfer),
    .addend_a (28'(cube_vv)),
    .addend_b ('0),
    .total    (sum_vv)
  );

  rrf_fit_moment #(.WIDTH(29), .LOW(15), .ADDENDS(1)) u_sum_uv (
    .clk      (moment_clk),
    .rst_n    (rst_n),
    .clear    (transfer),
    .addend_a (29'(cube_uv)),
    .addend_b ('0),
    .total    (sum_uv)
  );

  rrf_fit_moment #(.WIDTH(29), .LOW(15), .ADDENDS(1)) u_sum_r (
    .clk      (moment_clk),
    .rst_n    (rst_n),
    .clear    (transfer),
    .addend_a (29'(cube_r)),
    .addend_b ('0),
    .total    (sum_r)
  );

  rrf_fit_moment #(.WIDTH(40), .LOW(20), .ADDENDS(2)) u_sum_ur (
    .clk      (moment_clk),
    .rst_n    (rst_n),
    .clear    (transfer),
    .addend_a (40'(cube_ur_low)),
    .addend_b (40'(cube_ur_high) << 11),
    .total    (sum_ur)
  );

  rrf_fit_moment #(.WIDTH(40), .LOW(20), .ADDENDS(2)) u_sum_vr (
    .clk      (moment_clk),
    .rst_n    (rst_n),
    .clear    (transfer),
    .addend_a (40'(cube_vr_low)),
    .addend_b (40'(cube_vr_high) << 11),
    .total    (sum_vr)
  );

  // job buffer
  logic       job_clk;
  logic       job_enable;
  logic [7:0] threshold;

  assign job_enable = transfer || !rst_n;
  assign threshold  = (min_hits < FIT_MIN_HITS) ? FIT_MIN_HITS : min_hits;

  rrf_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (transfer) begin
      job_valid <= 1'b1;
    end else if (job_release) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      job_event_end <= 1'b0;
      job_capped    <= 1'b0;
      job_drop      <= 1'b0;
      job_hits      <= '0;
      job_x0        <= '0;
      job_y0        <= '0;
      job_su        <= '0;
      job_sv        <= '0;
      job_suu       <= '0;
      job_svv       <= '0;
      job_suv       <= '0;
      job_sr        <= '0;
      job_sur       <= '0;
      job_svr       <= '0;
    end else begin
      job_event_end <= cube_kind == CHAIN_EVENT;
      job_capped    <= cube_flag;
      job_drop      <= !cube_flag || (count < {1'b0, threshold});
      job_hits      <= count;
      job_x0        <= cube_u[9:0];
      job_y0        <= cube_v[9:0];
      job_su        <= sum_u;
      job_sv        <= sum_v;
      job_suu       <= sum_uu;
      job_svv       <= sum_vv;
      job_suv       <= sum_uv;
      job_sr        <= sum_r;
      job_sur       <= sum_ur;
      job_svr       <= sum_vr;
    end
  end

endmodule
