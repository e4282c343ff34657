diff -ru a/rtl/error_monitor.sv b/rtl/error_monitor.sv
--- a/rtl/error_monitor.sv
+++ b/rtl/error_monitor.sv
@@ -24,14 +24,17 @@
 
   logic [2:0] history_q;
   logic capture_valid_q;
+  logic capture_first_q;
   logic capture_last_q;
   logic [4:0] capture_bits_q;
   logic [1:0][7:0] capture_sample_q;
   logic [3:0][5:0] capture_taps_q;
   logic error_valid_q;
+  logic error_first_q;
   logic error_last_q;
   logic [1:0][8:0] error_q;
   logic square_valid_q;
+  logic square_first_q;
   logic square_last_q;
   logic [1:0][16:0] square_q;
   logic update_q;
@@ -52,12 +55,14 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       capture_valid_q <= 1'b0;
+      capture_first_q <= 1'b0;
       capture_last_q <= 1'b0;
       capture_bits_q <= '0;
       capture_sample_q <= '0;
       capture_taps_q <= '0;
     end else begin
       capture_valid_q <= step_push;
+      capture_first_q <= step_push & step_first;
       capture_last_q <= step_last;
       capture_bits_q <= {step_bits, history};
       capture_sample_q <= {delayed_y1, delayed_y0};
@@ -85,10 +90,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       error_valid_q <= 1'b0;
+      error_first_q <= 1'b0;
       error_last_q <= 1'b0;
       error_q <= '0;
     end else begin
       error_valid_q <= capture_valid_q;
+      error_first_q <= capture_first_q;
       error_last_q <= capture_last_q;
       error_q <= difference;
     end
@@ -98,10 +105,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       square_valid_q <= 1'b0;
+      square_first_q <= 1'b0;
       square_last_q <= 1'b0;
       square_q <= '0;
     end else begin
       square_valid_q <= error_valid_q;
+      square_first_q <= error_first_q;
       square_last_q <= error_valid_q & error_last_q;
       for (int j = 0; j < 2; j++)
         square_q[j] <= 17'($signed(error_q[j]) * $signed(error_q[j]));
@@ -109,9 +118,10 @@
   end
 
   // Accumulate with saturation. The sum restarts at 0 in the cycle after a
-  // sector's last step, while err_value still shows the finished sector.
+  // sector's last step, while err_value still shows the finished sector, and
+  // at every sector's first step, which drops a sector cut short by smp_first.
   assign pair_energy = square_valid_q ? 18'(square_q[0]) + 18'(square_q[1]) : 18'd0;
-  assign base = update_q ? 32'd0 : energy_q;
+  assign base = (update_q | square_first_q) ? 32'd0 : energy_q;
   assign sum = 33'(base) + 33'(pair_energy);
 
   always_ff @(posedge clk) begin
