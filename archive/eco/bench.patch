diff --git a/tb/wasaga_iqc_tb.sv b/tb/wasaga_iqc_tb.sv
index 1e7a580..9899742 100644
--- a/tb/wasaga_iqc_tb.sv
+++ b/tb/wasaga_iqc_tb.sv
@@ -37,6 +37,7 @@ module wasaga_iqc_tb;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // outcome codes of the vector files
   localparam int OUTCOME_COMMIT = 0;
@@ -465,6 +466,41 @@ module wasaga_iqc_tb;
     return REG_COEF + 12'(32 * a + 4 * k);
   endfunction
 
+  // statistics registers, cleared by a write
+  function automatic string statistic_name(input logic [11:0] addr);
+    return (addr == REG_EST_UPDATES) ? "EST_UPDATES" : "EST_DISCARDS";
+  endfunction
+
+  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
+    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
+  endfunction
+
+  // what a write with these strobes leaves of a statistics register
+  function automatic logic [31:0] cleared(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb);
+    if (addr == REG_EST_UPDATES) begin
+      return (strb != 4'h0) ? 32'h0 : value;
+    end
+    return value & ~strobe_mask(strb);
+  endfunction
+
+  // the written data is ignored, so it is random
+  task automatic clear_statistic(input logic [11:0] addr, input logic [3:0] strb, input string what);
+    logic [1:0] resp;
+    axi_write(addr, $urandom(), strb, resp);
+    if (resp !== OKAY) begin
+      fail($sformatf("%s: write with strobes %04b to %s answered %0d, expected OKAY", what, strb,
+                     statistic_name(addr), resp));
+    end
+  endtask
+
+  task automatic statistic_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    reg_read(addr, data);
+    if (data !== expected) begin
+      fail($sformatf("%s: %s reads %08h, expected %08h", what, statistic_name(addr), data, expected));
+    end
+  endtask
+
   // ready outputs stay low while either reset port is asserted
   always @(posedge ctl_clk) begin
     if (judge && (!core_rst_n || !ctl_rst_n)) begin
@@ -1279,6 +1315,38 @@ module wasaga_iqc_tb;
     return total / (ctt * ctt);
   endfunction
 
+  // statistics cleared early in a block's capture, long before its outcome is counted. The strobes take the
+  // field of the block's own cause and one more field in turn, so a field is cleared both with and without a
+  // count to follow
+  bit clear_in_blocks = 1'b0;
+  bit clear_updates_always = 1'b0;
+  int clear_turn = 0;
+
+  task automatic clear_in_block(input int b, input int outcome, inout logic [31:0] updates_before,
+                                inout logic [31:0] discards_before);
+    logic [3:0] strb;
+    string      what;
+    what = $sformatf("block %0d clear", b);
+    strb = 4'b0001 << ((clear_turn + 1) % 4);
+    case (outcome)
+      OUTCOME_CTT: strb[0] = 1'b1;
+      OUTCOME_TXGAP: strb[1] = 1'b1;
+      OUTCOME_PIVOT: strb[2] = 1'b1;
+      OUTCOME_LANESTOP, OUTCOME_LANEDISABLE: strb[3] = 1'b1;
+      default: begin
+      end
+    endcase
+    if (outcome == OUTCOME_COMMIT || clear_updates_always) begin
+      clear_statistic(REG_EST_UPDATES, 4'b0001 << (clear_turn % 4), what);
+      updates_before = 32'h0;
+      statistic_expect(REG_EST_UPDATES, updates_before, what);
+    end
+    clear_statistic(REG_EST_DISCARDS, strb, what);
+    discards_before = cleared(REG_EST_DISCARDS, discards_before, strb);
+    statistic_expect(REG_EST_DISCARDS, discards_before, what);
+    clear_turn++;
+  endtask
+
   task automatic run_block(input int b, input int iteration, input int tx_offset, input bit last, input int run,
                            input logic [3:0] converged, input logic [3:0] limit);
     int          slot;
@@ -1359,6 +1427,9 @@ module wasaga_iqc_tb;
     if (last) begin
       reg_write(REG_EST_CTRL, 32'((run_mask[run] << 8) | (run_first[run] << 4) | (run_cycle[run] << 1)));
     end
+    if (clear_in_blocks) begin
+      clear_in_block(b, outcome, updates_before, discards_before);
+    end
 
     if (outcome == OUTCOME_LANESTOP || outcome == OUTCOME_LANEDISABLE) begin
       while (cap_n < BLOCK / 2) begin
@@ -1638,13 +1709,151 @@ module wasaga_iqc_tb;
     reg_expect(REG_EST_DISCARDS, discards, "arms dropped");
   endtask
 
+  // two lane discards on antenna 3 with its lane disabled
+  task automatic lane_discards();
+    status_t     s;
+    logic [31:0] updates;
+    logic [31:0] discards;
+    longint      start;
+    reg_read(REG_EST_UPDATES, updates);
+    reg_read(REG_EST_DISCARDS, discards);
+    lane_control(4'b0111, 4'h0);
+    reg_write(REG_EST_CONFIG, 32'h0002_0C34);
+    reg_write(REG_EST_CTRL, 32'h4);
+    for (int n = 0; n < 5000; n++) begin
+      tx_script.push_back(next_fill(3));
+    end
+    reg_write(REG_EST_CTRL, 32'h0000_0831);
+    start = cycle;
+    do begin
+      core_wait(100);
+      read_status(s);
+    end while ((s.busy || !s.limit_reached[3]) && cycle - start < 20000);
+    tx_script.delete();
+    reg_write(REG_EST_CTRL, 32'h0000_0830);
+    if (s.busy || !s.limit_reached[3]) begin
+      fail($sformatf("antenna 3 with its lane disabled: busy %b limit %04b", s.busy, s.limit_reached));
+    end
+    statistic_expect(REG_EST_DISCARDS, discards + 32'h0200_0000, "two lane discards");
+    statistic_expect(REG_EST_UPDATES, updates, "two lane discards");
+    lane_control(4'hF, 4'h0);
+    wait_lanes_ready(4'hF);
+  endtask
+
+  // a read held with a clearing write of the same register returns the cleared value
+  task automatic clear_with_read(input logic [11:0] addr, input logic [3:0] strb, input string what);
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic [1:0]  resp_read;
+    reg_read(addr, previous);
+    fork
+      axi_write(addr, 32'hFFFF_FFFF, strb, resp);
+      axi_read(addr, data, resp_read);
+    join
+    expect_response(resp, OKAY, $sformatf("%s: write to %s", what, statistic_name(addr)));
+    expect_response(resp_read, OKAY, $sformatf("%s: read of %s", what, statistic_name(addr)));
+    if (data !== cleared(addr, previous, strb)) begin
+      fail($sformatf("%s: %s read with a write of strobes %04b returned %08h, expected %08h from %08h", what,
+                     statistic_name(addr), strb, data, cleared(addr, previous, strb), previous));
+    end
+    statistic_expect(addr, cleared(addr, previous, strb), what);
+  endtask
+
+  // writes to the statistics with the loop at rest
+  task automatic statistics_writes();
+    logic [31:0] updates;
+    logic [31:0] discards;
+    logic [1:0]  resp;
+    reg_read(REG_EST_UPDATES, updates);
+    reg_read(REG_EST_DISCARDS, discards);
+    if (updates == 32'h0 || discards[15:8] == 8'h0 || discards[23:16] == 8'h0 || discards[31:24] == 8'h0) begin
+      fail($sformatf("EST_UPDATES %08h and EST_DISCARDS %08h leave a count at 0 before the writes", updates,
+                     discards));
+    end
+
+    // no strobe
+    axi_write(REG_EST_UPDATES, 32'hFFFF_FFFF, 4'h0, resp);
+    expect_response(resp, OKAY, "EST_UPDATES write with no strobe");
+    statistic_expect(REG_EST_UPDATES, updates, "write with no strobe");
+    axi_write(REG_EST_DISCARDS, 32'hFFFF_FFFF, 4'h0, resp);
+    expect_response(resp, OKAY, "EST_DISCARDS write with no strobe");
+    statistic_expect(REG_EST_DISCARDS, discards, "write with no strobe");
+
+    // read and write held in one cycle, then one field alone
+    clear_with_read(REG_EST_UPDATES, 4'b0100, "read with a clear");
+    clear_with_read(REG_EST_DISCARDS, 4'b0101, "read with a clear");
+    clear_statistic(REG_EST_DISCARDS, 4'b1000, "lane field alone");
+    statistic_expect(REG_EST_DISCARDS, discards & 32'h0000_FF00, "lane field alone");
+  endtask
+
+  // transmit gap discards, one for each lone beat, until the field stops at 255
+  task automatic saturated_field();
+    status_t     earlier;
+    status_t     later;
+    logic [31:0] updates;
+    logic [31:0] discards;
+    logic [31:0] others;
+    int          beats;
+    reg_read(REG_EST_UPDATES, updates);
+    reg_read(REG_EST_DISCARDS, discards);
+    others = discards & 32'hFFFF_00FF;
+    reg_write(REG_EST_LIMITS, 32'(2 << 12));
+    reg_write(REG_EST_CONFIG, 32'h00FF_0C34);
+    reg_write(REG_EST_CTRL, 32'h4);
+    reg_write(REG_EST_CTRL, 32'h0000_0303);
+    beats = 0;
+    while (discards[15:8] != 8'hFF && beats < 1200) begin
+      repeat (24) begin
+        tx_script.push_back(next_fill(0));
+        core_wait(8);
+        beats++;
+      end
+      reg_read(REG_EST_DISCARDS, discards);
+      if ((discards & 32'hFFFF_00FF) != others) begin
+        fail($sformatf("transmit gap discards: EST_DISCARDS reads %08h, other fields %08h", discards, others));
+        break;
+      end
+    end
+    if (discards[15:8] != 8'hFF) begin
+      fail($sformatf("EST_DISCARDS reads %08h after %0d lone transmit beats", discards, beats));
+    end
+
+    // more discards leave the field at 255
+    read_status(earlier);
+    repeat (12) begin
+      tx_script.push_back(next_fill(0));
+      core_wait(8);
+    end
+    read_status(later);
+    if (later.iteration == earlier.iteration && later.antenna == earlier.antenna) begin
+      fail($sformatf("no block finished after the field saturated (iteration %0d)", later.iteration));
+    end
+    statistic_expect(REG_EST_DISCARDS, others | 32'h0000_FF00, "saturated transmit gap field");
+
+    // cleared while the loop waits armed, then one more discard
+    core_wait(100);
+    clear_statistic(REG_EST_DISCARDS, 4'b0010, "saturated field");
+    statistic_expect(REG_EST_DISCARDS, others, "saturated field cleared");
+    tx_script.push_back(next_fill(0));
+    core_wait(60);
+    statistic_expect(REG_EST_DISCARDS, others | 32'h0000_0100, "discard after the clear of a saturated field");
+    statistic_expect(REG_EST_UPDATES, updates, "transmit gap discards");
+    reg_write(REG_EST_CTRL, 32'h0000_0302);
+  endtask
+
   task automatic test_discards();
     watchdog_ns = $realtime + 250000.0;
     start_traffic(4'hF);
     measure_stuck(4'hF);
+    clear_in_blocks = 1'b1;
     run_estimation("discards", 1'b0);
+    clear_in_blocks = 1'b0;
     check_coefficients("after the discards");
     arms_dropped();
+    lane_discards();
+    statistics_writes();
+    saturated_field();
   endtask
 
   task automatic test_subband();
@@ -1671,12 +1880,43 @@ module wasaga_iqc_tb;
     end
   endtask
 
+  // core_rst_n clears both statistics, and a clear in its first cycle after is taken
+  task automatic statistics_core_reset();
+    logic [31:0] updates;
+    logic [31:0] discards;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic [1:0]  resp_read;
+    reg_read(REG_EST_UPDATES, updates);
+    reg_read(REG_EST_DISCARDS, discards);
+    if (updates == 32'h0 || discards == 32'h0) begin
+      fail($sformatf("EST_UPDATES %08h and EST_DISCARDS %08h before core_rst_n, expected both above 0", updates,
+                     discards));
+    end
+    core_reset(CORE_RESET_CYCLES);
+    fork
+      axi_write(REG_EST_DISCARDS, 32'hFFFF_FFFF, 4'hF, resp, 1'b1);
+      axi_read(REG_EST_UPDATES, data, resp_read, 1'b1);
+    join
+    expect_response(resp, OKAY, "EST_DISCARDS write in the first cycle after core_rst_n");
+    expect_response(resp_read, OKAY, "EST_UPDATES read in the first cycle after core_rst_n");
+    if (data !== 32'h0) begin
+      fail($sformatf("EST_UPDATES reads %08h after core_rst_n", data));
+    end
+    statistic_expect(REG_EST_DISCARDS, 32'h0, "after core_rst_n and a clear");
+  endtask
+
   task automatic test_review();
     watchdog_ns = $realtime + 400000.0;
     start_traffic(4'hF);
     measure_stuck(4'hF);
+    clear_in_blocks = 1'b1;
+    clear_updates_always = 1'b1;
     run_estimation("review", 1'b0);
+    clear_in_blocks = 1'b0;
     check_coefficients("after the review cases");
+    lane_discards();
+    statistics_core_reset();
   endtask
 
   // register map tables
@@ -1692,7 +1932,7 @@ module wasaga_iqc_tb;
                                                     REG_EST_UPDATES, REG_EST_DISCARDS, REG_EST_CYCLES};
 
   task automatic check_reset_values(input string what);
-    reg_expect(REG_ID, {16'h5749, 8'(taps), 8'h01}, what);
+    reg_expect(REG_ID, {16'h5749, 8'(taps), REVISION}, what);
     for (int i = 0; i < RW_COUNT; i++) begin
       reg_expect(RW_ADDRESS[i], RW_RESET[i], what);
     end
@@ -1829,13 +2069,23 @@ module wasaga_iqc_tb;
     reg_write(coef_address(2, 1), 32'h0);
     reg_write(REG_CTT_FLOOR, 32'h1);
 
-    // read-only registers refuse writes
+    // read-only registers refuse writes, but for the two statistics, which a write clears
     read_config(config_values);
     for (int i = 0; i < RO_COUNT; i++) begin
       axi_read(RO_ADDRESS[i], value, resp);
-      axi_write(RO_ADDRESS[i], 32'hFFFF_FFFF, 4'hF, resp);
-      expect_response(resp, SLVERR, $sformatf("write to read-only %03h", RO_ADDRESS[i]));
-      reg_expect(RO_ADDRESS[i], value, "read-only after a write");
+      if (RO_ADDRESS[i] == REG_EST_UPDATES || RO_ADDRESS[i] == REG_EST_DISCARDS) begin
+        axi_write(RO_ADDRESS[i], 32'hFFFF_FFFF, 4'h0, resp);
+        expect_response(resp, OKAY, $sformatf("%s write with no strobe", statistic_name(RO_ADDRESS[i])));
+        statistic_expect(RO_ADDRESS[i], value, "write with no strobe");
+        clear_statistic(RO_ADDRESS[i], 4'hF, "clear at rest");
+        statistic_expect(RO_ADDRESS[i], 32'h0, "clear at rest");
+      end else begin
+        axi_write(RO_ADDRESS[i], 32'hFFFF_FFFF, 4'hF, resp);
+        expect_response(resp, SLVERR, $sformatf("write to read-only %03h", RO_ADDRESS[i]));
+        axi_write(RO_ADDRESS[i], 32'hFFFF_FFFF, 4'h0, resp);
+        expect_response(resp, SLVERR, $sformatf("write with no strobe to read-only %03h", RO_ADDRESS[i]));
+        reg_expect(RO_ADDRESS[i], value, "read-only after a write");
+      end
     end
 
     // addresses outside the map
@@ -2445,10 +2695,13 @@ module wasaga_iqc_tb;
     judge = 1'b1;
 
     axi_read(REG_ID, id, resp);
-    if (resp !== OKAY || id[31:16] !== 16'h5749 || id[7:0] !== 8'h01 || id[15:8] < 3 || id[15:8] > 6) begin
+    if (resp !== OKAY || id[31:16] !== 16'h5749 || id[15:8] < 3 || id[15:8] > 6) begin
       fail($sformatf("ID reads %08h with response %0d", id, resp));
       finish_bench();
     end
+    if (id[7:0] !== REVISION) begin
+      fail($sformatf("ID revision reads %02h, expected %02h", id[7:0], REVISION));
+    end
     taps = int'(id[15:8]);
     $display("test %s at T = %0d, core_clk %0.4f ns", test_name, taps, core_period);
     check_arithmetic();
