diff -ruN a/tests/unit/control/wiq_control_tb.sv b/tests/unit/control/wiq_control_tb.sv
--- a/tests/unit/control/wiq_control_tb.sv
+++ b/tests/unit/control/wiq_control_tb.sv
@@ -276,7 +276,7 @@
       return coef_shadow[addr[6:5]][addr[4:2]];
     end
     case (addr)
-      REG_ID:           return {16'h5749, 8'(TAPS), 8'h02};
+      REG_ID:           return {16'h5749, 8'(TAPS), 8'h03};
       REG_LANE_STATUS:  return {24'h0, lane_locked, lane_ready};
       REG_LANE_FAULT:   return {24'h0, fault_shadow};
       REG_EST_STATUS:   return {8'h0, est_status.limit_reached, est_status.converged, est_status.iteration,
@@ -992,6 +992,62 @@
     end
   endtask
 
+  // a write that arrives while a read of another register is under way, in each cycle of the read: both are
+  // answered, the read with the value before the write
+  task automatic test_write_during_read();
+    for (int round = 0; round < 24; round++) begin
+      logic [11:0] read_addr = (round % 2) ? REG_CTT_FLOOR : REG_LANE_TIMEOUT;
+      logic [11:0] write_addr = REG_METRIC_LEVEL;
+      logic [31:0] data = $urandom;
+      logic [31:0] read_expected = expected_read(read_addr);
+      logic [1:0]  write_expected = apply_write(write_addr, data, 4'hF);
+      logic [31:0] read_data;
+      logic [1:0]  read_resp;
+      logic [1:0]  write_resp;
+      bit          answered = 1'b0;
+      fork
+        begin
+          fork
+            begin
+              send_ar(read_addr, 0);
+              take_r(read_data, read_resp);
+            end
+            begin
+              fork
+                send_aw(write_addr, round / 2);
+                send_w(data, 4'hF, round / 2);
+              join
+              take_b(write_resp);
+            end
+          join
+          answered = 1'b1;
+        end
+        begin
+          repeat (200) ctl_edge();
+        end
+      join_any
+      disable fork;
+      if (!answered) begin
+        fail($sformatf("write during a read of %03h (delay %0d): no answer in 200 ctl_clk cycles",
+                       read_addr, round / 2));
+        return;
+      end
+      if (read_resp != OKAY || read_data != read_expected) begin
+        fail($sformatf("write during a read of %03h (delay %0d): read %08h response %0d, expected %08h",
+                       read_addr, round / 2, read_data, read_resp, read_expected));
+      end
+      if (write_resp != write_expected) begin
+        fail($sformatf("write during a read of %03h (delay %0d): write response %0d, expected %0d",
+                       read_addr, round / 2, write_resp, write_expected));
+      end
+      axi_read(write_addr, read_data, read_resp);
+      if (read_resp != OKAY || read_data != expected_read(write_addr)) begin
+        fail($sformatf("write during a read of %03h (delay %0d): %03h reads %08h, expected %08h",
+                       read_addr, round / 2, write_addr, read_data, expected_read(write_addr)));
+      end
+    end
+  endtask
+
   // long back-pressure on both responses
   task automatic test_backpressure();
     bready_hold_max = 60;
@@ -1241,6 +1297,8 @@
     test_faults();
     $display("%t same cycle", $realtime);
     test_same_cycle();
+    $display("%t write while a read is under way", $realtime);
+    test_write_during_read();
     $display("%t backpressure", $realtime);
     test_backpressure();
     $display("%t ctl reset", $realtime);
diff -ruN a/tests/unit/estimation_control/wiq_estimation_control_tb.sv b/tests/unit/estimation_control/wiq_estimation_control_tb.sv
--- a/tests/unit/estimation_control/wiq_estimation_control_tb.sv
+++ b/tests/unit/estimation_control/wiq_estimation_control_tb.sv
@@ -123,6 +123,7 @@
 
   steer_t      plan [$];
   logic [31:0] noise;
+  bit          settings_in_solve = 1'b0;
   int          capture_cycles;
   int          tx_hold;
   logic [34:0] e_pipe [ISSUE_TO_OUT];
@@ -168,6 +169,14 @@
       lane_ready[status.antenna] = 1'b0;
     end
 
+    if (settings_in_solve && status.phase == 3'd4) begin
+      value = next_noise();
+      settings.delta_shift = value[3:0];
+      settings.mu_shift = value[7:4];
+      settings.pivot_shift = value[12:8];
+      settings.metric_level = next_noise();
+    end
+
     x_valid = 1'b1;
     x_antenna = status.antenna;
     x_data = next_noise();
@@ -471,6 +480,93 @@
     check_play(play_settings, play_plan, 2, $sformatf("saturated %s cleared alone", counter_name(c)));
   endtask
 
+  // EST_CONFIG and METRIC_LEVEL written in every cycle of the solve, for a block that commits, one that
+  // meets a pivot and one more that commits
+  task automatic test_settings_in_solve();
+    est_config_t play_settings;
+    steer_t      play_plan [$];
+
+    play_settings = '0;
+    play_settings.antenna_mask = 4'b0100;
+    play_settings.delta_shift = 4'd4;
+    play_settings.mu_shift = 4'd3;
+    play_settings.pivot_shift = 5'd12;
+    play_settings.tx_gap_max = 12'd8;
+    play_settings.lane_timeout = 12'd256;
+    play_settings.ctt_floor = 32'd1;
+    play_plan = '{STEER_COMMIT, STEER_PIVOT, STEER_COMMIT};
+    play_settings.max_iterations = 8'(play_plan.size());
+
+    settings_in_solve = 1'b1;
+    calibrate(play_settings, play_plan, 3);
+    settings_in_solve = 1'b0;
+    require_counts(UPDATES, 2, "settings in the solve");
+    require_counts(PIVOT, 1, "settings in the solve");
+  endtask
+
+  // checks in every cycle, a quarter cycle after the falling edge, where the inputs of the coming rising edge
+  // stand: the phase while the solver works, its inputs held from its start to its done, and the gated clocks
+  // stopped while the loop is idle
+  int          monitor_cycle = 0;
+  bit          monitor_reported [8];
+  logic [44:0] solver_settings;
+  bit          idle_before = 1'b0;
+  int          clock_edges [3];
+  int          edges_before [3];
+
+  always @(posedge dut.u_buffer_gate.gated_clk) clock_edges[0]++;
+  always @(posedge dut.u_correlator_gate.gated_clk) clock_edges[1]++;
+  always @(posedge dut.u_solver_gate.gated_clk) clock_edges[2]++;
+
+  function automatic void monitor_fail(input int check, input string message);
+    if (!monitor_reported[check]) begin
+      monitor_reported[check] = 1'b1;
+      fail(message);
+    end else begin
+      errors++;
+    end
+  endfunction
+
+  function automatic void check_solver_input(input int check, input string name, input longint held, input longint now);
+    if (now != held) begin
+      monitor_fail(check, $sformatf("%s to the solver changed from %0d to %0d during the solve in cycle %0d", name,
+                                    held, now, monitor_cycle));
+    end
+  endfunction
+
+  always @(negedge clk) begin
+    #0.25;
+    monitor_cycle++;
+    if (srst_n) begin
+      if ((dut.u_solver.busy || dut.u_solver.done) && status.phase != 3'd4) begin
+        monitor_fail(0, $sformatf("phase %0d while the solver works in cycle %0d, expected 4", status.phase,
+                                  monitor_cycle));
+      end
+
+      if (dut.u_solver.start) begin
+        solver_settings = {dut.u_solver.delta_shift, dut.u_solver.mu_shift, dut.u_solver.pivot_shift,
+                           dut.u_solver.metric_level};
+      end else if (dut.u_solver.busy) begin
+        check_solver_input(1, "delta_shift", solver_settings[44:41], dut.u_solver.delta_shift);
+        check_solver_input(2, "mu_shift", solver_settings[40:37], dut.u_solver.mu_shift);
+        check_solver_input(3, "pivot_shift", solver_settings[36:32], dut.u_solver.pivot_shift);
+        check_solver_input(4, "metric_level", solver_settings[31:0], dut.u_solver.metric_level);
+      end
+
+      if (idle_before) begin
+        foreach (clock_edges[unit]) begin
+          if (clock_edges[unit] != edges_before[unit]) begin
+            monitor_fail(5 + unit, $sformatf("%s clock edge while the loop is idle in cycle %0d",
+                                      (unit == 0) ? "buffer" : (unit == 1) ? "correlator" : "solver",
+                                      monitor_cycle - 1));
+          end
+        end
+      end
+    end
+    idle_before = srst_n && !status.busy;
+    edges_before = clock_edges;
+  end
+
   initial begin
     settings = '0;
     reset_dut();
@@ -481,6 +577,8 @@
     test_saturated(LANE, LANE_DOWN);
     $display("tx_gap field at 255");
     test_saturated(TX_GAP, GAPS);
+    $display("settings written during the solve");
+    test_settings_in_solve();
 
     if (errors != 0) begin
       $fatal(1, "BENCH FAIL estimation control: %0d errors", errors);
