// Traceback banks and pass schedule
module trace_banks
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pipe_en,
  input  logic scan_en,
  input  logic dw_present,
  input  logic [WORD_WIDTH-1:0] dw_word,
  output logic [1:0] pass_start,
  output logic [1:0] read_issue,
  output logic [1:0] read_decode,
  output logic [1:0][1:0] read_bank,
  output logic [4:0] read_word,
  output logic [NUM_BANKS-1:0][WORD_WIDTH-1:0] bank_data
);

  logic gclk;
  logic step_go;
  logic [1:0] write_bank;
  logic [4:0] write_word;
  logic [1:0] converge_bank;
  logic [1:0] decode_bank;
  logic converge_live;
  logic decode_live;
  logic [NUM_BANKS-1:0] bank_write;
  logic [NUM_BANKS-1:0] bank_read;
  logic [NUM_BANKS-1:0][4:0] bank_addr;

  logic [6:0] step_q;
  logic [1:0] epochs_q;

  clock_gate u_cg (
    .clk(clk),
    .enable(pipe_en),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // count written steps and finished epochs
  assign step_go = pipe_en & ~rst & dw_present;
  assign write_bank = step_q[6:5];
  assign write_word = step_q[4:0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      step_q <= '0;
      epochs_q <= '0;
    end else if (dw_present) begin
      step_q <= step_q + 7'd1;
      if (write_word == 5'd31 && epochs_q != 2'd3)
        epochs_q <= epochs_q + 2'd1;
    end
  end

  // The pass of epoch e converges bank e while epoch e + 1 is written and
  // decodes bank e - 1 while epoch e + 2 is written. Decoding starts with the
  // pass of epoch 1, so no read ever meets a word not written since reset.
  assign converge_live = epochs_q != 2'd0;
  assign decode_live = epochs_q == 2'd3;
  assign converge_bank = write_bank - 2'd1;
  assign decode_bank = write_bank + 2'd1;
  assign read_word = ~write_word;

  // give each engine its role, engine e mod 2 running the pass of epoch e
  for (genvar g = 0; g < 2; g++) begin : g_role
    assign read_decode[g] = write_bank[0] == 1'(g);
    assign read_issue[g] = step_go & (read_decode[g] ? decode_live : converge_live);
    assign read_bank[g] = read_decode[g] ? decode_bank : converge_bank;
    assign pass_start[g] = step_go & converge_live & ~read_decode[g] & (write_word == 5'd0);
  end

  // drive the bank accesses
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign bank_write[b] = step_go & (write_bank == 2'(b));
    assign bank_read[b] = step_go & ((converge_live & (converge_bank == 2'(b))) | (decode_live & (decode_bank == 2'(b))));
    assign bank_addr[b] = (write_bank == 2'(b)) ? write_word : read_word;

    for (genvar s = 0; s < BANK_SLICES; s++) begin : g_slice
      ram_32x46 u_ram (
        .clk(clk),
        .read_en(bank_read[b]),
        .write_en(bank_write[b]),
        .addr(bank_addr[b]),
        .write_data(dw_word[s*SLICE_WIDTH +: SLICE_WIDTH]),
        .read_data(bank_data[b][s*SLICE_WIDTH +: SLICE_WIDTH])
      );
    end
  end

endmodule
