diff --git a/rtl/acs_array.sv b/rtl/acs_array.sv
--- a/rtl/acs_array.sv
+++ b/rtl/acs_array.sv
@@ -8,6 +8,7 @@ module acs_array
   input  logic scan_en,
   input  logic bm_present,
   input  logic bm_valid,
+  input  logic bm_hold,
   input  logic bm_restart,
   input  logic bm_first,
   input  logic bm_last,
@@ -35,6 +36,19 @@ module acs_array
     .gclk(gclk)
   );
 
+  // A hold step leaves the path metrics and survivor selects as they are
+  logic state_enable;
+  logic state_clk;
+
+  assign state_enable = pipe_en & (rst | ~bm_hold);
+
+  clock_gate u_state_cg (
+    .clk(clk),
+    .enable(state_enable),
+    .test_enable(scan_en),
+    .gclk(state_clk)
+  );
+
   logic [NUM_STATES-1:0][PM_WIDTH-1:0] source_metric;
   logic [NUM_STATES-1:0][3:0] source_select;
   logic [NUM_STATES-1:0] source_alive;
@@ -64,7 +78,7 @@ module acs_array
     acs_state #(
       .STATE(s)
     ) u_state (
-      .clk(gclk),
+      .clk(state_clk),
       .rst(rst),
       .restart(bm_restart),
       .run_en(bm_run_en),
@@ -99,6 +113,7 @@ module acs_array
   // carry the step bundle
   logic acs_present_q;
   logic acs_valid_q;
+  logic acs_hold_q;
   logic acs_restart_q;
   logic acs_first_q;
   logic acs_last_q;
@@ -108,6 +123,7 @@ module acs_array
     if (rst) begin
       acs_present_q <= 1'b0;
       acs_valid_q <= 1'b0;
+      acs_hold_q <= 1'b0;
       acs_restart_q <= 1'b0;
       acs_first_q <= 1'b0;
       acs_last_q <= 1'b0;
@@ -115,6 +131,7 @@ module acs_array
     end else begin
       acs_present_q <= bm_present;
       acs_valid_q <= bm_valid;
+      acs_hold_q <= bm_hold;
       acs_restart_q <= bm_restart;
       acs_first_q <= bm_first;
       acs_last_q <= bm_last;
@@ -151,7 +168,7 @@ module acs_array
       dw_valid_q <= acs_valid_q;
       dw_restart_q <= acs_restart_q;
       dw_last_q <= acs_last_q;
-      dw_first_q <= acs_first_q;
+      dw_first_q <= acs_first_q | acs_hold_q;
       dw_state_q <= acs_restart_q ? best_next : 4'd0;
       dw_copy_q <= acs_copy_q;
     end
diff --git a/rtl/branch_error.sv b/rtl/branch_error.sv
--- a/rtl/branch_error.sv
+++ b/rtl/branch_error.sv
@@ -6,7 +6,7 @@ module branch_error
   input  logic rst,
   input  logic [14:0] whitened,
   input  logic [2:0] shift,
-  input  logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] table_entry,
+  input  logic [TABLE_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] table_entry,
   output logic [63:0][4:0] magnitude
 );
 
@@ -35,14 +35,17 @@ module branch_error
   assign shifted = (whitened_signed >>> 4) >>> shift;
   assign scaled = shifted[11:0];
 
-  // One table entry gives the reference of q = {0, i} and, negated, that of
-  // q = {1, ~i}, so both errors come from the same entry.
+  // One table entry gives the reference T of q = {0, i} and that of
+  // q = {1, ~i}, which is -T less one when the entry is inexact, so both
+  // errors come from the same entry.
   for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_entry
+    logic [11:0] reference;
     logic [11:0] below;
     logic [11:0] above;
 
-    assign below = scaled - table_entry[i];
-    assign above = scaled + table_entry[i];
+    assign reference = table_entry[i][TABLE_WIDTH-1:0];
+    assign below = scaled - reference;
+    assign above = scaled + reference + 12'(table_entry[i][TABLE_WIDTH]);
     assign magnitude_d[i] = clamp_magnitude(below);
     assign magnitude_d[63 - i] = clamp_magnitude(above);
   end
diff --git a/rtl/branch_metrics.sv b/rtl/branch_metrics.sv
--- a/rtl/branch_metrics.sv
+++ b/rtl/branch_metrics.sv
@@ -9,6 +9,7 @@ module branch_metrics
   input  logic stp_present,
   input  logic stp_valid,
   input  logic stp_pad,
+  input  logic stp_hold,
   input  logic stp_restart,
   input  logic stp_first,
   input  logic stp_last,
@@ -21,10 +22,11 @@ module branch_metrics
   input  logic [5:0] stp_la1,
   input  logic [1:0][1:0][5:0] copy_pred,
   input  logic [1:0][2:0] copy_shift,
-  input  logic [1:0][TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_entry,
-  input  logic [1:0][RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_raw,
+  input  logic [1:0][TABLE_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] copy_entry,
+  input  logic [1:0][RAW_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] copy_raw,
   output logic bm_present,
   output logic bm_valid,
+  output logic bm_hold,
   output logic bm_restart,
   output logic bm_first,
   output logic bm_last,
@@ -47,6 +49,7 @@ module branch_metrics
   logic [3:1] present_q;
   logic [3:1] valid_q;
   logic [3:1] pad_q;
+  logic [3:1] hold_q;
   logic [3:1] restart_q;
   logic [3:1] first_q;
   logic [3:1] last_q;
@@ -55,6 +58,7 @@ module branch_metrics
   logic [3:1] copy_q;
   logic bm_present_q;
   logic bm_valid_q;
+  logic bm_hold_q;
   logic bm_restart_q;
   logic bm_first_q;
   logic bm_last_q;
@@ -69,6 +73,7 @@ module branch_metrics
       present_q <= '0;
       valid_q <= '0;
       pad_q <= '0;
+      hold_q <= '0;
       restart_q <= '0;
       first_q <= '0;
       last_q <= '0;
@@ -77,6 +82,7 @@ module branch_metrics
       copy_q <= '0;
       bm_present_q <= 1'b0;
       bm_valid_q <= 1'b0;
+      bm_hold_q <= 1'b0;
       bm_restart_q <= 1'b0;
       bm_first_q <= 1'b0;
       bm_last_q <= 1'b0;
@@ -89,6 +95,7 @@ module branch_metrics
       present_q <= {present_q[2:1], stp_present};
       valid_q <= {valid_q[2:1], stp_valid};
       pad_q <= {pad_q[2:1], stp_pad};
+      hold_q <= {hold_q[2:1], stp_hold};
       restart_q <= {restart_q[2:1], stp_restart};
       first_q <= {first_q[2:1], stp_first};
       last_q <= {last_q[2:1], stp_last};
@@ -97,6 +104,7 @@ module branch_metrics
       copy_q <= {copy_q[2:1], stp_copy};
       bm_present_q <= present_q[3];
       bm_valid_q <= valid_q[3];
+      bm_hold_q <= hold_q[3];
       bm_restart_q <= restart_q[3];
       bm_first_q <= first_q[3];
       bm_last_q <= last_q[3];
@@ -119,6 +127,7 @@ module branch_metrics
   whitening u_whitening (
     .clk(gclk),
     .rst(rst),
+    .hold(stp_hold),
     .sample0(stp_y0),
     .sample1(stp_y1),
     .pred(step_pred),
@@ -129,7 +138,7 @@ module branch_metrics
   // Select the table for A2, the raw one for a first step. The selects are
   // registered one-hot, so the late table path is a single and-or level.
   logic [3:0] table_select_q;
-  logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] step_entry;
+  logic [TABLE_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] step_entry;
 
   always_ff @(posedge gclk) begin
     if (rst)
@@ -139,10 +148,10 @@ module branch_metrics
   end
 
   for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_step_entry
-    assign step_entry[i] = ({TABLE_WIDTH{table_select_q[0]}} & copy_entry[0][i])
-                         | ({TABLE_WIDTH{table_select_q[1]}} & copy_entry[1][i])
-                         | ({TABLE_WIDTH{table_select_q[2]}} & copy_raw[0][i % RAW_ENTRIES])
-                         | ({TABLE_WIDTH{table_select_q[3]}} & copy_raw[1][i % RAW_ENTRIES]);
+    assign step_entry[i] = ({TABLE_STORE_WIDTH{table_select_q[0]}} & copy_entry[0][i])
+                         | ({TABLE_STORE_WIDTH{table_select_q[1]}} & copy_entry[1][i])
+                         | ({TABLE_STORE_WIDTH{table_select_q[2]}} & copy_raw[0][i % RAW_ENTRIES])
+                         | ({TABLE_STORE_WIDTH{table_select_q[3]}} & copy_raw[1][i % RAW_ENTRIES]);
   end
 
   // find the errors in A2
@@ -221,6 +230,7 @@ module branch_metrics
 
   assign bm_present = bm_present_q;
   assign bm_valid = bm_valid_q;
+  assign bm_hold = bm_hold_q;
   assign bm_restart = bm_restart_q;
   assign bm_first = bm_first_q;
   assign bm_last = bm_last_q;
diff --git a/rtl/detector_front.sv b/rtl/detector_front.sv
--- a/rtl/detector_front.sv
+++ b/rtl/detector_front.sv
@@ -11,6 +11,7 @@ module detector_front
   input  logic stp_present,
   input  logic stp_valid,
   input  logic stp_pad,
+  input  logic stp_hold,
   input  logic stp_restart,
   input  logic stp_first,
   input  logic stp_last,
@@ -40,8 +41,8 @@ module detector_front
 
   logic [1:0][1:0][5:0] copy_pred;
   logic [1:0][2:0] copy_shift;
-  logic [1:0][TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_entry;
-  logic [1:0][RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_raw;
+  logic [1:0][TABLE_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] copy_entry;
+  logic [1:0][RAW_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] copy_raw;
 
   target_table u_table (
     .clk(clk),
@@ -67,6 +68,7 @@ module detector_front
 
   logic bm_present;
   logic bm_valid;
+  logic bm_hold;
   logic bm_restart;
   logic bm_first;
   logic bm_last;
@@ -83,6 +85,7 @@ module detector_front
     .stp_present(stp_present),
     .stp_valid(stp_valid),
     .stp_pad(stp_pad),
+    .stp_hold(stp_hold),
     .stp_restart(stp_restart),
     .stp_first(stp_first),
     .stp_last(stp_last),
@@ -99,6 +102,7 @@ module detector_front
     .copy_raw(copy_raw),
     .bm_present(bm_present),
     .bm_valid(bm_valid),
+    .bm_hold(bm_hold),
     .bm_restart(bm_restart),
     .bm_first(bm_first),
     .bm_last(bm_last),
@@ -115,6 +119,7 @@ module detector_front
     .scan_en(scan_en),
     .bm_present(bm_present),
     .bm_valid(bm_valid),
+    .bm_hold(bm_hold),
     .bm_restart(bm_restart),
     .bm_first(bm_first),
     .bm_last(bm_last),
diff --git a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -28,6 +28,7 @@ module input_stage (
   output logic stp_present,
   output logic stp_valid,
   output logic stp_pad,
+  output logic stp_hold,
   output logic stp_restart,
   output logic stp_first,
   output logic stp_last,
@@ -45,6 +46,8 @@ module input_stage (
   output logic pad_running
 );
 
+  localparam logic [7:0] END_STEPS = 8'd136;
+
   logic gclk;
 
   logic smp_push;
@@ -68,12 +71,17 @@ module input_stage (
   logic head_last;
   logic head_cut;
   logic apr_drop;
+  logic apr_clear;
   logic apr_needed;
   logic real_ready;
   logic pad_due;
+  logic hold_due;
+  logic idle_step;
   logic advance;
   logic take_real;
   logic take_pad;
+  logic take_hold;
+  logic end_pending;
   logic next_cw_end;
   logic pad_end;
   logic [6:0] cw_half;
@@ -85,6 +93,11 @@ module input_stage (
   logic [5:0] cw_end_position_q;
   logic [5:0] position_q;
   logic pad_run_q;
+  logic restart_due_q;
+  logic [7:0] since_real_q;
+  logic [7:0] end_age_q;
+  logic [7:0] end_age_next;
+  logic end_pending_q;
   logic [4:0] step_index_q;
   logic [2:0] lasts_pending_q;
   logic in_sector_q;
@@ -94,6 +107,7 @@ module input_stage (
   logic stp_present_q;
   logic stp_valid_q;
   logic stp_pad_q;
+  logic stp_hold_q;
   logic stp_restart_q;
   logic stp_first_q;
   logic stp_last_q;
@@ -139,6 +153,7 @@ module input_stage (
   assign apr_ready = ~rst & ~apr_tail_valid_q & (run_apr_en_q | ctrl_apr_en) & ~apr_drop;
   assign apr_push = apr_valid & apr_ready;
   assign apr_pop = take_real & apr_needed;
+  assign apr_clear = apr_drop | (take_first & ~ctrl_apr_en);
   assign apr_head_load = apr_pop ? (apr_tail_valid_q | apr_push) : (apr_push & ~apr_head_valid_q);
   assign apr_tail_load = ~apr_pop & apr_push & apr_head_valid_q;
 
@@ -146,7 +161,7 @@ module input_stage (
     if (rst) begin
       apr_head_valid_q <= 1'b0;
       apr_tail_valid_q <= 1'b0;
-    end else if (apr_drop) begin
+    end else if (apr_clear) begin
       apr_head_valid_q <= 1'b0;
       apr_tail_valid_q <= 1'b0;
     end else begin
@@ -193,10 +208,18 @@ module input_stage (
   // LLRs never holds back the sector before it.
   assign pad_due = (pad_run_q | head_cut) & ~real_ready;
 
+  // While the last real step of the sector before is on its way to the output
+  // FIFO, a stalled sector runs hold steps, which move the pipeline on and
+  // leave the trellis as it is.
+  assign end_pending = end_pending_q;
+  assign hold_due = in_sector_q & end_pending & ~head_cut & ~real_ready;
+  assign idle_step = pad_due | hold_due;
+
   // decide the advance from registers
   assign take_real = ~rst & out_room & real_ready;
   assign take_pad = ~rst & out_room & pad_due;
-  assign advance = take_real | take_pad;
+  assign take_hold = ~rst & out_room & hold_due;
+  assign advance = take_real | take_pad | take_hold;
   assign pipe_en = advance | rst;
   assign take_first = take_real & head_first;
 
@@ -252,6 +275,35 @@ module input_stage (
       pad_run_q <= 1'b0;
   end
 
+  // Count the advances since the last real step, and since the last real step
+  // of the sector before the running one. That step reaches the output FIFO
+  // END_STEPS advances after it was taken.
+  function automatic logic [7:0] age_after(input logic [7:0] age);
+    return (age < END_STEPS) ? age + 8'd1 : END_STEPS;
+  endfunction
+
+  assign end_age_next = age_after(take_first ? since_real_q : end_age_q);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      since_real_q <= END_STEPS;
+      end_age_q <= END_STEPS;
+      end_pending_q <= 1'b0;
+    end else if (advance) begin
+      since_real_q <= take_real ? 8'd0 : age_after(since_real_q);
+      end_age_q <= end_age_next;
+      end_pending_q <= end_age_next < END_STEPS;
+    end
+  end
+
+  // the first pad step after a real one restarts the trellis
+  always_ff @(posedge clk) begin
+    if (rst)
+      restart_due_q <= 1'b0;
+    else if (take_real | take_pad)
+      restart_due_q <= take_real;
+  end
+
   // count steps modulo an epoch
   always_ff @(posedge clk) begin
     if (rst)
@@ -292,6 +344,7 @@ module input_stage (
       stp_present_q <= 1'b0;
       stp_valid_q <= 1'b0;
       stp_pad_q <= 1'b0;
+      stp_hold_q <= 1'b0;
       stp_restart_q <= 1'b0;
       stp_first_q <= 1'b0;
       stp_last_q <= 1'b0;
@@ -304,24 +357,26 @@ module input_stage (
       stp_la1_q <= '0;
     end else begin
       stp_present_q <= 1'b1;
-      stp_valid_q <= ~pad_due;
+      stp_valid_q <= ~idle_step;
       stp_pad_q <= pad_due;
-      stp_restart_q <= pad_due ? stp_valid_q : head_first;
-      stp_first_q <= ~pad_due & head_first;
-      stp_last_q <= ~pad_due & head_last;
-      stp_cw_end_q <= ~pad_due & next_cw_end;
-      stp_run_en_q <= ~pad_due & ~head_first;
-      stp_copy_q <= (~pad_due & head_first) ? next_copy : active_copy;
-      stp_y0_q <= pad_due ? 8'd0 : smp_head_q[7:0];
-      stp_y1_q <= pad_due ? 8'd0 : smp_head_q[15:8];
-      stp_la0_q <= (pad_due | ~apr_needed) ? 6'd0 : apr_head_q[5:0];
-      stp_la1_q <= (pad_due | ~apr_needed) ? 6'd0 : apr_head_q[11:6];
+      stp_hold_q <= ~pad_due & hold_due;
+      stp_restart_q <= idle_step ? (pad_due & restart_due_q) : head_first;
+      stp_first_q <= ~idle_step & head_first;
+      stp_last_q <= ~idle_step & head_last;
+      stp_cw_end_q <= ~idle_step & next_cw_end;
+      stp_run_en_q <= ~idle_step & ~head_first;
+      stp_copy_q <= (~idle_step & head_first) ? next_copy : active_copy;
+      stp_y0_q <= idle_step ? 8'd0 : smp_head_q[7:0];
+      stp_y1_q <= idle_step ? 8'd0 : smp_head_q[15:8];
+      stp_la0_q <= (idle_step | ~apr_needed) ? 6'd0 : apr_head_q[5:0];
+      stp_la1_q <= (idle_step | ~apr_needed) ? 6'd0 : apr_head_q[11:6];
     end
   end
 
   assign stp_present = stp_present_q;
   assign stp_valid = stp_valid_q;
   assign stp_pad = stp_pad_q;
+  assign stp_hold = stp_hold_q;
   assign stp_restart = stp_restart_q;
   assign stp_first = stp_first_q;
   assign stp_last = stp_last_q;
diff --git a/rtl/pass_engine.sv b/rtl/pass_engine.sv
--- a/rtl/pass_engine.sv
+++ b/rtl/pass_engine.sv
@@ -33,6 +33,10 @@ module pass_engine
   logic [HELD_WIDTH-1:0] word;
   logic [NUM_STATES-1:0][RECORD_WIDTH-1:0] records;
   logic word_restart;
+  logic word_hold;
+  logic freeze;
+  logic track_enable;
+  logic track_clk;
   logic [3:0] word_state;
   logic [RECORD_WIDTH-1:0] main_record;
   logic in_range;
@@ -95,6 +99,7 @@ module pass_engine
   // split the word
   assign records = word[NUM_STATES*RECORD_WIDTH-1:0];
   assign word_restart = word[BIT_RESTART];
+  assign word_hold = word[BIT_FIRST] & ~word[BIT_VALID];
   assign word_state = word[BIT_STATE_LO +: 4];
   assign main_record = records[main_state_q];
 
@@ -104,7 +109,7 @@ module pass_engine
       main_state_q <= '0;
     else if (pass_start)
       main_state_q <= start_state;
-    else if (pending_q)
+    else if (pending_q & ~word_hold)
       main_state_q <= word_restart ? word_state : predecessor(main_state_q, main_record[1:0]);
   end
 
@@ -116,7 +121,18 @@ module pass_engine
   assign end_spawn = in_range & word_restart;
   assign survive = pending_q & ~word_restart & ~pass_start;
 
-  always_ff @(posedge gclk) begin
+  // A hold word is passed over: the trackers neither move nor age there
+  assign freeze = pending_q & word_hold & ~pass_start;
+  assign track_enable = pipe_en & (rst | ~freeze);
+
+  clock_gate u_track_cg (
+    .clk(clk),
+    .enable(track_enable),
+    .test_enable(scan_en),
+    .gclk(track_clk)
+  );
+
+  always_ff @(posedge track_clk) begin
     if (rst) begin
       tracker_valid_q <= '0;
       tracker_state_q <= '0;
@@ -186,7 +202,7 @@ module pass_engine
   assign result_present = advance & pending_q & pending_decode_q;
   assign result_bits = main_state_q[3:2];
   assign result_valid = word[BIT_VALID];
-  assign result_first = word[BIT_FIRST];
+  assign result_first = word[BIT_FIRST] & word[BIT_VALID];
   assign result_last = word[BIT_LAST];
   assign result_copy = word[BIT_COPY];
 
diff --git a/rtl/sova_detector.sv b/rtl/sova_detector.sv
--- a/rtl/sova_detector.sv
+++ b/rtl/sova_detector.sv
@@ -45,6 +45,7 @@ module sova_detector #(
   logic stp_present;
   logic stp_valid;
   logic stp_pad;
+  logic stp_hold;
   logic stp_restart;
   logic stp_first;
   logic stp_last;
@@ -136,6 +137,7 @@ module sova_detector #(
     .stp_present(stp_present),
     .stp_valid(stp_valid),
     .stp_pad(stp_pad),
+    .stp_hold(stp_hold),
     .stp_restart(stp_restart),
     .stp_first(stp_first),
     .stp_last(stp_last),
@@ -163,6 +165,7 @@ module sova_detector #(
     .stp_present(stp_present),
     .stp_valid(stp_valid),
     .stp_pad(stp_pad),
+    .stp_hold(stp_hold),
     .stp_restart(stp_restart),
     .stp_first(stp_first),
     .stp_last(stp_last),
diff --git a/rtl/sova_pkg.sv b/rtl/sova_pkg.sv
--- a/rtl/sova_pkg.sv
+++ b/rtl/sova_pkg.sv
@@ -36,6 +36,7 @@ package sova_pkg;
   // table entries
   localparam int TABLE_ENTRIES = 32;
   localparam int TABLE_WIDTH = 12;
+  localparam int TABLE_STORE_WIDTH = TABLE_WIDTH + 1;
   localparam int RAW_ENTRIES = 16;
 
   // reliability code value, as in the compand table
diff --git a/rtl/target_table.sv b/rtl/target_table.sv
--- a/rtl/target_table.sv
+++ b/rtl/target_table.sv
@@ -19,8 +19,8 @@ module target_table
   output logic [1:0][3:0][5:0] copy_taps,
   output logic [1:0][1:0][5:0] copy_pred,
   output logic [1:0][2:0] copy_shift,
-  output logic [1:0][TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_entry,
-  output logic [1:0][RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] copy_raw
+  output logic [1:0][TABLE_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] copy_entry,
+  output logic [1:0][RAW_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] copy_raw
 );
 
   localparam logic [3:0][5:0] RESET_TAPS = {6'h30, 6'h30, 6'h10, 6'h10};
@@ -41,8 +41,8 @@ module target_table
     return int'(signed'(taps[j]));
   endfunction
 
-  // compute table entry T(index)
-  function automatic logic [TABLE_WIDTH-1:0] entry_value(
+  // compute table entry T(index) and its inexact flag
+  function automatic logic [TABLE_STORE_WIDTH-1:0] entry_value(
     input logic [3:0][5:0] taps,
     input logic [1:0][5:0] pred,
     input logic [2:0] shift,
@@ -60,11 +60,11 @@ module target_table
       else
         sum = sum - coefficient;
     end
-    return TABLE_WIDTH'(sum >>> (int'(shift) + 4));
+    return {1'((sum % (1 << (int'(shift) + 4))) != 0), TABLE_WIDTH'(sum >>> (int'(shift) + 4))};
   endfunction
 
   // Position m of a copy holds T(m xor m/2), the order in which the engine writes.
-  function automatic logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] reset_entries();
+  function automatic logic [TABLE_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] reset_entries();
     for (int m = 0; m < TABLE_ENTRIES; m++)
       reset_entries[m] = entry_value(RESET_TAPS, RESET_PRED, RESET_SHIFT, m ^ (m >> 1));
   endfunction
@@ -78,13 +78,13 @@ module target_table
     return position;
   endfunction
 
-  function automatic logic [RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] reset_raw_entries();
+  function automatic logic [RAW_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] reset_raw_entries();
     for (int m = 0; m < RAW_ENTRIES; m++)
       reset_raw_entries[m] = entry_value(RESET_TAPS, '0, RESET_SHIFT, m ^ (m >> 1));
   endfunction
 
-  localparam logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] RESET_ENTRIES = reset_entries();
-  localparam logic [RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] RESET_RAW_ENTRIES = reset_raw_entries();
+  localparam logic [TABLE_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] RESET_ENTRIES = reset_entries();
+  localparam logic [RAW_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] RESET_RAW_ENTRIES = reset_raw_entries();
 
   logic active_q;
   logic waiting_q;
@@ -263,16 +263,21 @@ module target_table
   end
 
   // shift entries in behind each copy's gate
+  // An entry is inexact when the shift drops a bit that is set.
   logic signed [15:0] scaled_sum;
-  logic [TABLE_WIDTH-1:0] new_entry;
+  logic [15:0] dropped_mask;
+  logic inexact;
+  logic [TABLE_STORE_WIDTH-1:0] new_entry;
 
   assign scaled_sum = (sum_q >>> 4) >>> shift_q[build_copy];
-  assign new_entry = scaled_sum[TABLE_WIDTH-1:0];
+  assign dropped_mask = ~(16'hffff << ({1'b0, shift_q[build_copy]} + 4'd4));
+  assign inexact = |(sum_q & dropped_mask);
+  assign new_entry = {inexact, scaled_sum[TABLE_WIDTH-1:0]};
 
   for (genvar c = 0; c < 2; c++) begin : g_copy
     logic entry_enable;
     logic entry_clk;
-    logic [TABLE_ENTRIES-1:0][TABLE_WIDTH-1:0] entry_q;
+    logic [TABLE_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] entry_q;
 
     assign entry_enable = rst | (walking & ~raw_q & (build_copy == 1'(c)));
 
@@ -296,7 +301,7 @@ module target_table
 
     logic raw_enable;
     logic raw_clk;
-    logic [RAW_ENTRIES-1:0][TABLE_WIDTH-1:0] raw_entry_q;
+    logic [RAW_ENTRIES-1:0][TABLE_STORE_WIDTH-1:0] raw_entry_q;
 
     assign raw_enable = rst | (walking & raw_q & (build_copy == 1'(c)));
 
diff --git a/rtl/whitening.sv b/rtl/whitening.sv
--- a/rtl/whitening.sv
+++ b/rtl/whitening.sv
@@ -2,6 +2,7 @@
 module whitening (
   input  logic clk,
   input  logic rst,
+  input  logic hold,
   input  logic [7:0] sample0,
   input  logic [7:0] sample1,
   input  logic [1:0][5:0] pred,
@@ -29,7 +30,7 @@ module whitening (
   logic signed [14:0] sum0;
   logic signed [14:0] sum1;
 
-  // take history from the step before
+  // take history from the step before, past any hold step
   assign current0 = sample0;
   assign current1 = sample1;
   assign history0 = previous0_q;
@@ -54,8 +55,10 @@ module whitening (
       whitened0_q <= '0;
       whitened1_q <= '0;
     end else begin
-      previous0_q <= sample0;
-      previous1_q <= sample1;
+      if (!hold) begin
+        previous0_q <= sample0;
+        previous1_q <= sample1;
+      end
       whitened0_q <= sum0;
       whitened1_q <= sum1;
     end
