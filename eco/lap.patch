--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -77,6 +77,7 @@
   logic real_ready;
   logic pad_due;
   logic hold_due;
+  logic window_stall;
   logic lap_running;
   logic idle_step;
   logic advance;
@@ -106,6 +107,7 @@
   logic in_sector_q;
   logic [6:0] lap_step_q;
   logic lap_running_q;
+  logic stall_held_q;
   logic [1:0] laps_q;
   logic [8:0] drop_q;
   logic out_drop_q;
@@ -228,10 +230,16 @@
   // written to the banks or the delay line, so after a lap they stand where
   // they stood before it, and the running sector goes on as if it had not
   // stalled. A lap once begun runs to its end, and laps follow each other
-  // while the sector before is still on its way.
+  // while the sector before is still on its way. A stall inside the window
+  // first stops every step for one cycle, as a stall outside it does, and
+  // runs laps only from its second cycle. That cycle delays the steps on
+  // their way to the output FIFO by one, which the latency limit leaves room
+  // for once, so it is taken only if no such cycle has delayed them since
+  // the last time that no window was open.
   assign end_pending = end_pending_q;
   assign lap_running = lap_running_q;
-  assign hold_due = lap_running | (in_sector_q & end_pending & ~head_cut & ~real_ready);
+  assign window_stall = in_sector_q & end_pending & ~head_cut & ~real_ready;
+  assign hold_due = lap_running | (window_stall & stall_held_q);
   assign idle_step = pad_due | hold_due;
 
   // decide the advance from registers
@@ -294,9 +302,10 @@
       pad_run_q <= 1'b0;
   end
 
-  // Count the advances since the last real step, and since the last real step
-  // of the sector before the running one. That step reaches the output FIFO
-  // END_STEPS advances after it was taken.
+  // Count the real and pad steps since the last real step, which a lap
+  // leaves where it stood, and every advance since the last real step of the
+  // sector before the running one, which moves on during the laps. That step
+  // reaches the output FIFO END_STEPS advances after it was taken.
   function automatic logic [7:0] age_after(input logic [7:0] age);
     return (age < END_STEPS) ? age + 8'd1 : END_STEPS;
   endfunction
@@ -310,7 +319,7 @@
       end_age_q <= END_STEPS;
       end_pending_q <= 1'b0;
     end else if (advance) begin
-      since_real_q <= take_real ? 8'd0 : age_after(since_real_q);
+      since_real_q <= take_real ? 8'd0 : (take_hold ? since_real_q : age_after(since_real_q));
       end_age_q <= end_age_next;
       end_pending_q <= end_pending_next;
     end
@@ -340,6 +349,16 @@
       lasts_pending_q <= lasts_pending_q + {2'd0, take_real & head_last} - {2'd0, last_out};
   end
 
+  // note the cycle that a stall inside the window stopped, until no window is open
+  always_ff @(posedge clk) begin
+    if (rst)
+      stall_held_q <= 1'b0;
+    else if (window_stall & ~lap_running & out_room)
+      stall_held_q <= 1'b1;
+    else if (~end_pending_q)
+      stall_held_q <= 1'b0;
+  end
+
   // count the steps of a lap and the laps since the running sector started
   always_ff @(posedge clk) begin
     if (rst) begin
