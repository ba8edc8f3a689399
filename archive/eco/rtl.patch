diff --git a/rtl/wasaga_iqc.sv b/rtl/wasaga_iqc.sv
index 958b289..1a0d446 100644
--- a/rtl/wasaga_iqc.sv
+++ b/rtl/wasaga_iqc.sv
@@ -181,6 +181,8 @@ module wasaga_iqc (
   // estimation loop
   est_config_t est_config;
   est_status_t est_status;
+  logic        clear_updates;
+  logic [3:0]  clear_discards;
 
   wiq_estimator u_estimator (
     .clk            (core_clk),
@@ -188,6 +190,8 @@ module wasaga_iqc (
     .scan_en        (scan_en),
     .est_config     (est_config),
     .est_status     (est_status),
+    .clear_updates  (clear_updates),
+    .clear_discards (clear_discards),
     .lane_ready     (lane_ready),
     .x_valid        (issue_valid),
     .x_antenna      (issue_antenna),
@@ -265,6 +269,8 @@ module wasaga_iqc (
     .lane_frame_error_event (lane_frame_error_event),
     .est_config             (est_config),
     .est_status             (est_status),
+    .clear_updates          (clear_updates),
+    .clear_discards         (clear_discards),
     .cfg_we                 (cfg_we),
     .cfg_antenna            (cfg_antenna),
     .cfg_tap                (cfg_tap),
diff --git a/rtl/wiq_estimation_control.sv b/rtl/wiq_estimation_control.sv
index 6bea9d0..317efa8 100644
--- a/rtl/wiq_estimation_control.sv
+++ b/rtl/wiq_estimation_control.sv
@@ -17,6 +17,8 @@ module wiq_estimation_control
   input  logic [4:0]               pivot_shift,
   input  logic [31:0]              metric_level,
   output est_status_t              est_status,
+  input  logic                     clear_updates,
+  input  logic [3:0]               clear_discards,
 
   // capture
   output logic                     arm,
@@ -390,6 +392,18 @@ module wiq_estimation_control
   logic [7:0]  discard_lane_q;
   logic [15:0] update_cycles_q;
 
+  // count events; a clear in the cycle of an event takes the event as the
+  // first count
+  logic ctt_event;
+  logic tx_gap_event;
+  logic pivot_event;
+  logic lane_event;
+
+  assign ctt_event    = (state_q == DECIDE) && (outcome_q == OUTCOME_CTT);
+  assign tx_gap_event = (state_q == DECIDE) && (outcome_q == OUTCOME_TX_GAP);
+  assign pivot_event  = (state_q == DECIDE) && (outcome_q == OUTCOME_PIVOT);
+  assign lane_event   = (state_q == DECIDE) && (outcome_q == OUTCOME_LANE);
+
   always_ff @(posedge clk) begin
     if (!srst_n) begin
       metric_q         <= '0;
@@ -403,35 +417,39 @@ module wiq_estimation_control
       if (state_q == SOLVE_WAIT && solver_done) begin
         metric_q <= solver_metric;
       end
+
       if (commit_we_q) begin
-        updates_q       <= updates_q + 32'd1;
         update_cycles_q <= cycle_count_q;
       end
-      if (state_q == DECIDE) begin
-        case (outcome_q)
-          OUTCOME_PIVOT: begin
-            if (discard_pivot_q != 8'hff) begin
-              discard_pivot_q <= discard_pivot_q + 8'd1;
-            end
-          end
-          OUTCOME_CTT: begin
-            if (discard_ctt_q != 8'hff) begin
-              discard_ctt_q <= discard_ctt_q + 8'd1;
-            end
-          end
-          OUTCOME_TX_GAP: begin
-            if (discard_tx_gap_q != 8'hff) begin
-              discard_tx_gap_q <= discard_tx_gap_q + 8'd1;
-            end
-          end
-          OUTCOME_LANE: begin
-            if (discard_lane_q != 8'hff) begin
-              discard_lane_q <= discard_lane_q + 8'd1;
-            end
-          end
-          default: begin
-          end
-        endcase
+
+      if (clear_updates) begin
+        updates_q <= 32'(commit_we_q);
+      end else if (commit_we_q) begin
+        updates_q <= updates_q + 32'd1;
+      end
+
+      if (clear_discards[0]) begin
+        discard_ctt_q <= 8'(ctt_event);
+      end else if (ctt_event && discard_ctt_q != 8'hff) begin
+        discard_ctt_q <= discard_ctt_q + 8'd1;
+      end
+
+      if (clear_discards[1]) begin
+        discard_tx_gap_q <= 8'(tx_gap_event);
+      end else if (tx_gap_event && discard_tx_gap_q != 8'hff) begin
+        discard_tx_gap_q <= discard_tx_gap_q + 8'd1;
+      end
+
+      if (clear_discards[2]) begin
+        discard_pivot_q <= 8'(pivot_event);
+      end else if (pivot_event && discard_pivot_q != 8'hff) begin
+        discard_pivot_q <= discard_pivot_q + 8'd1;
+      end
+
+      if (clear_discards[3]) begin
+        discard_lane_q <= 8'(lane_event);
+      end else if (lane_event && discard_lane_q != 8'hff) begin
+        discard_lane_q <= discard_lane_q + 8'd1;
       end
     end
   end
@@ -469,4 +487,55 @@ module wiq_estimation_control
   assign correlator_clock_enable = ~srst_n | (state_q == CORRELATE);
   assign solver_clock_enable     = ~srst_n | (state_q == SOLVE_START) | (state_q == SOLVE_WAIT);
 
+  // a clear alone gives 0, and with an event of its counter gives 1
+  updates_clear_alone: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_updates & ~commit_we_q) |=> (updates_q == 32'd0)
+  );
+
+  updates_clear_with_commit: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_updates & commit_we_q) |=> (updates_q == 32'd1)
+  );
+
+  ctt_clear_alone: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_discards[0] & ~ctt_event) |=> (discard_ctt_q == 8'd0)
+  );
+
+  ctt_clear_with_event: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_discards[0] & ctt_event) |=> (discard_ctt_q == 8'd1)
+  );
+
+  tx_gap_clear_alone: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_discards[1] & ~tx_gap_event) |=> (discard_tx_gap_q == 8'd0)
+  );
+
+  tx_gap_clear_with_event: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_discards[1] & tx_gap_event) |=> (discard_tx_gap_q == 8'd1)
+  );
+
+  pivot_clear_alone: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_discards[2] & ~pivot_event) |=> (discard_pivot_q == 8'd0)
+  );
+
+  pivot_clear_with_event: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_discards[2] & pivot_event) |=> (discard_pivot_q == 8'd1)
+  );
+
+  lane_clear_alone: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_discards[3] & ~lane_event) |=> (discard_lane_q == 8'd0)
+  );
+
+  lane_clear_with_event: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    (clear_discards[3] & lane_event) |=> (discard_lane_q == 8'd1)
+  );
+
 endmodule
diff --git a/rtl/wiq_estimator.sv b/rtl/wiq_estimator.sv
index 3494fcf..beca6af 100644
--- a/rtl/wiq_estimator.sv
+++ b/rtl/wiq_estimator.sv
@@ -7,6 +7,8 @@ module wiq_estimator
 
   input  est_config_t              est_config,
   output est_status_t              est_status,
+  input  logic                     clear_updates,
+  input  logic [3:0]               clear_discards,
   input  logic [3:0]               lane_ready,
 
   // corrector input, as issued
@@ -292,6 +294,8 @@ module wiq_estimator
     .pivot_shift             (est_config.pivot_shift),
     .metric_level            (est_config.metric_level),
     .est_status              (est_status),
+    .clear_updates           (clear_updates),
+    .clear_discards          (clear_discards),
     .arm                     (arm),
     .capture_active          (capture_active),
     .antenna                 (antenna),
diff --git a/rtl/wiq_pkg.sv b/rtl/wiq_pkg.sv
index ebdd759..0faedc0 100644
--- a/rtl/wiq_pkg.sv
+++ b/rtl/wiq_pkg.sv
@@ -28,7 +28,7 @@ package wiq_pkg;
   localparam logic [11:0] REG_COEF_BASE   = 12'h100;
 
   localparam logic [15:0] ID_CODE = 16'h5749;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
   // estimation settings, held in the register file
   typedef struct packed {
diff --git a/rtl/wiq_regfile.sv b/rtl/wiq_regfile.sv
index 9a6ee0b..69d8acf 100644
--- a/rtl/wiq_regfile.sv
+++ b/rtl/wiq_regfile.sv
@@ -25,6 +25,8 @@ module wiq_regfile
   // estimation loop
   output est_config_t              est_config,
   input  est_status_t              est_status,
+  output logic                     clear_updates,
+  output logic [3:0]               clear_discards,
 
   // coefficients
   output logic                     cfg_we,
@@ -62,6 +64,13 @@ module wiq_regfile
     | (1 << SEL_EST_DISCARDS)
     | (1 << SEL_EST_CYCLES));
 
+  // the statistics take a write as a clear but hold no written data
+  localparam logic [SELECTS-1:0] CLEARED = SELECTS'(
+      (1 << SEL_EST_UPDATES)
+    | (1 << SEL_EST_DISCARDS));
+
+  localparam logic [SELECTS-1:0] WRITE_REFUSED = READ_ONLY & ~CLEARED;
+
   // registers
   logic [3:0]  lane_enable_q;
   logic [3:0]  lane_reset_q;
@@ -142,7 +151,7 @@ module wiq_regfile
   always_ff @(posedge clk) begin
     select_q       <= select_d;
     write_select_q <= req_write ? (select_d & ~READ_ONLY & ~(SELECTS'(coef_locked) << SEL_COEF)) : '0;
-    error_q        <= ~|select_d | (req_write & (|(select_d & READ_ONLY) | coef_locked));
+    error_q        <= ~|select_d | (req_write & (|(select_d & WRITE_REFUSED) | coef_locked));
     coef_read_q    <= coef_word;
   end
 
@@ -210,6 +219,15 @@ module wiq_regfile
     end
   end
 
+  // statistics clear, decoded at the access edge. Neither register has a
+  // write select, since READ_ONLY keeps theirs at zero, so the clear is taken
+  // from the registered decode and the held request
+  logic clear_write;
+
+  assign clear_write    = access & req_write;
+  assign clear_updates  = clear_write & select_q[SEL_EST_UPDATES] & (|req_wstrb);
+  assign clear_discards = {4{clear_write & select_q[SEL_EST_DISCARDS]}} & req_wstrb;
+
   // lane control and faults
   logic [7:0] fault_clear;
 
@@ -330,6 +348,13 @@ module wiq_regfile
     access |-> ($stable(req_addr) & $stable(req_write))
   );
 
+  // the statistics clear and the written bytes take the strobes at the
+  // access edge itself
+  access_strobes_settled: assert property (
+    @(posedge clk) disable iff (!srst_n)
+    access |-> $stable(req_wstrb)
+  );
+
   request_held: assert property (
     @(posedge clk) disable iff (!srst_n)
     (req & ack) |-> ($stable(req_addr) & $stable(req_write) & $stable(req_wdata) & $stable(req_wstrb))
