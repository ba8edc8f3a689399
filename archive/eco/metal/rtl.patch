diff -ruN a/rtl/wasaga_iqc.sv b/rtl/wasaga_iqc.sv
--- a/rtl/wasaga_iqc.sv
+++ b/rtl/wasaga_iqc.sv
@@ -193,6 +193,9 @@
     .clear_updates  (clear_updates),
     .clear_discards (clear_discards),
     .lane_ready     (lane_ready),
+    .lane_locked    (lane_locked),
+    .lane_overflow_event    (lane_overflow_event),
+    .lane_frame_error_event (lane_frame_error_event),
     .x_valid        (issue_valid),
     .x_antenna      (issue_antenna),
     .x_data         (issue_data),
diff -ruN a/rtl/wiq_capture_sequencer.sv b/rtl/wiq_capture_sequencer.sv
--- a/rtl/wiq_capture_sequencer.sv
+++ b/rtl/wiq_capture_sequencer.sv
@@ -12,6 +12,9 @@
   input  logic [11:0] tx_gap_max,
   input  logic [11:0] lane_timeout,
   input  logic [3:0]  lane_ready,
+  input  logic [3:0]  lane_locked,
+  input  logic [3:0]  lane_overflow_event,
+  input  logic [3:0]  lane_frame_error_event,
 
   input  logic        x_valid,
   input  logic [1:0]  x_antenna,
@@ -153,12 +156,17 @@
   logic        lane_window;
   logic        lane_timed_out;
   logic        lane_lost;
+  logic        lane_fault;
 
   assign idle_next      = idle_count_q + 13'd1;
   assign lane_window    = active & ~all_full;
   assign lane_timed_out = active & ~raw_count_q[11] & ~antenna_sample & (idle_next >= {1'b0, lane_timeout});
   assign lane_lost      = lane_window & ~lane_ready[antenna];
 
+  // a dropped or misframed sample puts the three buffers out of step
+  assign lane_fault     = lane_window & (lane_overflow_event[antenna] | lane_frame_error_event[antenna]
+                                         | ~lane_locked[antenna]);
+
   always_ff @(posedge clk) begin
     if (!srst_n || arm || antenna_sample) begin
       idle_count_q <= '0;
@@ -172,7 +180,7 @@
       discard_lane   <= 1'b0;
       discard_tx_gap <= 1'b0;
     end else begin
-      discard_lane   <= lane_lost | lane_timed_out;
+      discard_lane   <= lane_lost | lane_timed_out | lane_fault;
       discard_tx_gap <= gap_over;
     end
   end
diff -ruN a/rtl/wiq_estimator.sv b/rtl/wiq_estimator.sv
--- a/rtl/wiq_estimator.sv
+++ b/rtl/wiq_estimator.sv
@@ -10,6 +10,9 @@
   input  logic                     clear_updates,
   input  logic [3:0]               clear_discards,
   input  logic [3:0]               lane_ready,
+  input  logic [3:0]               lane_locked,
+  input  logic [3:0]               lane_overflow_event,
+  input  logic [3:0]               lane_frame_error_event,
 
   // corrector input, as issued
   input  logic                     x_valid,
@@ -88,6 +91,9 @@
     .tx_gap_max      (est_config.tx_gap_max),
     .lane_timeout    (est_config.lane_timeout),
     .lane_ready      (lane_ready),
+    .lane_locked     (lane_locked),
+    .lane_overflow_event    (lane_overflow_event),
+    .lane_frame_error_event (lane_frame_error_event),
     .x_valid         (x_valid),
     .x_antenna       (x_antenna),
     .x_data          (x_data),
diff -ruN a/rtl/wiq_pkg.sv b/rtl/wiq_pkg.sv
--- a/rtl/wiq_pkg.sv
+++ b/rtl/wiq_pkg.sv
@@ -28,7 +28,7 @@
   localparam logic [11:0] REG_COEF_BASE   = 12'h100;
 
   localparam logic [15:0] ID_CODE = 16'h5749;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
 
   // estimation settings, held in the register file
   typedef struct packed {
