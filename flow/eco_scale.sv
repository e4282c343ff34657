// Output LLR core of the ECO revision
// Inputs are the inverted outputs of the FIFO's scan flops, one lane at a time.
module llr_output_core (
  input  logic pointer_n,
  input  logic [1:0] decision_n,
  input  logic [1:0][5:0] difference_n,
  input  logic [1:0] sign_n,
  input  logic [1:0] top_n,
  input  logic [1:0] scale_n,
  output logic [5:0] extrinsic
);

  logic entry;
  logic decision;
  logic top;
  logic scale;
  logic [6:0] raw;
  logic signed [6:0] value;
  logic signed [6:0] limited;
  logic signed [8:0] scaled;

  // read the FIFO head
  assign entry = ~pointer_n;
  assign decision = ~decision_n[entry];
  assign top = ~top_n[entry];
  assign scale = ~scale_n[entry];
  assign raw = ~{sign_n[entry], difference_n[entry]};

  // Scale by 3/4 with ties away from zero: 3x plus 2, or plus 1 below zero,
  // then an arithmetic shift by two.
  assign scaled = (9'($signed(raw)) * 9'sd3 + (raw[6] ? 9'sd1 : 9'sd2)) >>> 2;

  always_comb begin
    value = $signed(raw);
    if (scale)
      value = scaled[6:0];
    if (value > 7'sd31)
      limited = 7'sd31;
    else if (value < -7'sd31)
      limited = -7'sd31;
    else
      limited = value;
    if (top && (decision ? limited > 7'sd0 : limited < 7'sd0))
      limited = 7'sd0;
  end

  assign extrinsic = limited[5:0];

endmodule
