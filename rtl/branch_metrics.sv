// Branch metric pipeline, stages A1 to A4
module branch_metrics
  import sova_pkg::*;
(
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
  input  logic [1:0][1:0][5:0] copy_pred,
  input  logic [1:0][2:0] copy_shift,
  input  logic [1:0][TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_entry,
  input  logic [1:0][RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_raw,
  output logic bm_present,
  output logic bm_valid,
  output logic bm_restart,
  output logic bm_first,
  output logic bm_last,
  output logic bm_cw_end,
  output logic bm_run_en,
  output logic bm_copy,
  output logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric
);

  logic gclk;

  clock_gate u_cg (
    .clk(clk),
    .enable(pipe_en),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // carry the step bundle
  logic [3:1] present_q;
  logic [3:1] valid_q;
  logic [3:1] pad_q;
  logic [3:1] restart_q;
  logic [3:1] first_q;
  logic [3:1] last_q;
  logic [3:1] cw_end_q;
  logic [3:1] run_en_q;
  logic [3:1] copy_q;
  logic bm_present_q;
  logic bm_valid_q;
  logic bm_restart_q;
  logic bm_first_q;
  logic bm_last_q;
  logic bm_cw_end_q;
  logic bm_run_en_q;
  logic bm_copy_q;
  logic [5:0] la0_q;
  logic [5:0] la1_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      present_q <= '0;
      valid_q <= '0;
      pad_q <= '0;
      restart_q <= '0;
      first_q <= '0;
      last_q <= '0;
      cw_end_q <= '0;
      run_en_q <= '0;
      copy_q <= '0;
      bm_present_q <= 1'b0;
      bm_valid_q <= 1'b0;
      bm_restart_q <= 1'b0;
      bm_first_q <= 1'b0;
      bm_last_q <= 1'b0;
      bm_cw_end_q <= 1'b0;
      bm_run_en_q <= 1'b0;
      bm_copy_q <= 1'b0;
      la0_q <= '0;
      la1_q <= '0;
    end else begin
      present_q <= {present_q[2:1], stp_present};
      valid_q <= {valid_q[2:1], stp_valid};
      pad_q <= {pad_q[2:1], stp_pad};
      restart_q <= {restart_q[2:1], stp_restart};
      first_q <= {first_q[2:1], stp_first};
      last_q <= {last_q[2:1], stp_last};
      cw_end_q <= {cw_end_q[2:1], stp_cw_end};
      run_en_q <= {run_en_q[2:1], stp_run_en};
      copy_q <= {copy_q[2:1], stp_copy};
      bm_present_q <= present_q[3];
      bm_valid_q <= valid_q[3];
      bm_restart_q <= restart_q[3];
      bm_first_q <= first_q[3];
      bm_last_q <= last_q[3];
      bm_cw_end_q <= cw_end_q[3];
      bm_run_en_q <= run_en_q[3];
      bm_copy_q <= copy_q[3];
      la0_q <= stp_la0;
      la1_q <= stp_la1;
    end
  end

  // Whiten in A1. A sector's first step compares raw samples, because the
  // samples and bits before the sector are unknown.
  logic [1:0][5:0] step_pred;
  logic [14:0] whitened0;
  logic [14:0] whitened1;

  assign step_pred = stp_first ? '0 : copy_pred[stp_copy];

  whitening u_whitening (
    .clk(gclk),
    .rst(rst),
    .sample0(stp_y0),
    .sample1(stp_y1),
    .pred(step_pred),
    .whitened0(whitened0),
    .whitened1(whitened1)
  );

  // Select the table for A2, the raw one for a first step. The selects are
  // registered one-hot, so the late table path is a single and-or level.
  logic [3:0] table_select_q;
  logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] step_entry;

  always_ff @(posedge gclk) begin
    if (rst)
      table_select_q <= 4'b0001;
    else
      table_select_q <= {stp_first & stp_copy, stp_first & ~stp_copy, ~stp_first & stp_copy, ~stp_first & ~stp_copy};
  end

  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_step_entry
    assign step_entry[i] = ({TABLE_WIDTH{table_select_q[0]}} & copy_entry[0][i])
                         | ({TABLE_WIDTH{table_select_q[1]}} & copy_entry[1][i])
                         | ({TABLE_WIDTH{table_select_q[2]}} & copy_raw[0][i % RAW_ENTRIES])
                         | ({TABLE_WIDTH{table_select_q[3]}} & copy_raw[1][i % RAW_ENTRIES]);
  end

  // find the errors in A2
  logic [63:0][4:0] magnitude0;
  logic [63:0][4:0] magnitude1;

  branch_error u_error0 (
    .clk(gclk),
    .rst(rst),
    .whitened(whitened0),
    .shift(copy_shift[copy_q[1]]),
    .table_entry(step_entry),
    .magnitude(magnitude0)
  );

  branch_error u_error1 (
    .clk(gclk),
    .rst(rst),
    .whitened(whitened1),
    .shift(copy_shift[copy_q[1]]),
    .table_entry(step_entry),
    .magnitude(magnitude1)
  );

  // charge a priori costs
  logic [5:0] cost0_zero_q;
  logic [4:0] cost0_one_q;
  logic [5:0] cost1_zero_q;
  logic [4:0] cost1_one_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cost0_zero_q <= '0;
      cost0_one_q <= '0;
      cost1_zero_q <= '0;
      cost1_one_q <= '0;
    end else begin
      cost0_zero_q <= la0_q[5] ? 6'd0 - la0_q : 6'd0;
      cost0_one_q <= la0_q[5] ? 5'd0 : la0_q[4:0];
      cost1_zero_q <= la1_q[5] ? 6'd0 - la1_q : 6'd0;
      cost1_one_q <= la1_q[5] ? 5'd0 : la1_q[4:0];
    end
  end

  // square in A3
  logic [63:0][BM_WIDTH-1:0] bit_metric0;
  logic [63:0][BM_WIDTH-1:0] bit_metric1;

  branch_square u_square0 (
    .clk(gclk),
    .rst(rst),
    .magnitude(magnitude0),
    .cost_zero(cost0_zero_q),
    .cost_one(cost0_one_q),
    .bit_metric(bit_metric0)
  );

  branch_square u_square1 (
    .clk(gclk),
    .rst(rst),
    .magnitude(magnitude1),
    .cost_zero(cost1_zero_q),
    .cost_one(cost1_one_q),
    .bit_metric(bit_metric1)
  );

  // sum the branches in A4, zero for a pad or an empty stage
  branch_sum u_sum (
    .clk(gclk),
    .rst(rst),
    .zero(pad_q[3] | ~present_q[3]),
    .bit_metric0(bit_metric0),
    .bit_metric1(bit_metric1),
    .branch_metric(branch_metric)
  );

  assign bm_present = bm_present_q;
  assign bm_valid = bm_valid_q;
  assign bm_restart = bm_restart_q;
  assign bm_first = bm_first_q;
  assign bm_last = bm_last_q;
  assign bm_cw_end = bm_cw_end_q;
  assign bm_run_en = bm_run_en_q;
  assign bm_copy = bm_copy_q;

endmodule
