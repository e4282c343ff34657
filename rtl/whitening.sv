// Noise whitening of a sample pair
module whitening (
  input  logic clk,
  input  logic rst,
  input  logic [7:0] sample0,
  input  logic [7:0] sample1,
  input  logic [1:0][5:0] pred,
  output logic [14:0] whitened0,
  output logic [14:0] whitened1
);

  logic [7:0] previous0_q;
  logic [7:0] previous1_q;
  logic [14:0] whitened0_q;
  logic [14:0] whitened1_q;

  logic signed [7:0] current0;
  logic signed [7:0] current1;
  logic signed [7:0] history0;
  logic signed [7:0] history1;
  logic signed [5:0] pred1;
  logic signed [5:0] pred2;
  logic signed [13:0] product0_back1;
  logic signed [13:0] product0_back2;
  logic signed [13:0] product1_back1;
  logic signed [13:0] product1_back2;
  logic signed [14:0] scaled0;
  logic signed [14:0] scaled1;
  logic signed [14:0] sum0;
  logic signed [14:0] sum1;

  // take history from the step before
  assign current0 = sample0;
  assign current1 = sample1;
  assign history0 = previous0_q;
  assign history1 = previous1_q;
  assign pred1 = pred[0];
  assign pred2 = pred[1];

  // whiten as 32 y(k) - p1 y(k-1) - p2 y(k-2)
  assign product0_back1 = pred1 * history1;
  assign product0_back2 = pred2 * history0;
  assign product1_back1 = pred1 * current0;
  assign product1_back2 = pred2 * history1;
  assign scaled0 = {{2{current0[7]}}, current0, 5'd0};
  assign scaled1 = {{2{current1[7]}}, current1, 5'd0};
  assign sum0 = scaled0 - 15'(product0_back1) - 15'(product0_back2);
  assign sum1 = scaled1 - 15'(product1_back1) - 15'(product1_back2);

  always_ff @(posedge clk) begin
    if (rst) begin
      previous0_q <= '0;
      previous1_q <= '0;
      whitened0_q <= '0;
      whitened1_q <= '0;
    end else begin
      previous0_q <= sample0;
      previous1_q <= sample1;
      whitened0_q <= sum0;
      whitened1_q <= sum1;
    end
  end

  assign whitened0 = whitened0_q;
  assign whitened1 = whitened1_q;

endmodule
