// Input stage and pipeline control
module input_stage (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic smp_valid,
  output logic smp_ready,
  input  logic [15:0] smp_data,
  input  logic smp_first,
  input  logic smp_last,
  input  logic apr_valid,
  output logic apr_ready,
  input  logic [11:0] apr_llr,

  input  logic ctrl_apr_en,
  input  logic [7:1] cw_len,

  input  logic table_busy,
  input  logic active_copy,
  input  logic next_copy,
  input  logic out_room,
  input  logic last_out,

  output logic pipe_en,
  output logic take_first,

  output logic stp_present,
  output logic stp_valid,
  output logic stp_pad,
  output logic stp_restart,
  output logic stp_first,
  output logic stp_last,
  output logic stp_cw_end,
  output logic stp_run_en,
  output logic stp_copy,
  output logic [7:0] stp_y0,
  output logic [7:0] stp_y1,
  output logic [5:0] stp_la0,
  output logic [5:0] stp_la1,

  output logic cw_end_event,
  output logic sector_end_event,
  output logic in_sector,
  output logic pad_running
);

  logic gclk;

  logic smp_push;
  logic smp_head_load;
  logic smp_tail_load;
  logic smp_head_valid_q;
  logic smp_tail_valid_q;
  logic [17:0] smp_head_q;
  logic [17:0] smp_tail_q;

  logic apr_push;
  logic apr_pop;
  logic apr_head_load;
  logic apr_tail_load;
  logic apr_head_valid_q;
  logic apr_tail_valid_q;
  logic [11:0] apr_head_q;
  logic [11:0] apr_tail_q;

  logic head_first;
  logic head_last;
  logic apr_needed;
  logic real_ready;
  logic pad_due;
  logic advance;
  logic take_real;
  logic take_pad;
  logic next_cw_end;
  logic pad_end;
  logic [6:0] cw_half;
  logic [5:0] next_position;

  logic after_last_q;
  logic run_apr_en_q;
  logic [5:0] cw_end_position_q;
  logic [5:0] position_q;
  logic pad_run_q;
  logic [4:0] step_index_q;
  logic [2:0] lasts_pending_q;
  logic in_sector_q;
  logic cw_end_event_q;
  logic sector_end_event_q;

  logic stp_present_q;
  logic stp_valid_q;
  logic stp_pad_q;
  logic stp_restart_q;
  logic stp_first_q;
  logic stp_last_q;
  logic stp_cw_end_q;
  logic stp_run_en_q;
  logic stp_copy_q;
  logic [7:0] stp_y0_q;
  logic [7:0] stp_y1_q;
  logic [5:0] stp_la0_q;
  logic [5:0] stp_la1_q;

  // buffer sample pairs
  assign smp_ready = ~rst & ~smp_tail_valid_q;
  assign smp_push = smp_valid & smp_ready;
  assign smp_head_load = take_real ? (smp_tail_valid_q | smp_push) : (smp_push & ~smp_head_valid_q);
  assign smp_tail_load = ~take_real & smp_push & smp_head_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_head_valid_q <= 1'b0;
      smp_tail_valid_q <= 1'b0;
    end else begin
      if (take_real | smp_head_load)
        smp_head_valid_q <= smp_head_load;
      if (take_real | smp_tail_load)
        smp_tail_valid_q <= smp_tail_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_head_q <= '0;
      smp_tail_q <= '0;
    end else begin
      if (smp_head_load)
        smp_head_q <= smp_tail_valid_q ? smp_tail_q : {smp_last, smp_first, smp_data};
      if (smp_tail_load)
        smp_tail_q <= {smp_last, smp_first, smp_data};
    end
  end

  // buffer a priori pairs
  assign apr_ready = ~rst & ~apr_tail_valid_q & (run_apr_en_q | ctrl_apr_en);
  assign apr_push = apr_valid & apr_ready;
  assign apr_pop = take_real & apr_needed;
  assign apr_head_load = apr_pop ? (apr_tail_valid_q | apr_push) : (apr_push & ~apr_head_valid_q);
  assign apr_tail_load = ~apr_pop & apr_push & apr_head_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      apr_head_valid_q <= 1'b0;
      apr_tail_valid_q <= 1'b0;
    end else begin
      if (apr_pop | apr_head_load)
        apr_head_valid_q <= apr_head_load;
      if (apr_pop | apr_tail_load)
        apr_tail_valid_q <= apr_tail_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apr_head_q <= '0;
      apr_tail_q <= '0;
    end else begin
      if (apr_head_load)
        apr_head_q <= apr_tail_valid_q ? apr_tail_q : apr_llr;
      if (apr_tail_load)
        apr_tail_q <= apr_llr;
    end
  end

  // classify the waiting pair
  assign head_first = smp_head_q[16] | after_last_q;
  assign head_last = smp_head_q[17];
  assign apr_needed = head_first ? ctrl_apr_en : run_apr_en_q;
  assign real_ready = smp_head_valid_q & (~apr_needed | apr_head_valid_q) & ~(head_first & table_busy);

  // Pad whenever the waiting first pair cannot go, so that a repeat pass
  // waiting for a priori LLRs never holds back the sector before it.
  assign pad_due = pad_run_q & ~real_ready;

  // decide the advance from registers
  assign take_real = ~rst & out_room & real_ready;
  assign take_pad = ~rst & out_room & pad_due;
  assign advance = take_real | take_pad;
  assign pipe_en = advance | rst;
  assign take_first = take_real & head_first;

  // find the codeword end
  assign next_cw_end = head_last | (~head_first & (position_q == cw_end_position_q));
  assign next_position = next_cw_end ? 6'd0 : (head_first ? 6'd1 : position_q + 6'd1);

  // limit the codeword length
  always_comb begin
    if (cw_len[7:1] < 7'd20)
      cw_half = 7'd20;
    else if (cw_len[7:1] > 7'd64)
      cw_half = 7'd64;
    else
      cw_half = cw_len[7:1];
  end

  // take the running settings
  always_ff @(posedge clk) begin
    if (rst) begin
      run_apr_en_q <= 1'b0;
      cw_end_position_q <= 6'd63;
    end else if (take_first) begin
      run_apr_en_q <= ctrl_apr_en;
      cw_end_position_q <= 6'(cw_half - 7'd1);
    end
  end

  // track sector and codeword
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last_q <= 1'b1;
      in_sector_q <= 1'b0;
      position_q <= '0;
    end else if (take_real) begin
      after_last_q <= head_last;
      in_sector_q <= ~head_last;
      position_q <= next_position;
    end
  end

  // End the pad run after a pad step that fills word 31 of an epoch once no
  // sector's last step is still on its way to the output FIFO. A last_out
  // pulse in the cycle of the pad step counts.
  assign pad_end = (step_index_q == 5'd31) & (lasts_pending_q == {2'd0, last_out});

  always_ff @(posedge clk) begin
    if (rst)
      pad_run_q <= 1'b0;
    else if (take_real)
      pad_run_q <= head_last;
    else if (take_pad & pad_end)
      pad_run_q <= 1'b0;
  end

  // count steps modulo an epoch
  always_ff @(posedge clk) begin
    if (rst)
      step_index_q <= '0;
    else if (advance)
      step_index_q <= step_index_q + 5'd1;
  end

  // count last steps in flight
  always_ff @(posedge clk) begin
    if (rst)
      lasts_pending_q <= '0;
    else
      lasts_pending_q <= lasts_pending_q + {2'd0, take_real & head_last} - {2'd0, last_out};
  end

  // flag counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_end_event_q <= 1'b0;
      sector_end_event_q <= 1'b0;
    end else begin
      cw_end_event_q <= take_real & next_cw_end;
      sector_end_event_q <= take_real & head_last;
    end
  end

  // load input register A0
  clock_gate u_cg (
    .clk(clk),
    .enable(pipe_en),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      stp_present_q <= 1'b0;
      stp_valid_q <= 1'b0;
      stp_pad_q <= 1'b0;
      stp_restart_q <= 1'b0;
      stp_first_q <= 1'b0;
      stp_last_q <= 1'b0;
      stp_cw_end_q <= 1'b0;
      stp_run_en_q <= 1'b0;
      stp_copy_q <= 1'b0;
      stp_y0_q <= '0;
      stp_y1_q <= '0;
      stp_la0_q <= '0;
      stp_la1_q <= '0;
    end else begin
      stp_present_q <= 1'b1;
      stp_valid_q <= ~pad_due;
      stp_pad_q <= pad_due;
      stp_restart_q <= pad_due ? stp_last_q : head_first;
      stp_first_q <= ~pad_due & head_first;
      stp_last_q <= ~pad_due & head_last;
      stp_cw_end_q <= ~pad_due & next_cw_end;
      stp_run_en_q <= ~pad_due & ~head_first;
      stp_copy_q <= (~pad_due & head_first) ? next_copy : active_copy;
      stp_y0_q <= pad_due ? 8'd0 : smp_head_q[7:0];
      stp_y1_q <= pad_due ? 8'd0 : smp_head_q[15:8];
      stp_la0_q <= (pad_due | ~apr_needed) ? 6'd0 : apr_head_q[5:0];
      stp_la1_q <= (pad_due | ~apr_needed) ? 6'd0 : apr_head_q[11:6];
    end
  end

  assign stp_present = stp_present_q;
  assign stp_valid = stp_valid_q;
  assign stp_pad = stp_pad_q;
  assign stp_restart = stp_restart_q;
  assign stp_first = stp_first_q;
  assign stp_last = stp_last_q;
  assign stp_cw_end = stp_cw_end_q;
  assign stp_run_en = stp_run_en_q;
  assign stp_copy = stp_copy_q;
  assign stp_y0 = stp_y0_q;
  assign stp_y1 = stp_y1_q;
  assign stp_la0 = stp_la0_q;
  assign stp_la1 = stp_la1_q;
  assign cw_end_event = cw_end_event_q;
  assign sector_end_event = sector_end_event_q;
  assign in_sector = in_sector_q;
  assign pad_running = pad_run_q;

endmodule
