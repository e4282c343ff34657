// Simulation model of fakeram_32x46

// The kit's model ORs write data into the stored word and drives X on rd_out
// whenever ce_in is low, so a bank goes wrong once it is rewritten. This model
// overwrites on write, and rd_out holds data only in the cycle after a read,
// so logic that samples it late reads X.
module fakeram_32x46 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [4:0] addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [32];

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
