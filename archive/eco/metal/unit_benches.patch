diff -ruN a/tests/unit/estimation_control/wiq_estimation_control_tb.sv b/tests/unit/estimation_control/wiq_estimation_control_tb.sv
--- a/tests/unit/estimation_control/wiq_estimation_control_tb.sv
+++ b/tests/unit/estimation_control/wiq_estimation_control_tb.sv
@@ -38,6 +38,10 @@
     .clear_updates  (clear_updates),
     .clear_discards (clear_discards),
     .lane_ready     (lane_ready),
+    // a lane reads locked only while it is ready, and a healthy lane raises no events
+    .lane_locked            (lane_ready),
+    .lane_overflow_event    (4'b0),
+    .lane_frame_error_event (4'b0),
     .x_valid        (x_valid),
     .x_antenna      (x_antenna),
     .x_data         (x_data),
diff -ruN a/tests/unit/estimator/tb_estimator.sv b/tests/unit/estimator/tb_estimator.sv
--- a/tests/unit/estimator/tb_estimator.sv
+++ b/tests/unit/estimator/tb_estimator.sv
@@ -50,6 +50,10 @@
     .clear_updates  (1'b0),
     .clear_discards (4'b0),
     .lane_ready     (lane_ready),
+    // a lane reads locked only while it is ready, and a healthy lane raises no events
+    .lane_locked            (lane_ready),
+    .lane_overflow_event    (4'b0),
+    .lane_frame_error_event (4'b0),
     .x_valid        (x_valid),
     .x_antenna      (x_antenna),
     .x_data         (x_data),
