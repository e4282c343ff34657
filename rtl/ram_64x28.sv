// Delay line macro wrapper
module ram_64x28 (
  input  logic clk,
  input  logic read_en,
  input  logic write_en,
  input  logic [5:0] addr,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 u_macro (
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
