// Comparator column

module rrf_comparator_column
  import rrf_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        anchor_load,
  input  logic        anchor_valid,
  input  logic        advance,
  input  logic [1:0][27:0] hit,
  input  logic [1:0]       hit_test,
  input  logic [1:0][8:0]  hit_rel,

  input  logic [7:0]  time_win,
  input  logic [15:0] sep_min_sq,
  input  logic [15:0] sep_max_sq,

  output logic [1:0]  pass,
  output logic [9:0]  anchor_x,
  output logic [9:0]  anchor_y
);

  logic        anchor_clk;
  logic        stage_clk;

  logic [9:0]  anchor_x_q;
  logic [9:0]  anchor_y_q;
  logic [7:0]  anchor_t_q;

  // Clock the anchor only when it loads, and the pipeline only when the
  // stream moves, so a frozen stream holds every stage.
  rrf_clock_gate u_anchor_gate (
    .clk         (clk),
    .enable      (anchor_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (anchor_clk)
  );

  rrf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // anchor of the group, always from lane 0
  always_ff @(posedge anchor_clk) begin
    if (!rst_n) begin
      anchor_x_q <= '0;
      anchor_y_q <= '0;
      anchor_t_q <= '0;
    end else begin
      anchor_x_q <= hit[0][9:0];
      anchor_y_q <= hit[0][19:10];
      anchor_t_q <= hit[0][27:20];
    end
  end

  assign anchor_x = anchor_x_q;
  assign anchor_y = anchor_y_q;

  // one comparator for each candidate lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0]  stage1_ax_q;
    logic [7:0]  stage1_ay_q;
    logic        stage1_ok_q;
    logic [16:0] stage2_sum_q;
    logic        stage2_ok_q;
    logic        stage3_pass_q;

    logic [9:0]  hit_x;
    logic [9:0]  hit_y;
    logic [7:0]  hit_t;
    logic [10:0] dx_fwd;
    logic [9:0]  dx_back;
    logic [10:0] dy_fwd;
    logic [9:0]  dy_back;
    logic [8:0]  dt_fwd;
    logic [7:0]  dt_back;
    logic [9:0]  ax;
    logic [9:0]  ay;
    logic [7:0]  at;
    logic [3:0]  sector_dx;
    logic [3:0]  sector_dy;
    logic        neighbour;
    logic        after;
    logic        test;

    assign hit_x = hit[lane][9:0];
    assign hit_y = hit[lane][19:10];
    assign hit_t = hit[lane][27:20];

    // stage 1: differences, their magnitudes and the masks
    assign dx_fwd  = {1'b0, hit_x} - {1'b0, anchor_x_q};
    assign dx_back = anchor_x_q - hit_x;
    assign dy_fwd  = {1'b0, hit_y} - {1'b0, anchor_y_q};
    assign dy_back = anchor_y_q - hit_y;
    assign dt_fwd  = {1'b0, hit_t} - {1'b0, anchor_t_q};
    assign dt_back = anchor_t_q - hit_t;

    assign ax = dx_fwd[10] ? dx_back : dx_fwd[9:0];
    assign ay = dy_fwd[10] ? dy_back : dy_fwd[9:0];
    assign at = dt_fwd[8] ? dt_back : dt_fwd[7:0];

    // same sector or a forward neighbour: east, south-west, south, south-east
    assign sector_dx = {1'b0, hit_x[9:7]} - {1'b0, anchor_x_q[9:7]};
    assign sector_dy = {1'b0, hit_y[9:7]} - {1'b0, anchor_y_q[9:7]};
    assign neighbour = (sector_dy == 4'd0 && (sector_dx == 4'd0 || sector_dx == 4'd1))
                    || (sector_dy == 4'd1 && (sector_dx == 4'hF || sector_dx == 4'd0 || sector_dx == 4'd1));

    assign after = hit_rel[lane] > 9'(INDEX);

    // A pair further apart than 255 on either axis can never pass, so only
    // eight bits of each magnitude go on.
    assign test = hit_test[lane] && anchor_valid && after && neighbour
               && ax[9:8] == 2'b00 && ay[9:8] == 2'b00 && at <= time_win;

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage1_ax_q <= '0;
        stage1_ay_q <= '0;
        stage1_ok_q <= 1'b0;
      end else begin
        stage1_ax_q <= ax[7:0];
        stage1_ay_q <= ay[7:0];
        stage1_ok_q <= test;
      end
    end

    // Stage 2 forms the sum of both squares in one carry-save tree, which is
    // little deeper than one square and keeps 15 register bits per column.
    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage2_sum_q <= '0;
        stage2_ok_q  <= 1'b0;
      end else begin
        stage2_sum_q <= {9'd0, stage1_ax_q} * {9'd0, stage1_ax_q} + {9'd0, stage1_ay_q} * {9'd0, stage1_ay_q};
        stage2_ok_q  <= stage1_ok_q;
      end
    end

    // stage 3: compare with the separation window
    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage3_pass_q <= 1'b0;
      end else begin
        stage3_pass_q <= stage2_ok_q
                      && stage2_sum_q >= {1'b0, sep_min_sq}
                      && stage2_sum_q <= {1'b0, sep_max_sq};
      end
    end

    assign pass[lane] = stage3_pass_q;
  end

endmodule
