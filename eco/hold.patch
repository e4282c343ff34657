diff -ruN a/rtl/delay_line.sv b/rtl/delay_line.sv
--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -7,6 +7,7 @@
   input  logic pipe_en,
   input  logic scan_en,
   input  logic stp_present,
+  input  logic stp_hold,
   input  logic [7:0] stp_y0,
   input  logic [7:0] stp_y1,
   input  logic [5:0] stp_la0,
@@ -38,6 +39,7 @@
   logic [DELAY_WORD_WIDTH-1:0] word;
 
   logic [7:0] write_index_q;
+  logic [7:0] hold_count_q;
   logic [1:0] read_ram_q;
   logic macro_fresh_q;
   logic [DELAY_WORD_WIDTH-1:0] held_q;
@@ -50,25 +52,35 @@
   );
 
   // count present steps
+  // A hold step is not written and leaves the write index as it is, while
+  // the read index moves on with the count of hold steps in a row. The first
+  // step after the laps clears that count, so the steps after them find the
+  // words that they would have found without the laps.
   assign step_go = pipe_en & ~rst & stp_present;
-  assign read_index = write_index_q - 8'(READ_DISTANCE);
+  assign read_index = write_index_q + hold_count_q - 8'(READ_DISTANCE);
   assign write_word = {stp_la1, stp_la0, stp_y1, stp_y0};
 
   always_ff @(posedge gclk) begin
     if (rst) begin
       write_index_q <= '0;
+      hold_count_q <= '0;
       read_ram_q <= '0;
     end else if (stp_present) begin
-      write_index_q <= write_index_q + 8'd1;
+      if (stp_hold) begin
+        hold_count_q <= hold_count_q + 8'd1;
+      end else begin
+        hold_count_q <= '0;
+        write_index_q <= write_index_q + 8'd1;
+      end
       read_ram_q <= read_index[1:0];
     end
   end
 
   // spread the steps over the macros in turn
   for (genvar d = 0; d < NUM_DELAY_RAMS; d++) begin : g_ram
-    assign ram_write[d] = step_go & (write_index_q[1:0] == 2'(d));
+    assign ram_write[d] = step_go & ~stp_hold & (write_index_q[1:0] == 2'(d));
     assign ram_read[d] = step_go & (read_index[1:0] == 2'(d));
-    assign ram_addr[d] = (write_index_q[1:0] == 2'(d)) ? write_index_q[7:2] : read_index[7:2];
+    assign ram_addr[d] = (~stp_hold & (write_index_q[1:0] == 2'(d))) ? write_index_q[7:2] : read_index[7:2];
 
     ram_64x28 u_ram (
       .clk(clk),
diff -ruN a/rtl/detector_back.sv b/rtl/detector_back.sv
--- a/rtl/detector_back.sv
+++ b/rtl/detector_back.sv
@@ -13,12 +13,14 @@
   input  logic [3:0] dw_prev_best,
   input  logic stp_present,
   input  logic stp_valid,
+  input  logic stp_hold,
   input  logic [7:0] stp_y0,
   input  logic [7:0] stp_y1,
   input  logic [5:0] stp_la0,
   input  logic [5:0] stp_la1,
   input  logic [1:0][3:0][5:0] copy_taps,
   input  logic ext_ready,
+  input  logic out_drop,
   output logic ext_valid,
   output logic [1:0] ext_bit,
   output logic [11:0] ext_llr,
@@ -35,6 +37,7 @@
   localparam int ENTRY_WIDTH = 12;
 
   logic [1:0] pass_start;
+  logic [3:0] start_state;
   logic [1:0] read_issue;
   logic [1:0] read_decode;
   logic [1:0][1:0] read_bank;
@@ -68,7 +71,9 @@
     .scan_en(scan_en),
     .dw_present(dw_present),
     .dw_word(dw_word),
+    .dw_prev_best(dw_prev_best),
     .pass_start(pass_start),
+    .start_state(start_state),
     .read_issue(read_issue),
     .read_decode(read_decode),
     .read_bank(read_bank),
@@ -86,7 +91,7 @@
       .pipe_en(pipe_en),
       .scan_en(scan_en),
       .pass_start(pass_start[g]),
-      .start_state(dw_prev_best),
+      .start_state(start_state),
       .read_issue(read_issue[g]),
       .read_decode(read_decode[g]),
       .read_bank(read_bank[g]),
@@ -132,6 +137,7 @@
     .pipe_en(pipe_en),
     .scan_en(scan_en),
     .stp_present(stp_present),
+    .stp_hold(stp_hold),
     .stp_y0(stp_y0),
     .stp_y1(stp_y1),
     .stp_la0(stp_la0),
@@ -156,6 +162,7 @@
     .delayed_la0(delayed_la0),
     .delayed_la1(delayed_la1),
     .ext_ready(ext_ready),
+    .out_drop(out_drop),
     .step_push(step_push),
     .ext_valid(ext_valid),
     .ext_bit(ext_bit),
diff -ruN a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -43,7 +43,8 @@
   output logic cw_end_event,
   output logic sector_end_event,
   output logic in_sector,
-  output logic pad_running
+  output logic pad_running,
+  output logic out_drop
 );
 
   localparam logic [7:0] END_STEPS = 8'd136;
@@ -76,6 +77,7 @@
   logic real_ready;
   logic pad_due;
   logic hold_due;
+  logic lap_running;
   logic idle_step;
   logic advance;
   logic take_real;
@@ -97,10 +99,21 @@
   logic [7:0] since_real_q;
   logic [7:0] end_age_q;
   logic [7:0] end_age_next;
+  logic end_pending_next;
   logic end_pending_q;
   logic [4:0] step_index_q;
   logic [2:0] lasts_pending_q;
   logic in_sector_q;
+  logic [6:0] lap_step_q;
+  logic lap_running_q;
+  logic [1:0] laps_q;
+  logic [8:0] drop_q;
+  logic out_drop_q;
+  logic drop_armed_q;
+  logic [1:0] laps_now;
+  logic window_end;
+  logic drop_early;
+  logic drop_fire;
   logic cw_end_event_q;
   logic sector_end_event_q;
 
@@ -206,17 +219,23 @@
   // Pad whenever the waiting first pair cannot go, after a sector's last pair
   // or at a cut, so that a table rebuild or a repeat pass waiting for a priori
   // LLRs never holds back the sector before it.
-  assign pad_due = (pad_run_q | head_cut) & ~real_ready;
+  assign pad_due = (pad_run_q | head_cut) & ~real_ready & ~lap_running;
 
   // While the last real step of the sector before is on its way to the output
   // FIFO, a stalled sector runs hold steps, which move the pipeline on and
-  // leave the trellis as it is.
+  // leave the trellis as it is. They come in laps of 128, four epochs, after
+  // which the banks, the passes and the delay line repeat. A hold word is not
+  // written to the banks or the delay line, so after a lap they stand where
+  // they stood before it, and the running sector goes on as if it had not
+  // stalled. A lap once begun runs to its end, and laps follow each other
+  // while the sector before is still on its way.
   assign end_pending = end_pending_q;
-  assign hold_due = in_sector_q & end_pending & ~head_cut & ~real_ready;
+  assign lap_running = lap_running_q;
+  assign hold_due = lap_running | (in_sector_q & end_pending & ~head_cut & ~real_ready);
   assign idle_step = pad_due | hold_due;
 
   // decide the advance from registers
-  assign take_real = ~rst & out_room & real_ready;
+  assign take_real = ~rst & out_room & real_ready & ~lap_running;
   assign take_pad = ~rst & out_room & pad_due;
   assign take_hold = ~rst & out_room & hold_due;
   assign advance = take_real | take_pad | take_hold;
@@ -283,6 +302,7 @@
   endfunction
 
   assign end_age_next = age_after(take_first ? since_real_q : end_age_q);
+  assign end_pending_next = end_age_next < END_STEPS;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -292,7 +312,7 @@
     end else if (advance) begin
       since_real_q <= take_real ? 8'd0 : age_after(since_real_q);
       end_age_q <= end_age_next;
-      end_pending_q <= end_age_next < END_STEPS;
+      end_pending_q <= end_pending_next;
     end
   end
 
@@ -320,6 +340,59 @@
       lasts_pending_q <= lasts_pending_q + {2'd0, take_real & head_last} - {2'd0, last_out};
   end
 
+  // count the steps of a lap and the laps since the running sector started
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lap_step_q <= '0;
+      lap_running_q <= 1'b0;
+      laps_q <= '0;
+    end else begin
+      if (take_hold) begin
+        lap_step_q <= lap_step_q + 7'd1;
+        lap_running_q <= (lap_step_q != 7'd127) | end_pending_next;
+      end
+      if (take_first)
+        laps_q <= '0;
+      else if (take_hold & (lap_step_q == 7'd0) & (laps_q != 2'd3))
+        laps_q <= laps_q + 2'd1;
+    end
+  end
+
+  // The last step of the sector before reaches the output FIFO during the
+  // laps, in the hold step that ends its hold window. From the eighth hold
+  // step, whose word is the first to reach the banks, the advances yield the
+  // laps' view of the steps, and they yield the same again after each lap.
+  // Drop the output steps of 128 advances for each lap, from the later of
+  // the advance after that last step and the eighth hold step; the outputs
+  // in between, if any, are the running sector's own.
+  assign laps_now = laps_q + {1'b0, take_hold & (lap_step_q == 7'd0)};
+  assign window_end = take_hold & end_pending_q & ~end_pending_next;
+  assign drop_early = (laps_now == 2'd1) & (lap_step_q < 7'd7);
+  assign drop_fire = take_hold & drop_armed_q & (lap_step_q == 7'd7);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_q <= '0;
+      out_drop_q <= 1'b0;
+      drop_armed_q <= 1'b0;
+    end else begin
+      if (window_end & drop_early)
+        drop_armed_q <= 1'b1;
+      else if (drop_fire)
+        drop_armed_q <= 1'b0;
+      if (window_end & ~drop_early) begin
+        drop_q <= {laps_now, 7'd0};
+        out_drop_q <= 1'b1;
+      end else if (drop_fire) begin
+        drop_q <= 9'd128;
+        out_drop_q <= 1'b1;
+      end else if (advance & out_drop_q) begin
+        drop_q <= drop_q - 9'd1;
+        out_drop_q <= drop_q != 9'd1;
+      end
+    end
+  end
+
   // flag counter events
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -391,5 +464,6 @@
   assign sector_end_event = sector_end_event_q;
   assign in_sector = in_sector_q;
   assign pad_running = pad_run_q;
+  assign out_drop = out_drop_q;
 
 endmodule
diff -ruN a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -15,6 +15,7 @@
   input  logic [5:0] delayed_la0,
   input  logic [5:0] delayed_la1,
   input  logic ext_ready,
+  input  logic out_drop,
   output logic step_push,
   output logic ext_valid,
   output logic [1:0] ext_bit,
@@ -79,7 +80,7 @@
   assign ext_low = extrinsic(step_bits[0], step_codes[0], delayed_la0);
   assign ext_high = extrinsic(step_bits[1], step_codes[1], delayed_la1);
   assign pair = {step_last, step_first, ext_high, ext_low, step_bits};
-  assign step_push = advance & step_present & step_valid;
+  assign step_push = advance & step_present & step_valid & ~out_drop;
 
   // The input stage ends a pad run in the cycle that pushes a last step, so
   // this pulse is not registered.
@@ -144,7 +145,7 @@
     if (rst) begin
       out_copy_q <= 1'b0;
       out_copy_valid_q <= 1'b0;
-    end else if (advance & step_present) begin
+    end else if (advance & step_present & ~out_drop) begin
       out_copy_q <= step_copy;
       out_copy_valid_q <= 1'b1;
     end
diff -ruN a/rtl/pass_engine.sv b/rtl/pass_engine.sv
--- a/rtl/pass_engine.sv
+++ b/rtl/pass_engine.sv
@@ -33,10 +33,6 @@
   logic [HELD_WIDTH-1:0] word;
   logic [NUM_STATES-1:0][RECORD_WIDTH-1:0] records;
   logic word_restart;
-  logic word_hold;
-  logic freeze;
-  logic track_enable;
-  logic track_clk;
   logic [3:0] word_state;
   logic [RECORD_WIDTH-1:0] main_record;
   logic in_range;
@@ -99,7 +95,6 @@
   // split the word
   assign records = word[NUM_STATES*RECORD_WIDTH-1:0];
   assign word_restart = word[BIT_RESTART];
-  assign word_hold = word[BIT_FIRST] & ~word[BIT_VALID];
   assign word_state = word[BIT_STATE_LO +: 4];
   assign main_record = records[main_state_q];
 
@@ -109,7 +104,7 @@
       main_state_q <= '0;
     else if (pass_start)
       main_state_q <= start_state;
-    else if (pending_q & ~word_hold)
+    else if (pending_q)
       main_state_q <= word_restart ? word_state : predecessor(main_state_q, main_record[1:0]);
   end
 
@@ -121,18 +116,7 @@
   assign end_spawn = in_range & word_restart;
   assign survive = pending_q & ~word_restart & ~pass_start;
 
-  // A hold word is passed over: the trackers neither move nor age there
-  assign freeze = pending_q & word_hold & ~pass_start;
-  assign track_enable = pipe_en & (rst | ~freeze);
-
-  clock_gate u_track_cg (
-    .clk(clk),
-    .enable(track_enable),
-    .test_enable(scan_en),
-    .gclk(track_clk)
-  );
-
-  always_ff @(posedge track_clk) begin
+  always_ff @(posedge gclk) begin
     if (rst) begin
       tracker_valid_q <= '0;
       tracker_state_q <= '0;
diff -ruN a/rtl/sova_detector.sv b/rtl/sova_detector.sv
--- a/rtl/sova_detector.sv
+++ b/rtl/sova_detector.sv
@@ -77,6 +77,7 @@
   logic out_copy;
   logic out_copy_valid;
   logic last_out;
+  logic out_drop;
   logic err_update;
   logic [31:0] err_value;
 
@@ -151,7 +152,8 @@
     .cw_end_event(cw_end_event),
     .sector_end_event(sector_end_event),
     .in_sector(in_sector),
-    .pad_running(pad_running)
+    .pad_running(pad_running),
+    .out_drop(out_drop)
   );
 
   // compute branch metrics and ACS
@@ -206,12 +208,14 @@
     .dw_prev_best(dw_prev_best),
     .stp_present(stp_present),
     .stp_valid(stp_valid),
+    .stp_hold(stp_hold),
     .stp_y0(stp_y0),
     .stp_y1(stp_y1),
     .stp_la0(stp_la0),
     .stp_la1(stp_la1),
     .copy_taps(copy_taps),
     .ext_ready(ext_ready),
+    .out_drop(out_drop),
     .ext_valid(ext_valid),
     .ext_bit(ext_bit),
     .ext_llr(ext_llr),
diff -ruN a/rtl/trace_banks.sv b/rtl/trace_banks.sv
--- a/rtl/trace_banks.sv
+++ b/rtl/trace_banks.sv
@@ -8,7 +8,9 @@
   input  logic scan_en,
   input  logic dw_present,
   input  logic [WORD_WIDTH-1:0] dw_word,
+  input  logic [3:0] dw_prev_best,
   output logic [1:0] pass_start,
+  output logic [3:0] start_state,
   output logic [1:0] read_issue,
   output logic [1:0] read_decode,
   output logic [1:0][1:0] read_bank,
@@ -18,6 +20,7 @@
 
   logic gclk;
   logic step_go;
+  logic dw_hold;
   logic [1:0] write_bank;
   logic [4:0] write_word;
   logic [1:0] converge_bank;
@@ -30,6 +33,7 @@
 
   logic [6:0] step_q;
   logic [1:0] epochs_q;
+  logic [NUM_BANKS-1:0][3:0] start_state_q;
 
   clock_gate u_cg (
     .clk(clk),
@@ -39,7 +43,10 @@
   );
 
   // count written steps and finished epochs
+  // A hold word keeps its place in the count but is not written, so the
+  // banks hold after a lap of 128 what they held before it.
   assign step_go = pipe_en & ~rst & dw_present;
+  assign dw_hold = dw_word[BIT_FIRST] & ~dw_word[BIT_VALID];
   assign write_bank = step_q[6:5];
   assign write_word = step_q[4:0];
 
@@ -71,9 +78,21 @@
     assign pass_start[g] = step_go & converge_live & ~read_decode[g] & (write_word == 5'd0);
   end
 
+  // A pass starts at the best state after the last step written. A pass that
+  // starts at a hold word takes the state that the pass starting at the same
+  // place a lap before took, so that it runs as that pass ran.
+  assign start_state = dw_hold ? start_state_q[write_bank] : dw_prev_best;
+
+  always_ff @(posedge gclk) begin
+    if (rst)
+      start_state_q <= '0;
+    else if (dw_present & ~dw_hold & (write_word == 5'd0))
+      start_state_q[write_bank] <= dw_prev_best;
+  end
+
   // drive the bank accesses
   for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
-    assign bank_write[b] = step_go & (write_bank == 2'(b));
+    assign bank_write[b] = step_go & ~dw_hold & (write_bank == 2'(b));
     assign bank_read[b] = step_go & ((converge_live & (converge_bank == 2'(b))) | (decode_live & (decode_bank == 2'(b))));
     assign bank_addr[b] = (write_bank == 2'(b)) ? write_word : read_word;
 
