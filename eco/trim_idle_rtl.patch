diff -ruN a/rtl/port/fbc_duty_loop.sv b/rtl/port/fbc_duty_loop.sv
--- a/rtl/port/fbc_duty_loop.sv
+++ b/rtl/port/fbc_duty_loop.sv
@@ -4,6 +4,7 @@
   input  logic [15:0] dqs_samples,
   input  logic        return_valid,
   input  logic        loop_enable,
+  input  logic        port_idle,
   input  logic        loop_target,
   input  logic [3:0]  loop_shift,
   input  logic [7:0]  loop_window,
@@ -59,7 +60,6 @@
   logic               window_done;
   logic signed [17:0] window_shifted;
   logic signed [3:0]  step;
-  logic               step_valid;
 
   logic               target_seen;
   logic               loop_active;
@@ -67,6 +67,8 @@
   logic [5:0]         start_code;
   logic signed [7:0]  stepped;
   logic [5:0]         stepped_code;
+  logic               trim_apply;
+  logic               trim_limit;
   logic [5:0]         target_code;
   logic [5:0]         pin_code;
 
@@ -136,12 +138,14 @@
   // step of -(sum >>> shift), limited to four codes either way
   assign window_shifted = window_total >>> loop_shift;
 
+  // a new window's step replaces what is left of the pending one, so that
+  // a long burst cannot wind the loop up
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       step <= '0;
-      step_valid <= 1'b0;
-    end else begin
-      step_valid <= window_done;
+    end else if (!loop_active) begin
+      step <= '0;
+    end else if (window_done) begin
       if (window_shifted >= 18'sd4) begin
         step <= -4'sd4;
       end else if (window_shifted <= -18'sd4) begin
@@ -149,20 +153,18 @@
       end else begin
         step <= -4'(window_shifted);
       end
+    end else if (trim_apply && trim_limit) begin
+      step <= '0;
+    end else if (trim_apply) begin
+      step <= step + (step[3] ? 4'sd1 : -4'sd1);
     end
   end
 
-  assign stepped = 8'(loop_code) + 8'(step);
-
-  always_comb begin
-    if (stepped < 8'sd0) begin
-      stepped_code = 6'd0;
-    end else if (stepped > 8'sd63) begin
-      stepped_code = 6'd63;
-    end else begin
-      stepped_code = stepped[5:0];
-    end
-  end
+  // one code per port clock, only while the port is idle
+  assign trim_apply = loop_active && port_idle && (step != 4'sd0);
+  assign stepped = 8'(loop_code) + (step[3] ? -8'sd1 : 8'sd1);
+  assign stepped_code = stepped[5:0];
+  assign trim_limit = (stepped < 8'sd0) || (stepped > 8'sd63);
 
   // trim update
   always_ff @(posedge clk) begin
@@ -170,7 +172,7 @@
       loop_code <= 6'd32;
     end else if (!loop_active) begin
       loop_code <= start_code;
-    end else if (step_valid) begin
+    end else if (trim_apply && !trim_limit) begin
       loop_code <= stepped_code;
     end
   end
diff -ruN a/rtl/port/fbc_port_dp.sv b/rtl/port/fbc_port_dp.sv
--- a/rtl/port/fbc_port_dp.sv
+++ b/rtl/port/fbc_port_dp.sv
@@ -237,6 +237,7 @@
     .dqs_samples   (dqs_samples),
     .return_valid  (return_valid),
     .loop_enable   (loop_enable),
+    .port_idle     (port_idle),
     .loop_target   (loop_target),
     .loop_shift    (loop_shift),
     .loop_window   (loop_window),
