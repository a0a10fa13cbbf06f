// Chain-return channel with skid stages

module rrf_chain_channel #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES:0]            valid;
  logic [STAGES:0]            ready;
  logic [STAGES:0][WIDTH-1:0] data;

  assign valid[0]      = in_valid;
  assign data[0]       = in_data;
  assign in_ready      = ready[0];
  assign out_valid     = valid[STAGES];
  assign out_data      = data[STAGES];
  assign ready[STAGES] = out_ready;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic             main_valid_q;
    logic [WIDTH-1:0] main_data_q;
    logic             skid_valid_q;
    logic [WIDTH-1:0] skid_data_q;
    logic             take;
    logic             drain;

    // ready is a register output, so a stall reaches back one stage a cycle
    assign take  = valid[s] & ~skid_valid_q;
    assign drain = ~main_valid_q | ready[s+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid_q <= 1'b0;
        main_data_q  <= '0;
        skid_valid_q <= 1'b0;
        skid_data_q  <= '0;
      end else if (drain) begin
        if (skid_valid_q) begin
          main_valid_q <= 1'b1;
          main_data_q  <= skid_data_q;
          skid_valid_q <= 1'b0;
        end else begin
          main_valid_q <= take;
          main_data_q  <= data[s];
        end
      end else if (take) begin
        skid_valid_q <= 1'b1;
        skid_data_q  <= data[s];
      end
    end

    assign ready[s]   = ~skid_valid_q;
    assign valid[s+1] = main_valid_q;
    assign data[s+1]  = main_data_q;
  end

endmodule
