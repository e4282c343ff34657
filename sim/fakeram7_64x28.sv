// Simulation model of fakeram7_64x28

// The kit has no behavioural model of this macro, and its 32x46 model ORs
// writes and drives X whenever ce_in is low. This model, like the 32x46 one,
// overwrites on write, and rd_out holds data only in the cycle after a read,
// so logic that samples it late reads X.
module fakeram7_64x28 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  // The controls stay unknown until the reset has reached the logic, so an
  // unknown control is flagged only once they have been known.
  logic controls_known = 1'b0;

  always @(posedge clk) begin
    // flag unknown controls
    if ($isunknown(ce_in) || $isunknown(we_in)) begin
      if (controls_known)
        $error("%m: ce_in or we_in is unknown");
    end else begin
      controls_known <= 1'b1;
      if (ce_in && $isunknown(addr_in))
        $error("%m: addr_in is unknown in an access");
    end

    // write overwrites the word
    if (ce_in === 1'b1 && we_in === 1'b1)
      memory[addr_in] <= wd_in;

    // read data lasts one cycle
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
