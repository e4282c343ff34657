// Clock gates of the low-power revision, checked cycle by cycle
//
// Bound into the traceback banks and the delay line of the low-power
// revision's RTL beside the main testbench. Each gated macro clock must rise
// at every rising edge of clk_det whose enable before the edge was an access
// (or scan_en), and at no other: its rises are counted against the free
// clock's qualifying edges and compared at every falling edge. A gate whose
// enable is stuck, lost or not its macros' access fails the run.
`timescale 1ns/1ps

module lp_gate_check #(
  parameter int GATES = 1,
  parameter string UNIT = "unit"
) (
  input logic clk,
  input logic scan_en,
  input logic [GATES-1:0] gclk,
  input logic [GATES-1:0] access
);

  int unsigned expected [GATES];
  int unsigned seen [GATES];
  bit started = 1'b0;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    initial begin
      expected[g] = 0;
      seen[g] = 0;
    end

    // the gated clock's own rises
    always @(posedge gclk[g]) seen[g]++;

    // the rises that the enable before each free edge asks for
    always @(posedge clk) begin
      if ((access[g] | scan_en) === 1'b1)
        expected[g]++;
    end

    // compare once both have settled, from the first known enable on
    always @(negedge clk) begin
      if (!$isunknown({access[g], scan_en}))
        started <= 1'b1;
      if (started && seen[g] != expected[g])
        $fatal(1, "GATE CHECK FAIL %s gate %0d: %0d rises of its clock for %0d accesses",
               UNIT, g, seen[g], expected[g]);
    end
  end

endmodule

bind trace_banks lp_gate_check #(.GATES(4), .UNIT("bank")) u_gate_check (
  .clk(clk),
  .scan_en(scan_en),
  .gclk(bank_clk),
  .access(bank_read | bank_write)
);

bind delay_line lp_gate_check #(.GATES(2), .UNIT("delay pair")) u_gate_check (
  .clk(clk),
  .scan_en(scan_en),
  .gclk(pair_clk),
  .access({ram_read[1] | ram_write[1] | ram_read[3] | ram_write[3],
           ram_read[0] | ram_write[0] | ram_read[2] | ram_write[2]})
);
