diff -ru a/rtl/acs_array.sv b/rtl/acs_array.sv
--- a/rtl/acs_array.sv
+++ b/rtl/acs_array.sv
@@ -14,6 +14,8 @@
   input  logic bm_cw_end,
   input  logic bm_run_en,
   input  logic bm_copy,
+  input  logic bm_scale,
+  input  logic bm_boundary,
   input  logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric,
   output logic dw_present,
   output logic [WORD_WIDTH-1:0] dw_word,
@@ -69,6 +71,7 @@
       .restart(bm_restart),
       .run_en(bm_run_en),
       .cw_end(bm_cw_end),
+      .boundary(bm_boundary),
       .branch_metric(state_branch),
       .predecessor_metric(predecessor_metric),
       .predecessor_select(predecessor_select),
@@ -103,6 +106,7 @@
   logic acs_first_q;
   logic acs_last_q;
   logic acs_copy_q;
+  logic acs_scale_q;
 
   always_ff @(posedge gclk) begin
     if (rst) begin
@@ -112,6 +116,7 @@
       acs_first_q <= 1'b0;
       acs_last_q <= 1'b0;
       acs_copy_q <= 1'b0;
+      acs_scale_q <= 1'b0;
     end else begin
       acs_present_q <= bm_present;
       acs_valid_q <= bm_valid;
@@ -119,6 +124,7 @@
       acs_first_q <= bm_first;
       acs_last_q <= bm_last;
       acs_copy_q <= bm_copy;
+      acs_scale_q <= bm_scale;
     end
   end
 
@@ -131,6 +137,7 @@
   logic dw_first_q;
   logic [3:0] dw_state_q;
   logic dw_copy_q;
+  logic dw_scale_q;
 
   always_ff @(posedge gclk) begin
     if (rst) begin
@@ -142,6 +149,7 @@
       dw_first_q <= 1'b0;
       dw_state_q <= '0;
       dw_copy_q <= 1'b0;
+      dw_scale_q <= 1'b0;
     end else begin
       dw_present_q <= acs_present_q;
       // A restart word carries the end entries in place of records 0 to 2,
@@ -154,6 +162,7 @@
       dw_first_q <= acs_first_q;
       dw_state_q <= acs_restart_q ? best_next : 4'd0;
       dw_copy_q <= acs_copy_q;
+      dw_scale_q <= acs_scale_q;
     end
   end
 
@@ -165,6 +174,6 @@
   assign dw_word[BIT_FIRST] = dw_first_q;
   assign dw_word[BIT_STATE_LO+3:BIT_STATE_LO] = dw_state_q;
   assign dw_word[BIT_COPY] = dw_copy_q;
-  assign dw_word[WORD_WIDTH-1] = 1'b0;
+  assign dw_word[BIT_SCALE] = dw_scale_q;
 
 endmodule
diff -ru a/rtl/acs_state.sv b/rtl/acs_state.sv
--- a/rtl/acs_state.sv
+++ b/rtl/acs_state.sv
@@ -9,6 +9,7 @@
   input  logic restart,
   input  logic run_en,
   input  logic cw_end,
+  input  logic boundary,
   input  logic [3:0][3:0][BM_WIDTH-1:0] branch_metric,
   input  logic [3:0][PM_WIDTH-1:0] predecessor_metric,
   input  logic [3:0][3:0] predecessor_select,
@@ -62,6 +63,11 @@
     return (bits == 5'b10101) | (bits == 5'b01010);
   endfunction
 
+  // detect a run of three transitions
+  function automatic logic alternates_short(input logic [3:0] bits);
+    return (bits == 4'b1010) | (bits == 4'b0101);
+  endfunction
+
   logic [3:0][PM_WIDTH-1:0] sigma_q;
   logic [3:0] select_q;
   logic [3:0] valid_q;
@@ -78,9 +84,11 @@
     localparam logic [4:0] LOW = {C[0], C[1], S[1], S[2], S[3]};
     localparam logic RUN_LOW = alternates(LOW);
     localparam logic RUN_HIGH = alternates({~C[0], LOW[4:1]});
+    localparam logic RUN_BOUNDARY = alternates_short(LOW[3:0]) | alternates_short(LOW[4:1]);
 
     logic predecessor_d1;
     logic run_break;
+    logic boundary_break;
 
     // select the branch by survivor
     always_comb begin
@@ -92,7 +100,9 @@
     // apply the run and parity masks
     assign predecessor_d1 = predecessor_select[c][2] | predecessor_select[c][3];
     assign run_break = run_en & (RUN_LOW | (RUN_HIGH & (predecessor_d1 != C[0])));
-    assign valid[c] = predecessor_alive[c] & ~run_break & ~(cw_end & S[0]);
+    // Restart steps never lie next to a codeword boundary.
+    assign boundary_break = boundary & ~restart & RUN_BOUNDARY;
+    assign valid[c] = predecessor_alive[c] & ~run_break & ~boundary_break & ~(cw_end & S[0]);
 
     assign sigma[c] = predecessor_metric[c] + PM_WIDTH'(branch[c]);
   end
diff -ru a/rtl/branch_metrics.sv b/rtl/branch_metrics.sv
--- a/rtl/branch_metrics.sv
+++ b/rtl/branch_metrics.sv
@@ -15,6 +15,7 @@
   input  logic stp_cw_end,
   input  logic stp_run_en,
   input  logic stp_copy,
+  input  logic stp_scale,
   input  logic [7:0] stp_y0,
   input  logic [7:0] stp_y1,
   input  logic [5:0] stp_la0,
@@ -31,6 +32,8 @@
   output logic bm_cw_end,
   output logic bm_run_en,
   output logic bm_copy,
+  output logic bm_scale,
+  output logic bm_boundary,
   output logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric
 );
 
@@ -53,6 +56,7 @@
   logic [3:1] cw_end_q;
   logic [3:1] run_en_q;
   logic [3:1] copy_q;
+  logic [3:1] scale_q;
   logic bm_present_q;
   logic bm_valid_q;
   logic bm_restart_q;
@@ -61,6 +65,8 @@
   logic bm_cw_end_q;
   logic bm_run_en_q;
   logic bm_copy_q;
+  logic bm_scale_q;
+  logic bm_boundary_q;
   logic [5:0] la0_q;
   logic [5:0] la1_q;
 
@@ -75,6 +81,7 @@
       cw_end_q <= '0;
       run_en_q <= '0;
       copy_q <= '0;
+      scale_q <= '0;
       bm_present_q <= 1'b0;
       bm_valid_q <= 1'b0;
       bm_restart_q <= 1'b0;
@@ -83,6 +90,8 @@
       bm_cw_end_q <= 1'b0;
       bm_run_en_q <= 1'b0;
       bm_copy_q <= 1'b0;
+      bm_scale_q <= 1'b0;
+      bm_boundary_q <= 1'b0;
       la0_q <= '0;
       la1_q <= '0;
     end else begin
@@ -95,6 +104,7 @@
       cw_end_q <= {cw_end_q[2:1], stp_cw_end};
       run_en_q <= {run_en_q[2:1], stp_run_en};
       copy_q <= {copy_q[2:1], stp_copy};
+      scale_q <= {scale_q[2:1], stp_scale};
       bm_present_q <= present_q[3];
       bm_valid_q <= valid_q[3];
       bm_restart_q <= restart_q[3];
@@ -103,6 +113,10 @@
       bm_cw_end_q <= cw_end_q[3];
       bm_run_en_q <= run_en_q[3];
       bm_copy_q <= copy_q[3];
+      bm_scale_q <= scale_q[3];
+      // The step entering the ACS decides bits next to a codeword boundary
+      // when it or the step before it ends a codeword.
+      bm_boundary_q <= run_en_q[3] & (cw_end_q[3] | bm_cw_end_q);
       la0_q <= stp_la0;
       la1_q <= stp_la1;
     end
@@ -227,5 +241,7 @@
   assign bm_cw_end = bm_cw_end_q;
   assign bm_run_en = bm_run_en_q;
   assign bm_copy = bm_copy_q;
+  assign bm_scale = bm_scale_q;
+  assign bm_boundary = bm_boundary_q;
 
 endmodule
diff -ru a/rtl/detector_back.sv b/rtl/detector_back.sv
--- a/rtl/detector_back.sv
+++ b/rtl/detector_back.sv
@@ -43,8 +43,10 @@
 
   logic [1:0] result_present;
   logic [1:0][ENTRY_WIDTH-1:0] result;
+  logic [1:0] result_scale;
   logic decoded;
   logic [ENTRY_WIDTH-1:0] decoded_step;
+  logic decoded_scale;
 
   logic step_present;
   logic [ENTRY_WIDTH-1:0] step;
@@ -54,6 +56,7 @@
   logic step_first;
   logic step_last;
   logic step_copy;
+  logic step_scale;
   logic step_push;
 
   logic [7:0] delayed_y0;
@@ -98,13 +101,15 @@
       .result_valid(result[g][8]),
       .result_first(result[g][9]),
       .result_last(result[g][10]),
-      .result_copy(result[g][11])
+      .result_copy(result[g][11]),
+      .result_scale(result_scale[g])
     );
   end
 
   // take the decoding engine's step
   assign decoded = |result_present;
   assign decoded_step = result_present[1] ? result[1] : result[0];
+  assign decoded_scale = result_present[1] ? result_scale[1] : result_scale[0];
 
   reorder_buffer #(
     .ENTRY_WIDTH(ENTRY_WIDTH)
@@ -115,8 +120,10 @@
     .scan_en(scan_en),
     .write(decoded),
     .write_data(decoded_step),
+    .write_scale(decoded_scale),
     .read_present(step_present),
-    .read_data(step)
+    .read_data(step),
+    .read_scale(step_scale)
   );
 
   assign step_bits = step[1:0];
@@ -153,6 +160,7 @@
     .step_first(step_first),
     .step_last(step_last),
     .step_copy(step_copy),
+    .step_scale(step_scale),
     .delayed_la0(delayed_la0),
     .delayed_la1(delayed_la1),
     .ext_ready(ext_ready),
diff -ru a/rtl/detector_front.sv b/rtl/detector_front.sv
--- a/rtl/detector_front.sv
+++ b/rtl/detector_front.sv
@@ -17,6 +17,7 @@
   input  logic stp_cw_end,
   input  logic stp_run_en,
   input  logic stp_copy,
+  input  logic stp_scale,
   input  logic [7:0] stp_y0,
   input  logic [7:0] stp_y1,
   input  logic [5:0] stp_la0,
@@ -73,6 +74,8 @@
   logic bm_cw_end;
   logic bm_run_en;
   logic bm_copy;
+  logic bm_scale;
+  logic bm_boundary;
   logic [NUM_BRANCHES-1:0][BM_WIDTH-1:0] branch_metric;
 
   branch_metrics u_metrics (
@@ -89,6 +92,7 @@
     .stp_cw_end(stp_cw_end),
     .stp_run_en(stp_run_en),
     .stp_copy(stp_copy),
+    .stp_scale(stp_scale),
     .stp_y0(stp_y0),
     .stp_y1(stp_y1),
     .stp_la0(stp_la0),
@@ -105,6 +109,8 @@
     .bm_cw_end(bm_cw_end),
     .bm_run_en(bm_run_en),
     .bm_copy(bm_copy),
+    .bm_scale(bm_scale),
+    .bm_boundary(bm_boundary),
     .branch_metric(branch_metric)
   );
 
@@ -121,6 +127,8 @@
     .bm_cw_end(bm_cw_end),
     .bm_run_en(bm_run_en),
     .bm_copy(bm_copy),
+    .bm_scale(bm_scale),
+    .bm_boundary(bm_boundary),
     .branch_metric(branch_metric),
     .dw_present(dw_present),
     .dw_word(dw_word),
diff -ru a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -14,6 +14,7 @@
   input  logic [11:0] apr_llr,
 
   input  logic ctrl_apr_en,
+  input  logic ctrl_llr_scale,
   input  logic [7:1] cw_len,
 
   input  logic table_busy,
@@ -34,6 +35,7 @@
   output logic stp_cw_end,
   output logic stp_run_en,
   output logic stp_copy,
+  output logic stp_scale,
   output logic [7:0] stp_y0,
   output logic [7:0] stp_y1,
   output logic [5:0] stp_la0,
@@ -97,6 +99,7 @@
   logic stp_cw_end_q;
   logic stp_run_en_q;
   logic stp_copy_q;
+  logic stp_scale_q;
   logic [7:0] stp_y0_q;
   logic [7:0] stp_y1_q;
   logic [5:0] stp_la0_q;
@@ -278,6 +281,7 @@
       stp_cw_end_q <= 1'b0;
       stp_run_en_q <= 1'b0;
       stp_copy_q <= 1'b0;
+      stp_scale_q <= 1'b0;
       stp_y0_q <= '0;
       stp_y1_q <= '0;
       stp_la0_q <= '0;
@@ -292,6 +296,8 @@
       stp_cw_end_q <= ~pad_due & next_cw_end;
       stp_run_en_q <= ~pad_due & ~head_first;
       stp_copy_q <= (~pad_due & head_first) ? next_copy : active_copy;
+      // A sector keeps the scaling that was set when its first pair was taken.
+      stp_scale_q <= (~pad_due & head_first) ? ctrl_llr_scale : stp_scale_q;
       stp_y0_q <= pad_due ? 8'd0 : smp_head_q[7:0];
       stp_y1_q <= pad_due ? 8'd0 : smp_head_q[15:8];
       stp_la0_q <= (pad_due | ~apr_needed) ? 6'd0 : apr_head_q[5:0];
@@ -308,6 +314,7 @@
   assign stp_cw_end = stp_cw_end_q;
   assign stp_run_en = stp_run_en_q;
   assign stp_copy = stp_copy_q;
+  assign stp_scale = stp_scale_q;
   assign stp_y0 = stp_y0_q;
   assign stp_y1 = stp_y1_q;
   assign stp_la0 = stp_la0_q;
diff -ru a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -12,6 +12,7 @@
   input  logic step_first,
   input  logic step_last,
   input  logic step_copy,
+  input  logic step_scale,
   input  logic [5:0] delayed_la0,
   input  logic [5:0] delayed_la1,
   input  logic ext_ready,
@@ -33,16 +34,23 @@
   // a cycle.
   localparam int FIFO_DEPTH = 2;
   localparam int PAIR_WIDTH = 16;
+  localparam int EXTRA_WIDTH = 5;
 
   logic advance;
   logic [PAIR_WIDTH-1:0] pair;
+  logic [EXTRA_WIDTH-1:0] extra;
+  logic [6:0] difference_low;
+  logic [6:0] difference_high;
+  logic [EXTRA_WIDTH-1:0] extra_head;
   logic [5:0] ext_low;
   logic [5:0] ext_high;
+  logic [PAIR_WIDTH-1:0] head_out;
   logic fifo_pop;
   logic [1:0] fifo_count_next;
   logic [PAIR_WIDTH-1:0] fifo_head;
 
   logic [FIFO_DEPTH-1:0][PAIR_WIDTH-1:0] fifo_q;
+  logic [FIFO_DEPTH-1:0][EXTRA_WIDTH-1:0] extra_q;
   logic write_pointer_q;
   logic read_pointer_q;
   logic [1:0] fifo_count_q;
@@ -54,21 +62,36 @@
   logic out_copy_q;
   logic out_copy_valid_q;
 
-  // Turn a reliability code into an extrinsic LLR. At the top code the
-  // distance is only a lower bound, so a sign against the decision is unsafe.
-  function automatic logic [5:0] extrinsic(input logic decision, input logic [CODE_WIDTH-1:0] code, input logic [5:0] apriori);
+  // Take the extrinsic LLR before its clamp
+  function automatic logic [6:0] difference(input logic decision, input logic [CODE_WIDTH-1:0] code,
+      input logic [5:0] apriori);
     logic signed [6:0] level;
-    logic signed [6:0] difference;
-    logic signed [6:0] limited;
     level = decision ? -$signed({2'b00, code_value(code)}) : $signed({2'b00, code_value(code)});
     difference = level - 7'($signed(apriori));
-    if (difference > 7'sd31)
+  endfunction
+
+  // Turn the difference into the extrinsic LLR. At the top code the distance
+  // is only a lower bound, so a sign against the decision is unsafe. Scaling
+  // by 3/4 rounds the magnitude to nearest with ties away from zero, so it is
+  // symmetric about zero.
+  function automatic logic [5:0] extrinsic(input logic decision, input logic top, input logic [6:0] raw,
+      input logic scale);
+    logic signed [6:0] value;
+    logic signed [6:0] limited;
+    logic [6:0] magnitude;
+    logic [8:0] scaled_magnitude;
+    value = $signed(raw);
+    magnitude = raw[6] ? 7'(-raw) : raw;
+    scaled_magnitude = (9'(magnitude) * 9'd3 + 9'd2) >> 2;
+    if (scale)
+      value = raw[6] ? -$signed(scaled_magnitude[6:0]) : $signed(scaled_magnitude[6:0]);
+    if (value > 7'sd31)
       limited = 7'sd31;
-    else if (difference < -7'sd31)
+    else if (value < -7'sd31)
       limited = -7'sd31;
     else
-      limited = difference;
-    if (code == 3'(CODE_TOP) && (decision ? limited > 7'sd0 : limited < 7'sd0))
+      limited = value;
+    if (top && (decision ? limited > 7'sd0 : limited < 7'sd0))
       limited = 7'sd0;
     extrinsic = limited[5:0];
   endfunction
@@ -76,9 +99,13 @@
   assign advance = pipe_en & ~rst;
 
   // form the output pair
-  assign ext_low = extrinsic(step_bits[0], step_codes[0], delayed_la0);
-  assign ext_high = extrinsic(step_bits[1], step_codes[1], delayed_la1);
-  assign pair = {step_last, step_first, ext_high, ext_low, step_bits};
+  // The FIFO holds the differences, and the clamp and scaling follow its
+  // read port, where the path from the reorder buffer has ended.
+  assign difference_low = difference(step_bits[0], step_codes[0], delayed_la0);
+  assign difference_high = difference(step_bits[1], step_codes[1], delayed_la1);
+  assign pair = {step_last, step_first, difference_high[5:0], difference_low[5:0], step_bits};
+  assign extra = {step_scale, step_codes[1] == 3'(CODE_TOP), step_codes[0] == 3'(CODE_TOP), difference_high[6],
+                  difference_low[6]};
   assign step_push = advance & step_present & step_valid;
 
   // The input stage ends a pad run in the cycle that pushes a last step, so
@@ -87,12 +114,14 @@
 
   // queue pairs for the skid buffer
   assign fifo_head = fifo_q[read_pointer_q];
+  assign extra_head = extra_q[read_pointer_q];
   assign fifo_pop = (fifo_count_q != 2'd0) & ~spare_valid_q;
   assign fifo_count_next = fifo_count_q + 2'(step_push) - 2'(fifo_pop);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       fifo_q <= '0;
+      extra_q <= '0;
       write_pointer_q <= 1'b0;
       read_pointer_q <= 1'b0;
       fifo_count_q <= '0;
@@ -100,6 +129,7 @@
     end else begin
       if (step_push) begin
         fifo_q[write_pointer_q] <= pair;
+        extra_q[write_pointer_q] <= extra;
         write_pointer_q <= ~write_pointer_q;
       end
       if (fifo_pop)
@@ -109,6 +139,11 @@
     end
   end
 
+  // finish the pair at the FIFO's read port
+  assign ext_low = extrinsic(fifo_head[0], extra_head[2], {extra_head[0], fifo_head[7:2]}, extra_head[4]);
+  assign ext_high = extrinsic(fifo_head[1], extra_head[3], {extra_head[1], fifo_head[13:8]}, extra_head[4]);
+  assign head_out = {fifo_head[15:14], ext_high, ext_low, fifo_head[1:0]};
+
   // Skid buffer on ext_ready. Only this buffer sees ext_ready, and the FIFO
   // refills it from registers, so a pair is never lost or sent twice.
   always_ff @(posedge clk) begin
@@ -124,11 +159,11 @@
       end else begin
         main_valid_q <= fifo_pop;
         if (fifo_pop)
-          main_q <= fifo_head;
+          main_q <= head_out;
       end
     end else if (fifo_pop) begin
       spare_valid_q <= 1'b1;
-      spare_q <= fifo_head;
+      spare_q <= head_out;
     end
   end
 
diff -ru a/rtl/pass_engine.sv b/rtl/pass_engine.sv
--- a/rtl/pass_engine.sv
+++ b/rtl/pass_engine.sv
@@ -21,11 +21,12 @@
   output logic result_valid,
   output logic result_first,
   output logic result_last,
-  output logic result_copy
+  output logic result_copy,
+  output logic result_scale
 );
 
   localparam int SLOTS = WINDOW_BITS / 2;
-  localparam int HELD_WIDTH = BIT_COPY + 1;
+  localparam int HELD_WIDTH = BIT_SCALE + 1;
 
   logic gclk;
   logic advance;
@@ -189,5 +190,6 @@
   assign result_first = word[BIT_FIRST];
   assign result_last = word[BIT_LAST];
   assign result_copy = word[BIT_COPY];
+  assign result_scale = word[BIT_SCALE];
 
 endmodule
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -12,6 +12,7 @@
   output logic [15:0] read_data,
 
   output logic ctrl_apr_en,
+  output logic ctrl_llr_scale,
   output logic [7:1] cw_len,
   output logic [3:0][5:0] cfg_tap,
   output logic [1:0][5:0] cfg_pred,
@@ -63,6 +64,7 @@
   logic ack_q;
   logic [15:0] rdata_q;
   logic apr_en_q;
+  logic llr_scale_q;
   logic [6:0] cw_half_q;
   logic [2:0] shift_q;
   logic [3:0][5:0] tap_q;
@@ -111,13 +113,17 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       apr_en_q <= 1'b0;
+      llr_scale_q <= 1'b0;
       cw_half_q <= 7'd64;
       shift_q <= 3'd2;
       tap_q <= {6'h30, 6'h30, 6'h10, 6'h10};
       pred_q <= '0;
     end else if (write) begin
       case (request_addr)
-        ADDR_CTRL: apr_en_q <= request_wdata[0];
+        ADDR_CTRL: begin
+          apr_en_q <= request_wdata[0];
+          llr_scale_q <= request_wdata[1];
+        end
         ADDR_CW_LEN: cw_half_q <= request_wdata[7:1];
         ADDR_METRIC_SHIFT: shift_q <= request_wdata[2:0];
         ADDR_TAP0: tap_q[0] <= request_wdata[5:0];
@@ -196,7 +202,7 @@
   always_comb begin
     case (request_addr)
       ADDR_ID: read_value = BLOCK_ID;
-      ADDR_CTRL: read_value = {15'd0, apr_en_q};
+      ADDR_CTRL: read_value = {14'd0, llr_scale_q, apr_en_q};
       ADDR_CW_LEN: read_value = {8'd0, cw_half_q, 1'b0};
       ADDR_METRIC_SHIFT: read_value = {13'd0, shift_q};
       ADDR_TAP0: read_value = {10'd0, tap_q[0]};
@@ -228,6 +234,7 @@
   assign acknowledge = ack_q;
   assign read_data = rdata_q;
   assign ctrl_apr_en = apr_en_q;
+  assign ctrl_llr_scale = llr_scale_q;
   assign cw_len = cw_half_q;
   assign cfg_tap = committed_tap_q;
   assign cfg_pred = committed_pred_q;
diff -ru a/rtl/reorder_buffer.sv b/rtl/reorder_buffer.sv
--- a/rtl/reorder_buffer.sv
+++ b/rtl/reorder_buffer.sv
@@ -10,8 +10,10 @@
   input  logic scan_en,
   input  logic write,
   input  logic [ENTRY_WIDTH-1:0] write_data,
+  input  logic write_scale,
   output logic read_present,
-  output logic [ENTRY_WIDTH-1:0] read_data
+  output logic [ENTRY_WIDTH-1:0] read_data,
+  output logic read_scale
 );
 
   logic gclk;
@@ -21,6 +23,7 @@
   logic ascending_q;
   logic filled_q;
   logic [EPOCH_WORDS-1:0][ENTRY_WIDTH-1:0] entry_q;
+  logic [EPOCH_WORDS-1:0] scale_q;
 
   clock_gate u_cg (
     .clk(clk),
@@ -33,6 +36,7 @@
   // rewritten in the same advance, so the address order flips every epoch.
   assign address = ascending_q ? time_q : ~time_q;
   assign read_data = entry_q[address];
+  assign read_scale = scale_q[address];
   assign read_present = write & filled_q;
 
   // step through the epoch
@@ -52,10 +56,13 @@
 
   // store the decoded step
   always_ff @(posedge gclk) begin
-    if (rst)
+    if (rst) begin
       entry_q <= '0;
-    else if (write)
+      scale_q <= '0;
+    end else if (write) begin
       entry_q[address] <= write_data;
+      scale_q[address] <= write_scale;
+    end
   end
 
 endmodule
diff -ru a/rtl/sova_detector.sv b/rtl/sova_detector.sv
--- a/rtl/sova_detector.sv
+++ b/rtl/sova_detector.sv
@@ -51,12 +51,14 @@
   logic stp_cw_end;
   logic stp_run_en;
   logic stp_copy;
+  logic stp_scale;
   logic [7:0] stp_y0;
   logic [7:0] stp_y1;
   logic [5:0] stp_la0;
   logic [5:0] stp_la1;
 
   logic ctrl_apr_en;
+  logic ctrl_llr_scale;
   logic [7:1] cw_len;
   logic [3:0][5:0] cfg_tap;
   logic [1:0][5:0] cfg_pred;
@@ -125,6 +127,7 @@
     .apr_ready(apr_ready),
     .apr_llr(apr_llr),
     .ctrl_apr_en(ctrl_apr_en),
+    .ctrl_llr_scale(ctrl_llr_scale),
     .cw_len(cw_len),
     .table_busy(table_busy),
     .active_copy(active_copy),
@@ -142,6 +145,7 @@
     .stp_cw_end(stp_cw_end),
     .stp_run_en(stp_run_en),
     .stp_copy(stp_copy),
+    .stp_scale(stp_scale),
     .stp_y0(stp_y0),
     .stp_y1(stp_y1),
     .stp_la0(stp_la0),
@@ -169,6 +173,7 @@
     .stp_cw_end(stp_cw_end),
     .stp_run_en(stp_run_en),
     .stp_copy(stp_copy),
+    .stp_scale(stp_scale),
     .stp_y0(stp_y0),
     .stp_y1(stp_y1),
     .stp_la0(stp_la0),
@@ -234,6 +239,7 @@
     .acknowledge(acknowledge),
     .read_data(read_data),
     .ctrl_apr_en(ctrl_apr_en),
+    .ctrl_llr_scale(ctrl_llr_scale),
     .cw_len(cw_len),
     .cfg_tap(cfg_tap),
     .cfg_pred(cfg_pred),
diff -ru a/rtl/sova_pkg.sv b/rtl/sova_pkg.sv
--- a/rtl/sova_pkg.sv
+++ b/rtl/sova_pkg.sv
@@ -19,6 +19,7 @@
   localparam int BIT_FIRST = 131;
   localparam int BIT_STATE_LO = 132;
   localparam int BIT_COPY = 136;
+  localparam int BIT_SCALE = 137;
 
   // traceback memory
   localparam int EPOCH_WORDS = 32;
