// Decode reorder buffer
module reorder_buffer
  import sova_pkg::*;
#(
  parameter int ENTRY_WIDTH = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic pipe_en,
  input  logic scan_en,
  input  logic write,
  input  logic [ENTRY_WIDTH-1:0] write_data,
  output logic read_present,
  output logic [ENTRY_WIDTH-1:0] read_data
);

  logic gclk;
  logic [4:0] address;

  logic [4:0] time_q;
  logic ascending_q;
  logic filled_q;
  logic [EPOCH_WORDS-1:0][ENTRY_WIDTH-1:0] entry_q;

  clock_gate u_cg (
    .clk(clk),
    .enable(pipe_en),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // The decode half yields words 31 down to 0. Each entry is read and then
  // rewritten in the same advance, so the address order flips every epoch.
  assign address = ascending_q ? time_q : ~time_q;
  assign read_data = entry_q[address];
  assign read_present = write & filled_q;

  // step through the epoch
  always_ff @(posedge gclk) begin
    if (rst) begin
      time_q <= '0;
      ascending_q <= 1'b0;
      filled_q <= 1'b0;
    end else if (write) begin
      time_q <= time_q + 5'd1;
      if (time_q == 5'd31) begin
        ascending_q <= ~ascending_q;
        filled_q <= 1'b1;
      end
    end
  end

  // store the decoded step
  always_ff @(posedge gclk) begin
    if (rst)
      entry_q <= '0;
    else if (write)
      entry_q[address] <= write_data;
  end

endmodule
