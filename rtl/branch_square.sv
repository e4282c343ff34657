// Squared errors and a priori costs of one bit
module branch_square
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [63:0][4:0] magnitude,
  input  logic [5:0] cost_zero,
  input  logic [4:0] cost_one,
  output logic [63:0][BM_WIDTH-1:0] bit_metric
);

  // add the cost to the quarter square
  function automatic logic [BM_WIDTH-1:0] limited_metric(input logic [4:0] value, input logic [5:0] cost);
    logic [9:0] square;
    logic [BM_WIDTH-1:0] sum;
    square = 10'(value) * 10'(value);
    sum = square[8:2] + BM_WIDTH'(cost);
    if (value >= 5'd20 || sum >= BM_WIDTH'(BM_MAX))
      return BM_WIDTH'(BM_MAX);
    return sum;
  endfunction

  logic [63:0][BM_WIDTH-1:0] bit_metric_d;
  logic [63:0][BM_WIDTH-1:0] bit_metric_q;

  // pick the cost by the bit itself
  for (genvar q = 0; q < 64; q++) begin : g_pattern
    if (q % 2 == 1) begin : g_one
      assign bit_metric_d[q] = limited_metric(magnitude[q], {1'b0, cost_one});
    end else begin : g_zero
      assign bit_metric_d[q] = limited_metric(magnitude[q], cost_zero);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bit_metric_q <= '0;
    else
      bit_metric_q <= bit_metric_d;
  end

  assign bit_metric = bit_metric_q;

endmodule
