// Detector-ready flag
module ready_flag (
  input  logic clk,
  input  logic clear_n,
  output logic ready
);

  logic stage1_q;
  logic stage2_q;

  // The detector reset pin clears both flops at once, without a clock edge.
  // These are the only flops with an asynchronous clear, and they stay off
  // the scan chains.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign ready = stage2_q;

endmodule
