// Detector front: table, branch metrics, ACS and decision words
module detector_front
  import sova_pkg::*;
#(
  parameter int WINDOW_BITS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic pipe_en,
  input  logic scan_en,
  input  logic stp_present,
  input  logic stp_valid,
  input  logic stp_pad,
  input  logic stp_restart,
  input  logic stp_first,
  input  logic stp_last,
  input  logic stp_cw_end,
  input  logic stp_run_en,
  input  logic stp_copy,
  input  logic [7:0] stp_y0,
  input  logic [7:0] stp_y1,
  input  logic [5:0] stp_la0,
  input  logic [5:0] stp_la1,
  input  logic [3:0][5:0] cfg_tap,
  input  logic [1:0][5:0] cfg_pred,
  input  logic [2:0] cfg_shift,
  input  logic cfg_table_write,
  input  logic take_first,
  input  logic out_copy,
  input  logic out_copy_valid,
  output logic table_busy,
  output logic table_waiting,
  output logic active_copy,
  output logic next_copy,
  output logic [1:0][3:0][5:0] copy_taps,
  output logic dw_present,
  output logic [WORD_WIDTH-1:0] dw_word,
  output logic [3:0] dw_prev_best
);

  logic [1:0][1:0][5:0] copy_pred;
  logic [1:0][2:0] copy_shift;
  logic [1:0][TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_entry;
  logic [1:0][RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_raw;

  target_table u_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_tap(cfg_tap),
    .cfg_pred(cfg_pred),
    .cfg_shift(cfg_shift),
    .cfg_table_write(cfg_table_write),
    .take_first(take_first),
    .out_copy(out_copy),
    .out_copy_valid(out_copy_valid),
    .table_busy(table_busy),
    .table_waiting(table_waiting),
    .active_copy(active_copy),
    .next_copy(next_copy),
    .copy_taps(copy_taps),
    .copy_pred(copy_pred),
    .copy_shift(copy_shift),
    .copy_entry(copy_entry),
    .copy_raw(copy_raw)
  );

  logic bm_present;
  logic bm_valid;
  logic bm_restart;
  logic bm_first;
  logic bm_last;
  logic bm_cw_end;
  logic bm_run_en;
  logic bm_copy;
  logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric;

  branch_metrics u_metrics (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .stp_present(stp_present),
    .stp_valid(stp_valid),
    .stp_pad(stp_pad),
    .stp_restart(stp_restart),
    .stp_first(stp_first),
    .stp_last(stp_last),
    .stp_cw_end(stp_cw_end),
    .stp_run_en(stp_run_en),
    .stp_copy(stp_copy),
    .stp_y0(stp_y0),
    .stp_y1(stp_y1),
    .stp_la0(stp_la0),
    .stp_la1(stp_la1),
    .copy_pred(copy_pred),
    .copy_shift(copy_shift),
    .copy_entry(copy_entry),
    .copy_raw(copy_raw),
    .bm_present(bm_present),
    .bm_valid(bm_valid),
    .bm_restart(bm_restart),
    .bm_first(bm_first),
    .bm_last(bm_last),
    .bm_cw_end(bm_cw_end),
    .bm_run_en(bm_run_en),
    .bm_copy(bm_copy),
    .branch_metric(branch_metric)
  );

  acs_array u_acs (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .bm_present(bm_present),
    .bm_valid(bm_valid),
    .bm_restart(bm_restart),
    .bm_first(bm_first),
    .bm_last(bm_last),
    .bm_cw_end(bm_cw_end),
    .bm_run_en(bm_run_en),
    .bm_copy(bm_copy),
    .branch_metric(branch_metric),
    .dw_present(dw_present),
    .dw_word(dw_word),
    .dw_prev_best(dw_prev_best)
  );

endmodule
