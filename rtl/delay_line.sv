// Sample and a priori delay line
module delay_line
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pipe_en,
  input  logic scan_en,
  input  logic stp_present,
  input  logic [7:0] stp_y0,
  input  logic [7:0] stp_y1,
  input  logic [5:0] stp_la0,
  input  logic [5:0] stp_la1,
  output logic [7:0] delayed_y0,
  output logic [7:0] delayed_y1,
  output logic [5:0] delayed_la0,
  output logic [5:0] delayed_la1
);

  // Read-issue distance in steps. Step n enters A0 at advance k and is
  // written here at advance k + 1. Its decision word is written to the banks
  // at k + 7, decoded at k + 135 - 2w (w its word in the epoch) and read from
  // the reorder buffer at k + 136, where it is pushed into the output FIFO
  // with its a priori LLRs. Its delayed word must therefore be read at
  // k + 135, the advance that writes step n + 134. 134 is not a multiple of
  // four, so that read never meets a write in one macro.
  localparam int READ_DISTANCE = 134;

  logic gclk;
  logic step_go;
  logic [7:0] read_index;
  logic [DELAY_WORD_WIDTH-1:0] write_word;
  logic [NUM_DELAY_RAMS-1:0] ram_write;
  logic [NUM_DELAY_RAMS-1:0] ram_read;
  logic [NUM_DELAY_RAMS-1:0][5:0] ram_addr;
  logic [NUM_DELAY_RAMS-1:0][DELAY_WORD_WIDTH-1:0] ram_data;
  logic [DELAY_WORD_WIDTH-1:0] macro_word;
  logic [DELAY_WORD_WIDTH-1:0] word;

  logic [7:0] write_index_q;
  logic [1:0] read_ram_q;
  logic macro_fresh_q;
  logic [DELAY_WORD_WIDTH-1:0] held_q;

  clock_gate u_cg (
    .clk(clk),
    .enable(pipe_en),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // count present steps
  assign step_go = pipe_en & ~rst & stp_present;
  assign read_index = write_index_q - 8'(READ_DISTANCE);
  assign write_word = {stp_la1, stp_la0, stp_y1, stp_y0};

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_index_q <= '0;
      read_ram_q <= '0;
    end else if (stp_present) begin
      write_index_q <= write_index_q + 8'd1;
      read_ram_q <= read_index[1:0];
    end
  end

  // spread the steps over the macros in turn
  for (genvar d = 0; d < NUM_DELAY_RAMS; d++) begin : g_ram
    assign ram_write[d] = step_go & (write_index_q[1:0] == 2'(d));
    assign ram_read[d] = step_go & (read_index[1:0] == 2'(d));
    assign ram_addr[d] = (write_index_q[1:0] == 2'(d)) ? write_index_q[7:2] : read_index[7:2];

    ram_64x28 u_ram (
      .clk(clk),
      .read_en(ram_read[d]),
      .write_en(ram_write[d]),
      .addr(ram_addr[d]),
      .write_data(write_word),
      .read_data(ram_data[d])
    );
  end

  // hold the read word until the next advance
  assign macro_word = ram_data[read_ram_q];
  assign word = macro_fresh_q ? macro_word : held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_fresh_q <= 1'b0;
      held_q <= '0;
    end else begin
      macro_fresh_q <= step_go;
      if (macro_fresh_q)
        held_q <= macro_word;
    end
  end

  assign delayed_y0 = word[7:0];
  assign delayed_y1 = word[15:8];
  assign delayed_la0 = word[21:16];
  assign delayed_la1 = word[27:22];

endmodule
