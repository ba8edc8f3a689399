diff --git a/tests/unit/control/wiq_control_tb.sv b/tests/unit/control/wiq_control_tb.sv
index 63e4264..7ff9454 100644
--- a/tests/unit/control/wiq_control_tb.sv
+++ b/tests/unit/control/wiq_control_tb.sv
@@ -136,6 +136,8 @@ module wiq_control_tb;
   logic [3:0]           frame_error_event = '0;
   est_config_t          est_config;
   est_status_t          est_status = '0;
+  logic                 clear_updates;
+  logic [3:0]           clear_discards;
   logic                 cfg_we;
   logic [1:0]           cfg_antenna;
   logic [2:0]           cfg_tap;
@@ -161,6 +163,8 @@ module wiq_control_tb;
     .lane_frame_error_event (frame_error_event),
     .est_config             (est_config),
     .est_status             (est_status),
+    .clear_updates          (clear_updates),
+    .clear_discards         (clear_discards),
     .cfg_we                 (cfg_we),
     .cfg_antenna            (cfg_antenna),
     .cfg_tap                (cfg_tap),
@@ -168,6 +172,25 @@ module wiq_control_tb;
     .coef_all               (coef_all)
   );
 
+  // statistics as the estimation control keeps them: a clear takes effect at the next core_clk edge
+  always @(posedge core_clk) begin
+    if (clear_updates === 1'b1) begin
+      est_status.updates <= '0;
+    end
+    if (clear_discards[0] === 1'b1) begin
+      est_status.discard_ctt <= '0;
+    end
+    if (clear_discards[1] === 1'b1) begin
+      est_status.discard_tx_gap <= '0;
+    end
+    if (clear_discards[2] === 1'b1) begin
+      est_status.discard_pivot <= '0;
+    end
+    if (clear_discards[3] === 1'b1) begin
+      est_status.discard_lane <= '0;
+    end
+  end
+
   // coefficient store as the corrector keeps it
   always_ff @(posedge core_clk) begin
     if (!core_srst_n) begin
@@ -200,6 +223,8 @@ module wiq_control_tb;
   logic [31:0] shadow [RW_COUNT];
   logic [31:0] coef_shadow [4][TAPS];
   logic [7:0]  fault_shadow;
+  logic [31:0] updates_shadow = '0;
+  logic [31:0] discards_shadow = '0;
   int          restarts_expected = 0;
   int          restarts_seen     = 0;
 
@@ -221,6 +246,11 @@ module wiq_control_tb;
                         REG_EST_UPDATES, REG_EST_DISCARDS, REG_EST_CYCLES};
   endfunction
 
+  // read-only registers that a write clears
+  function automatic bit is_statistic(logic [11:0] addr);
+    return addr inside {REG_EST_UPDATES, REG_EST_DISCARDS};
+  endfunction
+
   function automatic bit is_mapped(logic [11:0] addr);
     return rw_index(addr) >= 0 || is_coef(addr) || is_read_only(addr) || addr == REG_LANE_FAULT;
   endfunction
@@ -246,15 +276,14 @@ module wiq_control_tb;
       return coef_shadow[addr[6:5]][addr[4:2]];
     end
     case (addr)
-      REG_ID:           return {16'h5749, 8'(TAPS), 8'h01};
+      REG_ID:           return {16'h5749, 8'(TAPS), 8'h02};
       REG_LANE_STATUS:  return {24'h0, lane_locked, lane_ready};
       REG_LANE_FAULT:   return {24'h0, fault_shadow};
       REG_EST_STATUS:   return {8'h0, est_status.limit_reached, est_status.converged, est_status.iteration,
                                 2'b00, est_status.phase, est_status.antenna, est_status.busy};
       REG_EST_METRIC:   return est_status.metric;
-      REG_EST_UPDATES:  return est_status.updates;
-      REG_EST_DISCARDS: return {est_status.discard_lane, est_status.discard_pivot,
-                                est_status.discard_tx_gap, est_status.discard_ctt};
+      REG_EST_UPDATES:  return updates_shadow;
+      REG_EST_DISCARDS: return discards_shadow;
       REG_EST_CYCLES:   return {16'h0, est_status.update_cycles};
       default:          return '0;
     endcase
@@ -264,10 +293,54 @@ module wiq_control_tb;
     return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
   endfunction
 
+  // clear pulses towards the estimation control, expected and seen
+  int update_clears_expected = 0;
+  int update_clears_seen     = 0;
+  int field_clears_expected [4] = '{default: 0};
+  int field_clears_seen [4]     = '{default: 0};
+
+  always @(negedge core_clk) begin
+    if (core_srst_n) begin
+      if ($isunknown(clear_updates) || $isunknown(clear_discards)) begin
+        fail("clear outputs unknown");
+      end
+      if (clear_updates === 1'b1) begin
+        update_clears_seen++;
+      end
+      for (int field = 0; field < 4; field++) begin
+        if (clear_discards[field] === 1'b1) begin
+          field_clears_seen[field]++;
+        end
+      end
+    end
+  end
+
+  task automatic check_clear_pulses(string what);
+    if (update_clears_seen != update_clears_expected || field_clears_seen != field_clears_expected) begin
+      fail($sformatf("%s: clear pulses of updates %0d, expected %0d, of the fields %p, expected %p", what,
+                     update_clears_seen, update_clears_expected, field_clears_seen, field_clears_expected));
+      update_clears_seen = update_clears_expected;
+      field_clears_seen = field_clears_expected;
+    end
+  endtask
+
   // predicted response of a write, and its effect on the expected state
   function automatic logic [1:0] apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
     logic [31:0] mask = byte_mask(strb);
     int index = rw_index(addr);
+    if (is_statistic(addr)) begin
+      if (addr == REG_EST_UPDATES && strb != 4'h0) begin
+        updates_shadow = '0;
+        update_clears_expected++;
+      end
+      if (addr == REG_EST_DISCARDS) begin
+        discards_shadow = discards_shadow & ~mask;
+        for (int field = 0; field < 4; field++) begin
+          field_clears_expected[field] += int'(strb[field]);
+        end
+      end
+      return OKAY;
+    end
     if (!is_mapped(addr) || is_read_only(addr)) begin
       return SLVERR;
     end
@@ -291,7 +364,10 @@ module wiq_control_tb;
 
   // a random status from the estimation loop and lanes
   task automatic randomize_status();
-    est_status  = {$urandom, $urandom, $urandom, $urandom, $urandom};
+    est_status_t status = {$urandom, $urandom, $urandom, $urandom, $urandom};
+    est_status      <= status;
+    updates_shadow  = status.updates;
+    discards_shadow = {status.discard_lane, status.discard_pivot, status.discard_tx_gap, status.discard_ctt};
     lane_ready  = 4'($urandom);
     lane_locked = 4'($urandom);
     ctl_edge();
@@ -450,6 +526,7 @@ module wiq_control_tb;
     if (resp != expected) begin
       fail($sformatf("write %03h: response %0d, expected %0d", addr, resp, expected));
     end
+    check_clear_pulses($sformatf("write %03h with strobes %04b", addr, strb));
   endtask
 
   task automatic check_read(logic [11:0] addr);
@@ -850,6 +927,33 @@ module wiq_control_tb;
                        expected_read(addr)));
       end
     end
+
+    // a clearing write of a statistic goes first too, so the read returns the cleared value
+    for (int round = 0; round < 16; round++) begin
+      logic [11:0] addr = (round % 2) ? REG_EST_DISCARDS : REG_EST_UPDATES;
+      logic [3:0]  strb = (round < 2) ? 4'h0 : (round < 4) ? 4'hF : 4'($urandom_range(1, 15));
+      logic [31:0] data = $urandom;
+      logic [31:0] read_data;
+      logic [1:0]  write_resp;
+      logic [1:0]  read_resp;
+      logic [1:0]  expected;
+      randomize_status();
+      expected = apply_write(addr, data, strb);
+      fork
+        send_aw(addr, 0);
+        send_w(data, strb, 0);
+        send_ar(addr, 0);
+      join
+      fork
+        take_b(write_resp);
+        take_r(read_data, read_resp);
+      join
+      if (write_resp != expected || read_resp != OKAY || read_data != expected_read(addr)) begin
+        fail($sformatf("same-cycle clear with strobes %04b and read of %03h: response %0d, read %08h, expected %08h",
+                       strb, addr, write_resp, read_data, expected_read(addr)));
+      end
+      check_clear_pulses("same-cycle clear and read");
+    end
   endtask
 
   // long back-pressure on both responses
@@ -1110,6 +1214,7 @@ module wiq_control_tb;
     $display("%t random", $realtime);
     test_random();
 
+    check_clear_pulses("end");
     $display("accesses %0d", accesses);
     if (errors == 0) begin
       $display("UNIT PASS");
