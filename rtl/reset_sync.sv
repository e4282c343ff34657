// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Sample the pin reset as data. These two flops have no reset of their own,
  // so assertion takes two clock edges as well as release.
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n;
    stage2_q <= stage1_q;
  end

  assign rst = stage2_q;

endmodule
