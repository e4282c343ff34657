// Detector back end
module detector_back
  import sova_pkg::*;
#(
  parameter int WINDOW_BITS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic pipe_en,
  input  logic scan_en,
  input  logic dw_present,
  input  logic [137:0] dw_word,
  input  logic [3:0] dw_prev_best,
  input  logic stp_present,
  input  logic stp_valid,
  input  logic [7:0] stp_y0,
  input  logic [7:0] stp_y1,
  input  logic [5:0] stp_la0,
  input  logic [5:0] stp_la1,
  input  logic [1:0][3:0][5:0] copy_taps,
  input  logic ext_ready,
  output logic ext_valid,
  output logic [1:0] ext_bit,
  output logic [11:0] ext_llr,
  output logic ext_first,
  output logic ext_last,
  output logic out_room,
  output logic out_copy,
  output logic out_copy_valid,
  output logic last_out,
  output logic err_update,
  output logic [31:0] err_value
);

  localparam int ENTRY_WIDTH = 12;

  logic [1:0] pass_start;
  logic [1:0] read_issue;
  logic [1:0] read_decode;
  logic [1:0][1:0] read_bank;
  logic [4:0] read_word;
  logic [NUM_BANKS-1:0][WORD_WIDTH-1:0] bank_data;

  logic [1:0] result_present;
  logic [1:0][ENTRY_WIDTH-1:0] result;
  logic decoded;
  logic [ENTRY_WIDTH-1:0] decoded_step;

  logic step_present;
  logic [ENTRY_WIDTH-1:0] step;
  logic [1:0] step_bits;
  logic [1:0][CODE_WIDTH-1:0] step_codes;
  logic step_valid;
  logic step_first;
  logic step_last;
  logic step_copy;
  logic step_push;

  logic [7:0] delayed_y0;
  logic [7:0] delayed_y1;
  logic [5:0] delayed_la0;
  logic [5:0] delayed_la1;

  trace_banks u_banks (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .dw_present(dw_present),
    .dw_word(dw_word),
    .pass_start(pass_start),
    .read_issue(read_issue),
    .read_decode(read_decode),
    .read_bank(read_bank),
    .read_word(read_word),
    .bank_data(bank_data)
  );

  // two pass engines, one converging while the other decodes
  for (genvar g = 0; g < 2; g++) begin : g_engine
    pass_engine #(
      .WINDOW_BITS(WINDOW_BITS)
    ) u_engine (
      .clk(clk),
      .rst(rst),
      .pipe_en(pipe_en),
      .scan_en(scan_en),
      .pass_start(pass_start[g]),
      .start_state(dw_prev_best),
      .read_issue(read_issue[g]),
      .read_decode(read_decode[g]),
      .read_bank(read_bank[g]),
      .read_word(read_word),
      .bank_data(bank_data),
      .result_present(result_present[g]),
      .result_bits(result[g][1:0]),
      .result_codes(result[g][7:2]),
      .result_valid(result[g][8]),
      .result_first(result[g][9]),
      .result_last(result[g][10]),
      .result_copy(result[g][11])
    );
  end

  // take the decoding engine's step
  assign decoded = |result_present;
  assign decoded_step = result_present[1] ? result[1] : result[0];

  reorder_buffer #(
    .ENTRY_WIDTH(ENTRY_WIDTH)
  ) u_reorder (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .write(decoded),
    .write_data(decoded_step),
    .read_present(step_present),
    .read_data(step)
  );

  assign step_bits = step[1:0];
  assign step_codes = step[7:2];
  assign step_valid = step[8];
  assign step_first = step[9];
  assign step_last = step[10];
  assign step_copy = step[11];

  delay_line u_delay (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .stp_present(stp_present),
    .stp_y0(stp_y0),
    .stp_y1(stp_y1),
    .stp_la0(stp_la0),
    .stp_la1(stp_la1),
    .delayed_y0(delayed_y0),
    .delayed_y1(delayed_y1),
    .delayed_la0(delayed_la0),
    .delayed_la1(delayed_la1)
  );

  output_stage u_output (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .step_present(step_present),
    .step_bits(step_bits),
    .step_codes(step_codes),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_last(step_last),
    .step_copy(step_copy),
    .delayed_la0(delayed_la0),
    .delayed_la1(delayed_la1),
    .ext_ready(ext_ready),
    .step_push(step_push),
    .ext_valid(ext_valid),
    .ext_bit(ext_bit),
    .ext_llr(ext_llr),
    .ext_first(ext_first),
    .ext_last(ext_last),
    .out_room(out_room),
    .out_copy(out_copy),
    .out_copy_valid(out_copy_valid),
    .last_out(last_out)
  );

  error_monitor u_monitor (
    .clk(clk),
    .rst(rst),
    .step_push(step_push),
    .step_bits(step_bits),
    .step_first(step_first),
    .step_last(step_last),
    .step_copy(step_copy),
    .delayed_y0(delayed_y0),
    .delayed_y1(delayed_y1),
    .copy_taps(copy_taps),
    .err_update(err_update),
    .err_value(err_value)
  );

endmodule
