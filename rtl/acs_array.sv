// Add-compare-select array and decision words
module acs_array
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic pipe_en,
  input  logic scan_en,
  input  logic bm_present,
  input  logic bm_valid,
  input  logic bm_restart,
  input  logic bm_first,
  input  logic bm_last,
  input  logic bm_cw_end,
  input  logic bm_run_en,
  input  logic bm_copy,
  input  logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric,
  output logic dw_present,
  output logic [WORD_WIDTH-1:0] dw_word,
  output logic [3:0] dw_prev_best
);

  // index branch P by state, candidate and choice
  function automatic int branch_index(input int s, input int c, input int d);
    return ((d & 1) << 6) | (((d >> 1) & 1) << 5) | ((c & 1) << 4) | (((c >> 1) & 1) << 3)
         | (((s >> 1) & 1) << 2) | (((s >> 2) & 1) << 1) | ((s >> 3) & 1);
  endfunction

  logic gclk;

  clock_gate u_cg (
    .clk(clk),
    .enable(pipe_en),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  logic [NUM_STATES-1:0][PM_WIDTH-1:0] source_metric;
  logic [NUM_STATES-1:0][3:0] source_select;
  logic [NUM_STATES-1:0] source_alive;
  logic [NUM_STATES-1:0][PM_WIDTH-1:0] path_metric;
  logic [NUM_STATES-1:0] alive;
  logic [NUM_STATES-1:0][RECORD_WIDTH-1:0] record;

  // connect the state slices
  for (genvar s = 0; s < NUM_STATES; s++) begin : g_state
    logic [3:0][3:0][BM_WIDTH-1:0] state_branch;
    logic [3:0][PM_WIDTH-1:0] predecessor_metric;
    logic [3:0][3:0] predecessor_select;
    logic [3:0] predecessor_alive;

    for (genvar c = 0; c < 4; c++) begin : g_candidate
      localparam logic [3:0] PREDECESSOR = predecessor(4'(s), 2'(c));

      assign predecessor_metric[c] = source_metric[PREDECESSOR];
      assign predecessor_select[c] = source_select[PREDECESSOR];
      assign predecessor_alive[c] = source_alive[PREDECESSOR];

      for (genvar d = 0; d < 4; d++) begin : g_choice
        assign state_branch[c][d] = branch_metric[branch_index(s, c, d)];
      end
    end

    acs_state #(
      .STATE(s)
    ) u_state (
      .clk(gclk),
      .rst(rst),
      .restart(bm_restart),
      .run_en(bm_run_en),
      .cw_end(bm_cw_end),
      .branch_metric(state_branch),
      .predecessor_metric(predecessor_metric),
      .predecessor_select(predecessor_select),
      .predecessor_alive(predecessor_alive),
      .source_metric(source_metric[s]),
      .source_select(source_select[s]),
      .source_alive(source_alive[s]),
      .path_metric(path_metric[s]),
      .alive(alive[s]),
      .record(record[s])
    );
  end

  // track the best state
  logic [3:0] best_next;
  logic [2:0][RECORD_WIDTH-1:0] end_entry;

  best_state u_best (
    .clk(gclk),
    .rst(rst),
    .path_metric(path_metric),
    .alive(alive),
    .best_next(best_next),
    .end_entry(end_entry),
    .best(dw_prev_best)
  );

  // carry the step bundle
  logic acs_present_q;
  logic acs_valid_q;
  logic acs_restart_q;
  logic acs_first_q;
  logic acs_last_q;
  logic acs_copy_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      acs_present_q <= 1'b0;
      acs_valid_q <= 1'b0;
      acs_restart_q <= 1'b0;
      acs_first_q <= 1'b0;
      acs_last_q <= 1'b0;
      acs_copy_q <= 1'b0;
    end else begin
      acs_present_q <= bm_present;
      acs_valid_q <= bm_valid;
      acs_restart_q <= bm_restart;
      acs_first_q <= bm_first;
      acs_last_q <= bm_last;
      acs_copy_q <= bm_copy;
    end
  end

  // register the decision word
  logic dw_present_q;
  logic [NUM_STATES-1:0][RECORD_WIDTH-1:0] dw_records_q;
  logic dw_valid_q;
  logic dw_restart_q;
  logic dw_last_q;
  logic dw_first_q;
  logic [3:0] dw_state_q;
  logic dw_copy_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      dw_present_q <= 1'b0;
      dw_records_q <= '0;
      dw_valid_q <= 1'b0;
      dw_restart_q <= 1'b0;
      dw_last_q <= 1'b0;
      dw_first_q <= 1'b0;
      dw_state_q <= '0;
      dw_copy_q <= 1'b0;
    end else begin
      dw_present_q <= acs_present_q;
      // A restart word carries the end entries in place of records 0 to 2,
      // which no pass reads there.
      dw_records_q[NUM_STATES-1:3] <= record[NUM_STATES-1:3];
      dw_records_q[2:0] <= acs_restart_q ? end_entry : record[2:0];
      dw_valid_q <= acs_valid_q;
      dw_restart_q <= acs_restart_q;
      dw_last_q <= acs_last_q;
      dw_first_q <= acs_first_q;
      dw_state_q <= acs_restart_q ? best_next : 4'd0;
      dw_copy_q <= acs_copy_q;
    end
  end

  assign dw_present = dw_present_q;
  assign dw_word[BIT_VALID-1:0] = dw_records_q;
  assign dw_word[BIT_VALID] = dw_valid_q;
  assign dw_word[BIT_RESTART] = dw_restart_q;
  assign dw_word[BIT_LAST] = dw_last_q;
  assign dw_word[BIT_FIRST] = dw_first_q;
  assign dw_word[BIT_STATE_LO+3:BIT_STATE_LO] = dw_state_q;
  assign dw_word[BIT_COPY] = dw_copy_q;
  assign dw_word[WORD_WIDTH-1] = 1'b0;

endmodule
