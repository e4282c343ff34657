--- a/tb/sova_detector_tb.sv	2026-12-22 16:50:33.454247403 +0000
+++ b/tb/sova_detector_tb.sv	2026-12-22 16:50:33.462266991 +0000
@@ -149,6 +149,8 @@
   bit pair_last [MAX_PAIRS];
   bit pair_pad [MAX_PAIRS];
   bit pair_need_apr [MAX_PAIRS];
+  bit pair_scale [MAX_PAIRS];
+  bit expect_scale [MAX_PAIRS];
   int pair_sector [MAX_PAIRS];
   int pair_sector_start [MAX_PAIRS];
   int apr_list [MAX_PAIRS];
@@ -197,6 +199,7 @@
   int apr_gap_max;
   int backpressure_from_pair;
   bit hold_for_writes;
+  int hold_at_pair;
   bit expect_ready;
   bit decoder_holds_apr;
 
@@ -359,7 +362,7 @@
   function automatic logic [15:0] written_value(logic [5:0] addr, logic [15:0] data);
     case (addr)
       ADDR_ID: return ID_VALUE;
-      ADDR_CTRL: return data & 16'h0001;
+      ADDR_CTRL: return data & 16'h0003;
       ADDR_CW_LEN: return data & 16'h00FE;
       ADDR_METRIC_SHIFT: return data & 16'h0007;
       6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09: return data & 16'h003F;
@@ -544,6 +547,7 @@
     int sector_start_pair;
     int steps_per_codeword;
     bit sector_apr;
+    bit sector_scale;
     bit commit_pending;
     bit table_copy;
 
@@ -554,6 +558,7 @@
     sector_step = 0;
     steps_per_codeword = 64;
     sector_apr = 1'b0;
+    sector_scale = 1'b0;
     commit_pending = 1'b0;
     table_copy = 1'b0;
     apr_count = 0;
@@ -606,6 +611,7 @@
       if (pair_first[i]) begin
         sector_step = 0;
         sector_apr = ctrl[0];
+        sector_scale = ctrl[1];
         steps_per_codeword = used_cw_len(cw_len) / 2;
         if (commit_pending) begin
           table_copy = !table_copy;
@@ -617,6 +623,8 @@
       pair_sector[i] = sector_count - 1;
       pair_sector_start[i] = sector_start_pair;
       pair_need_apr[i] = sector_apr;
+      pair_scale[i] = sector_scale;
+      expect_scale[i] = sector_scale;
 
       // Check that the case gives a full pad run wherever the decoder holds its a priori pairs
       if (decoder_holds_apr && apr_held(i) && !pair_pad[i - 1])
@@ -1327,6 +1335,7 @@
     last_output_cycle = cycle;
     first_output_cycle = -1;
     sectors_done = 0;
+    hold_at_pair = -1;
     next_write = 0;
     writes_landed = 0;
     write_due = next_write_due();
@@ -1339,7 +1348,7 @@
   // The tables run does not hold it, because a held input stalls the pipeline and hides a rebuild that
   // waits for a copy to be freed by a stall.
   function automatic bit sample_may_start();
-    if (smp_next >= in_count || (write_due && hold_for_writes) || pad_wait)
+    if (smp_next >= in_count || (write_due && hold_for_writes) || pad_wait || smp_next == hold_at_pair)
       return 1'b0;
     if (smp_gap_left > 0) begin
       smp_gap_left--;
@@ -1437,6 +1446,48 @@
     return $sformatf(", a priori pairs of sector %0d held for the end of the pad run", pair_sector[pair]);
   endfunction
 
+  function automatic int compand_value(int code);
+    case (code)
+      0: return 0;
+      1: return 1;
+      2: return 2;
+      3: return 4;
+      4: return 6;
+      5: return 9;
+      6: return 14;
+      default: return 20;
+    endcase
+  endfunction
+
+  // Form the extrinsic LLR of a reliability value scaled by 3/4, rounded half away from zero
+  function automatic int scaled_extrinsic(bit decision, int value, int la);
+    int difference;
+    int magnitude;
+    difference = (decision ? -value : value) - la;
+    magnitude = difference < 0 ? -difference : difference;
+    magnitude = (3 * magnitude + 2) / 4;
+    difference = difference < 0 ? -magnitude : magnitude;
+    if (difference > 31)
+      difference = 31;
+    if (difference < -31)
+      difference = -31;
+    if (value == 20 && (decision ? difference > 0 : difference < 0))
+      difference = 0;
+    return difference;
+  endfunction
+
+  // Scale a model pair of a sector without a priori input, where ext is the reliability value itself
+  function automatic logic [15:0] scaled_pair(logic [15:0] word);
+    logic [15:0] scaled;
+    scaled = word;
+    for (int b = 0; b < 2; b++) begin
+      int ext;
+      ext = int'($signed(word[2 + 6 * b +: 6]));
+      scaled[2 + 6 * b +: 6] = 6'(scaled_extrinsic(word[b], word[b] ? -ext : ext, 0));
+    end
+    return scaled;
+  endfunction
+
   // Check one output pair against the model and the sign rule
   task automatic check_output(input logic [15:0] actual);
     logic [15:0] expected;
@@ -1446,6 +1497,8 @@
       report_error($sformatf("extra output pair %0d: %s", out_taken, pair_text(actual)));
       return;
     end
+    if (expect_scale[out_taken] != pair_scale[out_taken])
+      expected = scaled_pair(expected);
     if (actual !== expected)
       report_error($sformatf("pair %0d (sector %0d): expected %s, got %s", out_taken, pair_sector[out_taken],
                              pair_text(expected), pair_text(actual)));
@@ -1466,6 +1519,17 @@
         report_error($sformatf("pair %0d bit %0d: ext_llr -32 is outside -31 to +31", out_taken, b));
         continue;
       end
+      if (expect_scale[out_taken]) begin
+        bit found;
+        found = 1'b0;
+        for (int code = 0; code < 8; code++)
+          if (scaled_extrinsic(decision, compand_value(code), la) == ext)
+            found = 1'b1;
+        if (!found)
+          report_error($sformatf("pair %0d bit %0d: ext %0d with La %0d and decision %0d is no scaled reliability value",
+                                 out_taken, b, ext, la, decision));
+        continue;
+      end
       if (ext == 31 || ext == -31)
         continue;
       if (ext == 0 && (decision ? la < -20 : la > 20))
@@ -2308,6 +2372,111 @@
     sweep_reset_fall(1'b1);
     sweep_reset_release();
     sweep_port_reset(ADDR_CW_LEN, 16'h0040, 16'h0062);
+    sweep_port_reset(ADDR_CTRL, 16'h0000, 16'h0002);
+  endtask
+
+  // Expect the outputs of one sector scaled, from the model's unscaled values
+  // Without a priori input the model's extrinsic value is the signed reliability value itself, so its scaled
+  // value follows exactly.
+  task automatic expect_scaled_sector(input int sector);
+    for (int i = 0; i < in_count; i++)
+      expect_scale[i] = pair_scale[i];
+    for (int i = 0; i < in_count; i++)
+      if (pair_sector[i] == sector) begin
+        if (pair_need_apr[i])
+          fail($sformatf("sector %0d uses a priori LLRs, so the bench cannot scale its outputs", sector));
+        expect_scale[i] = 1'b1;
+      end
+    $display("[%0.1f ns] expecting sector %0d scaled", $realtime, sector);
+  endtask
+
+  // Set CTRL[1] right after each reset and change it in mid-sector
+  // Each write lands while the input is held in the middle of sector 0, so the rest of that sector must keep the
+  // value that its first pair took.
+  task automatic run_scale_timing();
+    int second;
+    int middle;
+    int rises_before;
+    realtime release_time;
+
+    second = -1;
+    for (int i = 1; i < in_count; i++)
+      if (pair_first[i] && second < 0)
+        second = i;
+    if (cfg_count != 0 || sector_count != 2 || second < 0)
+      fail("the CTRL[1] timing test needs a case of two sectors without register writes");
+    middle = second / 2;
+
+    // Cut the register port in sector 0, then raise a CTRL[1] write in the first clk_cfg cycle after the release
+    clear_stream_state();
+    expect_scaled_sector(1);
+    hold_at_pair = middle;
+    cfg_auto = 1'b1;
+    mode = MODE_RUN;
+    wait (smp_next == middle);
+    cfg_take();
+    $display("[%0.1f ns] cycle %0d: resetting the register port after pair %0d", $realtime, cycle, smp_next - 1);
+    @(posedge clk_cfg);
+    #1.1;
+    rst_cfg_n = 1'b0;
+    repeat (6) @(posedge clk_cfg);
+    #1.2;
+    rst_cfg_n = 1'b1;
+    rises_before = ack_rises;
+    fork
+      cfg_write(ADDR_CTRL, 16'h0002);
+      begin
+        @(posedge clk_cfg);
+        if (cfg_req !== 1'b1)
+          report_error("cfg_req of the CTRL write is not high at the first clk_cfg edge after rst_cfg_n");
+      end
+    join
+    if (ack_rises - rises_before != 1)
+      report_error($sformatf("CTRL write after rst_cfg_n: cfg_ack rose %0d times", ack_rises - rises_before));
+    cfg_expect(ADDR_CTRL, 16'h0002, "CTRL written in the first clk_cfg cycle after rst_cfg_n");
+    $display("[%0.1f ns] cycle %0d: CTRL[1] set, resuming at pair %0d", $realtime, cycle, middle);
+    hold_at_pair = -1;
+    finish_stream();
+    check_counters();
+
+    // Hold a CTRL[1] write over a detector reset, so that it is performed in the first clk_det cycle after the
+    // release, in which the first pair also enters the input buffer
+    cfg_take();
+    mode = MODE_IDLE;
+    repeat (4) @(posedge clk_cfg);
+    $display("[%0.1f ns] cycle %0d: resetting the detector with a CTRL write waiting", $realtime, cycle);
+    detector_reset_start();
+    repeat (12) @(posedge clk_det);
+    clear_stream_state();
+    expect_scaled_sector(0);
+    hold_at_pair = middle;
+    mode = MODE_RUN;
+    rises_before = ack_rises;
+    fork
+      cfg_write(ADDR_CTRL, 16'h0002);
+      begin
+        @(posedge cfg_req);
+        repeat (3) @(posedge clk_cfg);
+        #0.2;
+        release_time = $realtime;
+        rst_det_n = 1'b1;
+      end
+    join
+    if (ack_rises - rises_before != 1)
+      report_error($sformatf("CTRL write across rst_det_n: cfg_ack rose %0d times", ack_rises - rises_before));
+    if (last_ack_rise - release_time > ACK_AFTER_RESET_NS)
+      report_error($sformatf("CTRL write across rst_det_n: cfg_ack rose %0.1f ns after the release",
+                             last_ack_rise - release_time));
+    cfg_expect(ADDR_CTRL, 16'h0002, "CTRL written in the first clk_det cycle after rst_det_n");
+
+    // Clear CTRL[1] in the middle of sector 0, so that only sector 1 runs unscaled
+    wait (smp_next == middle);
+    cfg_write(ADDR_CTRL, 16'h0000);
+    cfg_expect(ADDR_CTRL, 16'h0000, "CTRL cleared in sector 0");
+    $display("[%0.1f ns] cycle %0d: CTRL[1] cleared, resuming at pair %0d", $realtime, cycle, middle);
+    hold_at_pair = -1;
+    finish_stream();
+    check_counters();
   endtask
 
   // Set the stream settings of one test
@@ -2327,7 +2496,7 @@
         hold_for_writes = 1'b0;
         expect_ready = 1'b1;
       end
-      "resets": ;
+      "resets", "scale_timing": ;
       "backpressure": begin
         ext_low_per_mille = 250;
         smp_gap_per_mille = 100;
@@ -2349,7 +2518,7 @@
         apr_gap_max = 6;
         decoder_holds_apr = 1'b1;
       end
-      "cwlen", "r3", "exact", "config", "drain", "commit", "ends", "start", "cuts": begin
+      "cwlen", "r3", "exact", "config", "drain", "commit", "ends", "start", "cuts", "boundary", "scaling", "cut_runs": begin
         ext_low_per_mille = 60;
         smp_gap_per_mille = 5;
         smp_gap_max = 3;
@@ -2402,6 +2571,7 @@
     last_ack_rise = 0;
     ack_rises = 0;
     write_due = 1'b0;
+    hold_at_pair = -1;
     pad_status_request = 1'b0;
     apr_status_request = 1'b0;
     decoder_holds_apr = 1'b0;
@@ -2425,7 +2595,7 @@
       test_list = "workload";
     split_tests();
     if (!$value$plusargs("cases=%s", cases_dir))
-      cases_dir = "tests/cases";
+      cases_dir = "tests/cases/eco";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("error_limit=%d", error_limit))
@@ -2442,6 +2612,8 @@
       test_name = test_names[i];
       if (test_names.size() > 1 || !$value$plusargs("case=%s", case_name))
         case_name = test_name;
+      if (case_name == "scale_timing")
+        case_name = "resets";
       $display("test=%s case=%s seed=%0d clk_det period %0.3f ns, clk_cfg phase %0.3f ns", test_name, case_name,
                seed, period_ns, cfg_phase_ns);
       set_stimulus();
@@ -2450,7 +2622,7 @@
       if (test_name != "backpressure")
         backpressure_from_pair = in_count / 2;
       watchdog_cycles = cycle + 20 * in_count + 100000;
-      if (test_name == "resets")
+      if (test_name == "resets" || test_name == "scale_timing")
         watchdog_cycles = cycle + 2 * (20 * in_count + 100000);
       mode = MODE_IDLE;
       clear_stream_state();
@@ -2458,6 +2630,8 @@
       power_on_reset();
       if (test_name == "resets")
         run_resets();
+      else if (test_name == "scale_timing")
+        run_scale_timing();
       else
         run_case();
       $display("[%0.1f ns] case %s done", $realtime, case_name);
