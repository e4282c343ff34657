// Radix-4 branch metrics
module branch_sum
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic zero,
  input  logic [63:0][BM_WIDTH-1:0] bit_metric0,
  input  logic [63:0][BM_WIDTH-1:0] bit_metric1,
  output logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric
);

  localparam logic [BM_WIDTH:0] SUM_LIMIT = (BM_WIDTH + 1)'(BM_MAX);

  logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric_d;
  logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric_q;

  // add the two bit metrics
  for (genvar p = 0; p < NUM_BRANCHES; p++) begin : g_branch
    logic [BM_WIDTH:0] sum;

    assign sum = {1'b0, bit_metric0[p >> 1]} + {1'b0, bit_metric1[p % 64]};

    always_comb begin
      if (zero)
        branch_metric_d[p] = '0;
      else if (sum >= SUM_LIMIT)
        branch_metric_d[p] = BM_WIDTH'(BM_MAX);
      else
        branch_metric_d[p] = sum[BM_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      branch_metric_q <= '0;
    else
      branch_metric_q <= branch_metric_d;
  end

  assign branch_metric = branch_metric_q;

endmodule
