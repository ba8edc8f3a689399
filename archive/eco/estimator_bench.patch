diff --git a/tests/unit/estimator/tb_estimator.sv b/tests/unit/estimator/tb_estimator.sv
index d549043..149ec03 100644
--- a/tests/unit/estimator/tb_estimator.sv
+++ b/tests/unit/estimator/tb_estimator.sv
@@ -47,6 +47,8 @@ module tb_estimator;
     .scan_en        (1'b0),
     .est_config     (settings),
     .est_status     (status),
+    .clear_updates  (1'b0),
+    .clear_discards (4'b0),
     .lane_ready     (lane_ready),
     .x_valid        (x_valid),
     .x_antenna      (x_antenna),
