--- a/rtl/txpm_alarm.sv
+++ b/rtl/txpm_alarm.sv
@@ -3,6 +3,8 @@
   input  logic               gated_clk,
   input  logic               rst,
   input  logic               step,
+  input  logic               enable,
+  input  logic               enable_restart,
   input  logic        [15:0] log_peak,
   input  logic signed [15:0] gain,
   input  logic        [15:0] op_thresh,
@@ -24,11 +26,17 @@
   // compares, one stage after the log of the peak and the smoother
   // after a core reset the stages hold no sample until sample 0 reaches
   // them, so the compares count steps and stay low until then
+  // An enable restarts the count at the step that takes its restart sample,
+  // because the side chain still holds the samples from before the disable.
   always_ff @(posedge gated_clk) begin
     if (rst) begin
       steps_done <= 4'd0;
       over <= 1'b0;
       under <= 1'b0;
+    end else if (enable_restart) begin
+      steps_done <= 4'd1;
+      over <= 1'b0;
+      under <= 1'b0;
     end else begin
       if (steps_done != 4'd15) begin
         steps_done <= steps_done + 4'd1;
@@ -38,12 +46,12 @@
     end
   end
 
-  assign op_event = step && over;
-  assign gain_event = step && under;
+  assign op_event = step && over && !enable_restart;
+  assign gain_event = step && under && !enable_restart;
 
-  // hold counters
+  // hold counters, held clear while the lane is disabled
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || !enable) begin
       alarm_overpower <= 1'b0;
       op_count <= '0;
     end else if (op_event) begin
@@ -57,7 +65,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || !enable) begin
       alarm_gain <= 1'b0;
       gain_count <= '0;
     end else if (gain_event) begin
--- a/rtl/txpm_lane.sv
+++ b/rtl/txpm_lane.sv
@@ -283,6 +283,8 @@
     .gated_clk       (gated_clk),
     .rst             (core_rst),
     .step            (step),
+    .enable          (enable),
+    .enable_restart  (enable_pending),
     .log_peak        (log_peak),
     .gain            (gain),
     .op_thresh       (op_thresh),
--- a/rtl/txpm_report_apb.sv
+++ b/rtl/txpm_report_apb.sv
@@ -39,7 +39,7 @@
   input  logic                   access_error
 );
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // revision from tie cells, so that a change in metal can set it
   logic [7:0] revision;
