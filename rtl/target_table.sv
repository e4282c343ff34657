// Target table copies and rebuild engine
module target_table
  import sova_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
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
  output logic [1:0][1:0][5:0] copy_pred,
  output logic [1:0][2:0] copy_shift,
  output logic [1:0][TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_entry,
  output logic [1:0][RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_raw
);

  localparam logic [3:0][5:0] RESET_TAPS = {6'h30, 6'h30, 6'h10, 6'h10};
  localparam logic [1:0][5:0] RESET_PRED = '0;
  localparam logic [2:0] RESET_SHIFT = 3'd2;

  // The engine counts from 25 so that the 32 table steps fill counts 32 to 63.
  // The raw table runs the same counts with the predictor taken as 0 and
  // stops after its 16 entries.
  localparam logic [5:0] FIRST_COUNT = 6'd25;
  localparam logic [5:0] LAST_COUNT = 6'd63;
  localparam logic [5:0] RAW_LAST_COUNT = 6'd47;

  // read tap j, 0 outside t0..t3
  function automatic int tap_value(input logic [3:0][5:0] taps, input int j);
    if (j < 0 || j > 3)
      return 0;
    return int'(signed'(taps[j]));
  endfunction

  // compute table entry T(index)
  function automatic logic [TABLE_WIDTH-1:0] entry_value(
    input logic [3:0][5:0] taps,
    input logic [1:0][5:0] pred,
    input logic [2:0] shift,
    input int index
  );
    int coefficient;
    int sum;
    sum = 0;
    for (int j = 0; j < 6; j++) begin
      coefficient = 32 * tap_value(taps, j)
                  - int'(signed'(pred[0])) * tap_value(taps, j - 1)
                  - int'(signed'(pred[1])) * tap_value(taps, j - 2);
      if (j < 5 && ((index >> j) & 1) == 1)
        sum = sum + coefficient;
      else
        sum = sum - coefficient;
    end
    return TABLE_WIDTH'(sum >>> (int'(shift) + 4));
  endfunction

  // Position m of a copy holds T(m xor m/2), the order in which the engine writes.
  function automatic logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] reset_entries();
    for (int m = 0; m < TABLE_ENTRIES; m++)
      reset_entries[m] = entry_value(RESET_TAPS, RESET_PRED, RESET_SHIFT, m ^ (m >> 1));
  endfunction

  // locate T(index)
  function automatic int position_of(input int index);
    int position;
    position = 0;
    for (int b = 0; b < 5; b++)
      position = position ^ (index >> b);
    return position;
  endfunction

  function automatic logic [RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] reset_raw_entries();
    for (int m = 0; m < RAW_ENTRIES; m++)
      reset_raw_entries[m] = entry_value(RESET_TAPS, '0, RESET_SHIFT, m ^ (m >> 1));
  endfunction

  localparam logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] RESET_ENTRIES = reset_entries();
  localparam logic [RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] RESET_RAW_ENTRIES = reset_raw_entries();

  logic active_q;
  logic waiting_q;
  logic busy_q;
  logic running_q;
  logic raw_q;
  logic swapped_q;
  logic [5:0] count_q;
  logic [5:0][12:0] coefficient_q;
  logic signed [15:0] sum_q;
  logic [1:0][3:0][5:0] tap_q;
  logic [1:0][1:0][5:0] pred_q;
  logic [1:0][2:0] shift_q;

  logic swap;
  logic next_active;
  logic target;
  logic target_free;
  logic start;
  logic finish;
  logic phase_end;
  logic build_copy;
  logic walking;

  // control the copies and the engine
  assign swap = take_first & waiting_q;
  assign next_active = active_q ^ swap;
  assign target = ~next_active;
  assign build_copy = ~active_q;

  // Before any output has left, only a copy that no sector has used is free,
  // which is the inactive copy until the first swap after reset.
  assign target_free = out_copy_valid ? (out_copy != target) : ~(swapped_q | swap);

  assign start = (cfg_table_write | (busy_q & ~running_q)) & target_free;
  assign phase_end = running_q & ~raw_q & (count_q == LAST_COUNT) & ~cfg_table_write;
  assign finish = running_q & raw_q & (count_q == RAW_LAST_COUNT) & ~cfg_table_write;
  assign walking = running_q & count_q[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      waiting_q <= 1'b0;
      busy_q <= 1'b0;
      running_q <= 1'b0;
      swapped_q <= 1'b0;
    end else begin
      active_q <= next_active;
      waiting_q <= finish | (waiting_q & ~swap & ~cfg_table_write);
      busy_q <= cfg_table_write | (busy_q & ~finish);
      running_q <= start | (running_q & ~cfg_table_write & ~finish);
      swapped_q <= swapped_q | swap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      count_q <= FIRST_COUNT;
    else if (start | phase_end)
      count_q <= FIRST_COUNT;
    else if (running_q)
      count_q <= count_q + 6'd1;
  end

  // build the raw table after the whitened one
  always_ff @(posedge clk) begin
    if (rst)
      raw_q <= 1'b0;
    else if (start)
      raw_q <= 1'b0;
    else if (phase_end)
      raw_q <= 1'b1;
  end

  // load the settings of a copy
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_q <= {RESET_TAPS, RESET_TAPS};
      pred_q <= {RESET_PRED, RESET_PRED};
      shift_q <= {RESET_SHIFT, RESET_SHIFT};
    end else if (start) begin
      tap_q[target] <= cfg_tap;
      pred_q[target] <= cfg_pred;
      shift_q[target] <= cfg_shift;
    end
  end

  // compute H0..H5 at counts 25 to 30
  logic [2:0] term;
  logic [3:0][5:0] build_taps;
  logic signed [5:0] build_pred1;
  logic signed [5:0] build_pred2;
  logic signed [5:0] tap_now;
  logic signed [5:0] tap_back1;
  logic signed [5:0] tap_back2;
  logic signed [11:0] product1;
  logic signed [11:0] product2;
  logic signed [12:0] coefficient;

  assign term = count_q[2:0] - 3'd1;
  assign build_taps = tap_q[build_copy];
  assign build_pred1 = raw_q ? 6'sd0 : pred_q[build_copy][0];
  assign build_pred2 = raw_q ? 6'sd0 : pred_q[build_copy][1];

  always_comb begin
    tap_now = '0;
    tap_back1 = '0;
    tap_back2 = '0;
    for (int j = 0; j < 4; j++) begin
      if (term == 3'(j))
        tap_now = build_taps[j];
      if (term == 3'(j + 1))
        tap_back1 = build_taps[j];
      if (term == 3'(j + 2))
        tap_back2 = build_taps[j];
    end
  end

  assign product1 = build_pred1 * tap_back1;
  assign product2 = build_pred2 * tap_back2;
  assign coefficient = {{2{tap_now[5]}}, tap_now, 5'd0} - 13'(product1) - 13'(product2);

  always_ff @(posedge clk) begin
    if (rst)
      coefficient_q <= '0;
    else if (running_q & ~count_q[5])
      for (int j = 0; j < 6; j++)
        if (term == 3'(j))
          coefficient_q[j] <= coefficient;
  end

  // walk the patterns in Gray order
  logic [4:0] walk_next;
  logic [4:0] gray_next;
  logic [2:0] flip;
  logic [2:0] sum_term;
  logic [2:0] change_term;
  logic [12:0] term_value;
  logic signed [15:0] change;
  logic sum_enable;
  logic sum_add;

  assign walk_next = count_q[4:0] + 5'd1;
  assign gray_next = walk_next ^ (walk_next >> 1);
  assign sum_term = count_q[2:0] - 3'd2;

  always_comb begin
    flip = 3'd0;
    for (int b = 4; b >= 0; b--)
      if (walk_next[b])
        flip = 3'(b);
  end

  assign change_term = count_q[5] ? flip : sum_term;

  always_comb begin
    term_value = '0;
    for (int j = 0; j < 6; j++)
      if (change_term == 3'(j))
        term_value = coefficient_q[j];
  end

  assign change = count_q[5] ? {{2{term_value[12]}}, term_value, 1'b0} : {{3{term_value[12]}}, term_value};

  // The sum starts as G(0) = -(H0 + ... + H5), built over counts 26 to 31.
  assign sum_enable = running_q & (count_q[5] | (count_q[2:0] >= 3'd2));
  assign sum_add = count_q[5] & gray_next[flip];

  always_ff @(posedge clk) begin
    if (rst)
      sum_q <= '0;
    else if (start | phase_end)
      sum_q <= '0;
    else if (sum_enable)
      sum_q <= sum_add ? sum_q + change : sum_q - change;
  end

  // shift entries in behind each copy's gate
  logic signed [15:0] scaled_sum;
  logic [TABLE_WIDTH-1:0] new_entry;

  assign scaled_sum = (sum_q >>> 4) >>> shift_q[build_copy];
  assign new_entry = scaled_sum[TABLE_WIDTH-1:0];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic entry_enable;
    logic entry_clk;
    logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] entry_q;

    assign entry_enable = rst | (walking & ~raw_q & (build_copy == 1'(c)));

    clock_gate u_cg (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst)
        entry_q <= RESET_ENTRIES;
      else
        entry_q <= {new_entry, entry_q[TABLE_ENTRIES-1:1]};
    end

    for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_entry
      assign copy_entry[c][i] = entry_q[position_of(i)];
    end

    logic raw_enable;
    logic raw_clk;
    logic [RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] raw_entry_q;

    assign raw_enable = rst | (walking & raw_q & (build_copy == 1'(c)));

    clock_gate u_raw_cg (
      .clk(clk),
      .enable(raw_enable),
      .test_enable(scan_en),
      .gclk(raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      if (rst)
        raw_entry_q <= RESET_RAW_ENTRIES;
      else
        raw_entry_q <= {new_entry, raw_entry_q[RAW_ENTRIES-1:1]};
    end

    for (genvar i = 0; i < RAW_ENTRIES; i++) begin : g_raw
      assign copy_raw[c][i] = raw_entry_q[position_of(i)];
    end
  end

  assign table_busy = busy_q;
  assign table_waiting = waiting_q;
  assign active_copy = active_q;
  assign next_copy = active_q ^ waiting_q;
  assign copy_taps = tap_q;
  assign copy_pred = pred_q;
  assign copy_shift = shift_q;

endmodule
