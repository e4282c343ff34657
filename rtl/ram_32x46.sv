// Traceback macro wrapper
module ram_32x46 (
  input  logic clk,
  input  logic read_en,
  input  logic write_en,
  input  logic [4:0] addr,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_macro (
    .clk(clk),
    .ce_in(read_en | write_en),
    .we_in(write_en),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // check one access a cycle, leaving unknowns to the macro model
  always @(posedge clk) begin
    assert ((read_en & write_en) !== 1'b1);
  end

endmodule
