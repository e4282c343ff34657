diff -ru a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -66,6 +66,8 @@
 
   logic head_first;
   logic head_last;
+  logic head_cut;
+  logic apr_drop;
   logic apr_needed;
   logic real_ready;
   logic pad_due;
@@ -78,6 +80,7 @@
   logic [5:0] next_position;
 
   logic after_last_q;
+  logic cut_dropped_q;
   logic run_apr_en_q;
   logic [5:0] cw_end_position_q;
   logic [5:0] position_q;
@@ -133,7 +136,7 @@
   end
 
   // buffer a priori pairs
-  assign apr_ready = ~rst & ~apr_tail_valid_q & (run_apr_en_q | ctrl_apr_en);
+  assign apr_ready = ~rst & ~apr_tail_valid_q & (run_apr_en_q | ctrl_apr_en) & ~apr_drop;
   assign apr_push = apr_valid & apr_ready;
   assign apr_pop = take_real & apr_needed;
   assign apr_head_load = apr_pop ? (apr_tail_valid_q | apr_push) : (apr_push & ~apr_head_valid_q);
@@ -143,6 +146,9 @@
     if (rst) begin
       apr_head_valid_q <= 1'b0;
       apr_tail_valid_q <= 1'b0;
+    end else if (apr_drop) begin
+      apr_head_valid_q <= 1'b0;
+      apr_tail_valid_q <= 1'b0;
     end else begin
       if (apr_pop | apr_head_load)
         apr_head_valid_q <= apr_head_load;
@@ -167,11 +173,25 @@
   assign head_first = smp_head_q[16] | after_last_q;
   assign head_last = smp_head_q[17];
   assign apr_needed = head_first ? ctrl_apr_en : run_apr_en_q;
-  assign real_ready = smp_head_valid_q & (~apr_needed | apr_head_valid_q) & ~(head_first & table_busy);
+  assign real_ready = smp_head_valid_q & (~apr_needed | (apr_head_valid_q & ~apr_drop)) & ~(head_first & table_busy);
+
+  // A first pair inside a sector cuts it. The a priori pairs held for the cut
+  // sector beyond its last pair are dropped once, when the cutting pair is
+  // next, so that the cutting sector starts with its own.
+  assign head_cut = smp_head_valid_q & smp_head_q[16] & in_sector_q;
+  assign apr_drop = head_cut & run_apr_en_q & ~cut_dropped_q;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      cut_dropped_q <= 1'b0;
+    else
+      cut_dropped_q <= head_cut & ~take_real;
+  end
 
-  // Pad whenever the waiting first pair cannot go, so that a repeat pass
-  // waiting for a priori LLRs never holds back the sector before it.
-  assign pad_due = pad_run_q & ~real_ready;
+  // Pad whenever the waiting first pair cannot go, after a sector's last pair
+  // or at a cut, so that a table rebuild or a repeat pass waiting for a priori
+  // LLRs never holds back the sector before it.
+  assign pad_due = (pad_run_q | head_cut) & ~real_ready;
 
   // decide the advance from registers
   assign take_real = ~rst & out_room & real_ready;
@@ -286,7 +306,7 @@
       stp_present_q <= 1'b1;
       stp_valid_q <= ~pad_due;
       stp_pad_q <= pad_due;
-      stp_restart_q <= pad_due ? stp_last_q : head_first;
+      stp_restart_q <= pad_due ? stp_valid_q : head_first;
       stp_first_q <= ~pad_due & head_first;
       stp_last_q <= ~pad_due & head_last;
       stp_cw_end_q <= ~pad_due & next_cw_end;
