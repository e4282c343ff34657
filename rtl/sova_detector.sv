// SOVA detector top level
module sova_detector #(
  parameter int WINDOW_BITS = 32
) (
  input  logic clk_det,
  input  logic rst_det_n,

  input  logic smp_valid,
  output logic smp_ready,
  input  logic [15:0] smp_data,
  input  logic smp_first,
  input  logic smp_last,

  input  logic apr_valid,
  output logic apr_ready,
  input  logic [11:0] apr_llr,

  output logic ext_valid,
  input  logic ext_ready,
  output logic [1:0] ext_bit,
  output logic [11:0] ext_llr,
  output logic ext_first,
  output logic ext_last,

  input  logic clk_cfg,
  input  logic rst_cfg_n,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [5:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic cfg_ack,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic rst_det;
  logic rst_cfg;
  logic rst_port;

  logic pipe_en;
  logic take_first;
  logic stp_present;
  logic stp_valid;
  logic stp_pad;
  logic stp_restart;
  logic stp_first;
  logic stp_last;
  logic stp_cw_end;
  logic stp_run_en;
  logic stp_copy;
  logic [7:0] stp_y0;
  logic [7:0] stp_y1;
  logic [5:0] stp_la0;
  logic [5:0] stp_la1;

  logic ctrl_apr_en;
  logic [7:1] cw_len;
  logic [3:0][5:0] cfg_tap;
  logic [1:0][5:0] cfg_pred;
  logic [2:0] cfg_shift;
  logic cfg_table_write;

  logic table_busy;
  logic table_waiting;
  logic active_copy;
  logic next_copy;
  logic [1:0][3:0][5:0] copy_taps;
  logic dw_present;
  logic [137:0] dw_word;
  logic [3:0] dw_prev_best;

  logic out_room;
  logic out_copy;
  logic out_copy_valid;
  logic last_out;
  logic err_update;
  logic [31:0] err_value;

  logic cw_end_event;
  logic sector_end_event;
  logic in_sector;
  logic pad_running;

  logic request;
  logic request_we;
  logic [5:0] request_addr;
  logic [15:0] request_wdata;
  logic acknowledge;
  logic [15:0] read_data;

  // synchronize the resets
  reset_sync u_reset_det (
    .clk(clk_det),
    .rst_n(rst_det_n),
    .rst(rst_det)
  );

  reset_sync u_reset_cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .rst(rst_cfg)
  );

  // reset the register port's clk_det side with its own pin
  reset_sync u_reset_port (
    .clk(clk_det),
    .rst_n(rst_cfg_n),
    .rst(rst_port)
  );

  // take inputs and pace the pipeline
  input_stage u_input (
    .clk(clk_det),
    .rst(rst_det),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .apr_valid(apr_valid),
    .apr_ready(apr_ready),
    .apr_llr(apr_llr),
    .ctrl_apr_en(ctrl_apr_en),
    .cw_len(cw_len),
    .table_busy(table_busy),
    .active_copy(active_copy),
    .next_copy(next_copy),
    .out_room(out_room),
    .last_out(last_out),
    .pipe_en(pipe_en),
    .take_first(take_first),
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
    .cw_end_event(cw_end_event),
    .sector_end_event(sector_end_event),
    .in_sector(in_sector),
    .pad_running(pad_running)
  );

  // compute branch metrics and ACS
  detector_front #(
    .WINDOW_BITS(WINDOW_BITS)
  ) u_front (
    .clk(clk_det),
    .rst(rst_det),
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
    .dw_present(dw_present),
    .dw_word(dw_word),
    .dw_prev_best(dw_prev_best)
  );

  // trace back and send outputs
  detector_back #(
    .WINDOW_BITS(WINDOW_BITS)
  ) u_back (
    .clk(clk_det),
    .rst(rst_det),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .dw_present(dw_present),
    .dw_word(dw_word),
    .dw_prev_best(dw_prev_best),
    .stp_present(stp_present),
    .stp_valid(stp_valid),
    .stp_y0(stp_y0),
    .stp_y1(stp_y1),
    .stp_la0(stp_la0),
    .stp_la1(stp_la1),
    .copy_taps(copy_taps),
    .ext_ready(ext_ready),
    .ext_valid(ext_valid),
    .ext_bit(ext_bit),
    .ext_llr(ext_llr),
    .ext_first(ext_first),
    .ext_last(ext_last),
    .out_room(out_room),
    .out_copy(out_copy),
    .out_copy_valid(out_copy_valid),
    .last_out(last_out),
    .err_update(err_update),
    .err_value(err_value)
  );

  // serve registers on clk_det
  register_file u_regs (
    .clk(clk_det),
    .rst(rst_det),
    .port_rst(rst_port),
    .request(request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .ctrl_apr_en(ctrl_apr_en),
    .cw_len(cw_len),
    .cfg_tap(cfg_tap),
    .cfg_pred(cfg_pred),
    .cfg_shift(cfg_shift),
    .cfg_table_write(cfg_table_write),
    .table_busy(table_busy),
    .table_waiting(table_waiting),
    .active_copy(active_copy),
    .in_sector(in_sector),
    .pad_running(pad_running),
    .cw_end_event(cw_end_event),
    .sector_end_event(sector_end_event),
    .err_update(err_update),
    .err_value(err_value)
  );

  // bridge the register port from clk_cfg
  register_bridge u_bridge (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .request(request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data)
  );

  // Drive the scan outputs low. The chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
