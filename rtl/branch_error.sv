// Clamped error magnitudes of one bit
module branch_error
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [14:0] whitened,
  input  logic [2:0] shift,
  input  logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] table_entry,
  output logic [63:0][4:0] magnitude
);

  // limit |e| to 31
  function automatic logic [4:0] clamp_magnitude(input logic [11:0] error);
    logic in_range;
    logic [4:0] value;
    if (error[11]) begin
      in_range = (error[10:5] == 6'h3f) & (error[4:0] != 5'd0);
      value = 5'd0 - error[4:0];
    end else begin
      in_range = (error[10:5] == 6'h00);
      value = error[4:0];
    end
    return in_range ? value : 5'd31;
  endfunction

  logic signed [14:0] whitened_signed;
  logic signed [14:0] shifted;
  logic signed [11:0] scaled;
  logic [63:0][4:0] magnitude_d;
  logic [63:0][4:0] magnitude_q;

  // scale by s = shift + 4
  assign whitened_signed = whitened;
  assign shifted = (whitened_signed >>> 4) >>> shift;
  assign scaled = shifted[11:0];

  // One table entry gives the reference of q = {0, i} and, negated, that of
  // q = {1, ~i}, so both errors come from the same entry.
  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_entry
    logic [11:0] below;
    logic [11:0] above;

    assign below = scaled - table_entry[i];
    assign above = scaled + table_entry[i];
    assign magnitude_d[i] = clamp_magnitude(below);
    assign magnitude_d[63 - i] = clamp_magnitude(above);
  end

  always_ff @(posedge clk) begin
    if (rst)
      magnitude_q <= '0;
    else
      magnitude_q <= magnitude_d;
  end

  assign magnitude = magnitude_q;

endmodule
