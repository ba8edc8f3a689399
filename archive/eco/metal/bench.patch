diff -ruN a/tb/wasaga_iqc_tb.sv b/tb/wasaga_iqc_tb.sv
--- a/tb/wasaga_iqc_tb.sv
+++ b/tb/wasaga_iqc_tb.sv
@@ -37,7 +37,7 @@
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
 
   // outcome codes of the vector files
   localparam int OUTCOME_COMMIT = 0;
@@ -47,6 +47,13 @@
   localparam int OUTCOME_TXGAP = 4;
   localparam int OUTCOME_LANESTOP = 5;
   localparam int OUTCOME_LANEDISABLE = 6;
+  // the bench's own, for a block that it faults
+  localparam int OUTCOME_LANEFAULT = 7;
+
+  // lane faults that the bench makes
+  localparam int FAULT_NONE = 0;
+  localparam int FAULT_OVERFLOW = 1;
+  localparam int FAULT_FRAME_ERROR = 2;
 
   localparam real NOMINAL_LANE_NS = 2.0345;
   localparam int CORE_RESET_CYCLES = 16;
@@ -218,6 +225,16 @@
   // expected samples of each antenna, in the order sent
   sent_t       sent_q [4][$];
 
+  // every sample of one lane as sent and as seen at the output, with its cycle
+  typedef struct packed {
+    logic [31:0] value;
+    longint      at;
+  } stamp_t;
+
+  int          watch_lane = -1;
+  stamp_t      watch_sent [$];
+  stamp_t      watch_seen [$];
+
   function automatic logic [31:0] next_fill(input int l);
     logic [31:0] s;
     s = lane_seed[l];
@@ -294,6 +311,9 @@
       // a corrupted sample carries frame 1, 0 in its first cycle
       lane_cycle(l, value[31:24], value[23:16], 1'b1, !corrupt);
       lane_cycle(l, value[15:8], value[7:0], 1'b0, 1'b0);
+      if (l == watch_lane) begin
+        watch_sent.push_back('{value: value, at: cycle});
+      end
       if (pause_after) begin
         lane_paused[l] = 1'b1;
       end
@@ -810,6 +830,12 @@
     end
   end
 
+  always @(posedge core_clk) begin : watch_output
+    if (watch_lane >= 0 && out_valid === 1'b1 && int'(out_antenna) == watch_lane) begin
+      watch_seen.push_back('{value: out_data, at: cycle});
+    end
+  end
+
   // resets
   task automatic clear_expectations();
     for (int a = 0; a < 4; a++) begin
@@ -1347,6 +1373,30 @@
     clear_turn++;
   endtask
 
+  // a fault of one lane: its clock at 0.7 ns fills its FIFO until samples are dropped, or one sample carries a
+  // broken frame
+  int fault_plan [MAX_BLOCKS] = '{default: FAULT_NONE};
+
+  task automatic start_fault(input int l, input int kind);
+    if (kind == FAULT_OVERFLOW) begin
+      skip_allow[l] = 16;
+      lane_period[l] = 0.7;
+    end else begin
+      if (skip_allow[l] < 8) begin
+        skip_allow[l] = 8;
+      end
+      lane_corrupt[l] = 1'b1;
+    end
+  endtask
+
+  task automatic end_fault(input int l, input int kind, input string what);
+    lane_period[l] = NOMINAL_LANE_NS;
+    core_wait(300);
+    reg_expect(REG_LANE_FAULT, (kind == FAULT_OVERFLOW) ? (32'h1 << l) : (32'h10 << l), what);
+    reg_write(REG_LANE_FAULT, 32'h0000_00FF);
+    skip_allow[l] = 0;
+  endtask
+
   task automatic run_block(input int b, input int iteration, input int tx_offset, input bit last, input int run,
                            input logic [3:0] converged, input logic [3:0] limit);
     int          slot;
@@ -1366,6 +1416,9 @@
     slot = block_slot[b];
     a = block_antenna[b];
     outcome = block_outcome[b];
+    if (fault_plan[b] != FAULT_NONE) begin
+      outcome = OUTCOME_LANEFAULT;
+    end
     if (slot >= slots_loaded || slot_antenna[slot] != a) begin
       fail($sformatf("block %0d: slot %0d does not hold antenna %0d", b, slot, a));
       return;
@@ -1431,6 +1484,23 @@
       clear_in_block(b, outcome, updates_before, discards_before);
     end
 
+    // a fault of the lane under capture discards the block with the lane cause, and leaves the taps
+    if (outcome == OUTCOME_LANEFAULT) begin
+      while (cap_n < BLOCK / 2) begin
+        @(posedge core_clk);
+      end
+      start_fault(a, fault_plan[b]);
+      wait_block_done();
+      cap_on = 1'b0;
+      reg_expect(REG_EST_DISCARDS, discards_before + 32'h0100_0000, $sformatf("block %0d lane fault discard", b));
+      reg_expect(REG_EST_UPDATES, updates_before, $sformatf("block %0d lane fault discard", b));
+      for (int k = 0; k < taps; k++) begin
+        reg_expect(coef_address(a, k), coef[a][k], $sformatf("block %0d lane fault discard", b));
+      end
+      end_fault(a, fault_plan[b], $sformatf("block %0d lane fault", b));
+      return;
+    end
+
     if (outcome == OUTCOME_LANESTOP || outcome == OUTCOME_LANEDISABLE) begin
       while (cap_n < BLOCK / 2) begin
         @(posedge core_clk);
@@ -2675,6 +2745,353 @@
     end
   endtask
 
+  // faults beside the capture of antenna a: other lanes halfway through it, then its own lane and the lane of
+  // the next block once its buffers are full
+  task automatic faults_beside(input int a);
+    int next;
+    next = (a + 1) % 4;
+    wait (cap_on && cap_antenna == a && cap_n >= BLOCK / 2);
+    start_fault(next, FAULT_OVERFLOW);
+    start_fault((a + 2) % 4, FAULT_FRAME_ERROR);
+    core_wait(200);
+    lane_period[next] = NOMINAL_LANE_NS;
+    wait (cap_n == BLOCK);
+    core_wait(40);
+    start_fault(a, FAULT_FRAME_ERROR);
+    start_fault(next, FAULT_FRAME_ERROR);
+    core_wait(100);
+    start_fault(a, FAULT_OVERFLOW);
+    start_fault(next, FAULT_OVERFLOW);
+    core_wait(200);
+    lane_period[a] = NOMINAL_LANE_NS;
+    lane_period[next] = NOMINAL_LANE_NS;
+    core_wait(600);
+    for (int l = 0; l < 4; l++) begin
+      skip_allow[l] = 0;
+    end
+  endtask
+
+  // the workload blocks with an overflow and a frame error of the lane under capture, which discard, and faults
+  // of other lanes and outside the window, which leave the blocks to commit as the model does
+  task automatic test_lane_fault();
+    watchdog_ns = $realtime + 150000.0;
+    start_traffic(4'hF);
+    measure_stuck(4'hF);
+    fault_plan[0] = FAULT_OVERFLOW;
+    fault_plan[1] = FAULT_FRAME_ERROR;
+    fork
+      run_estimation("workload", 1'b0);
+      faults_beside(2);
+    join
+    fault_plan = '{default: FAULT_NONE};
+    reg_expect(REG_LANE_FAULT, 32'h0000_00DC, "faults beside the capture and outside its window");
+    reg_write(REG_LANE_FAULT, 32'h0000_00FF);
+    statistic_expect(REG_EST_DISCARDS, 32'h0200_0000, "lane faults");
+    statistic_expect(REG_EST_UPDATES, 32'h2, "lane faults");
+    check_coefficients("after the lane faults");
+  endtask
+
+  // faults 0 to 40 cycles before an arm at tx_offset 0. The offset counts from the fault's first cycle (the
+  // first beat of the misframed sample at the pins, or the restart of core_clk after it was held while the
+  // FIFOs filled) to the first cycle whose tx_valid beat the block takes, which the bench finds from the ports
+  localparam int PRE_ARM_ANTENNA = 0;
+  localparam int PRE_ARM_OFFSETS = 41;
+  localparam int PRE_ARM_BEATS = 140;
+
+  // offsets at which a block with the lane's gap among its samples is still kept, as measured on revision
+  // 0x03. An overflow whose event comes before the window is missed up to the bound. The frame error is missed
+  // at one offset, where the synchronized lock level rises a cycle before the last sample that the lane locked
+  // on would have been read
+  localparam int OVERFLOW_MISS_FIRST = 9;
+  localparam int OVERFLOW_MISS_BOUND = 35;
+  localparam int FRAME_ERROR_MISS_FIRST = 17;
+  localparam int FRAME_ERROR_MISS_BOUND = 17;
+
+  int arm_lag = -1;
+
+  function automatic logic [31:0] run_control(input int a);
+    return 32'((1 << (a + 8)) | (a << 4) | 1);
+  endfunction
+
+  task automatic wait_cycle(input longint target);
+    while (cycle < target) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  // run set by a write offered at the rising edge of ctl_clk in cycle start
+  task automatic run_at(input longint start, input int a);
+    logic [1:0] resp;
+    wait_cycle(start);
+    #(DRIVE_NS);
+    axi_write(REG_EST_CTRL, run_control(a), 4'hF, resp, 1'b1);
+    expect_response(resp, OKAY, "run set");
+  endtask
+
+  task automatic beats_at(input longint first, input int count);
+    wait_cycle(first - 1);
+    #(0.1);
+    repeat (count) tx_script.push_back($urandom());
+  endtask
+
+  task automatic loop_rest();
+    reg_write(REG_EST_CTRL, 32'h0);
+    reg_write(REG_EST_CTRL, 32'h4);
+  endtask
+
+  // a lone beat is taken as t[0] only once the window is open, and then ends the block in a transmit gap
+  task automatic arm_probe(input int a, input int lag, output bit taken);
+    logic [31:0] earlier;
+    logic [31:0] later;
+    longint      start;
+    reg_read(REG_EST_DISCARDS, earlier);
+    start = (cycle + 8) | 1;
+    fork
+      run_at(start, a);
+      beats_at(start + lag, 1);
+    join
+    core_wait(80);
+    reg_read(REG_EST_DISCARDS, later);
+    taken = later[15:8] != earlier[15:8];
+    loop_rest();
+  endtask
+
+  task automatic pause_lanes(input logic [3:0] mask);
+    for (int l = 0; l < 4; l++) begin
+      if (mask[l]) begin
+        lane_script[l].push_back({3'b001, next_fill(l)});
+      end
+    end
+    for (int l = 0; l < 4; l++) begin
+      while (mask[l] && !lane_paused[l]) begin
+        @(posedge core_clk);
+      end
+    end
+  endtask
+
+  // the misframed sample starts in cycle fault
+  task automatic frame_error_at(input int l, input longint fault);
+    lane_corrupt[l] = 1'b1;
+    wait_cycle(fault - 1);
+    #(0.1);
+    lane_paused[l] = 1'b0;
+  endtask
+
+  // core_clk held while lane l fills its FIFO and the other lanes fill six entries of theirs, the lane clocks
+  // stopping after that. A lane clock that stops keeps its last sample and its view of the read pointer, so
+  // when the lanes restart with core_clk in cycle fault, lane l drops that sample and the next, which come
+  // before its view of the first read, behind eight samples of its own and seven or eight of every other lane
+  task automatic overflow_at(input int l, input longint fault);
+    wait_cycle(fault - 1);
+    @(negedge core_clk);
+    core_stop = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      repeat ((k == l) ? 7 : 5) lane_script[k].push_back({3'b000, next_fill(k)});
+      lane_script[k].push_back({3'b001, next_fill(k)});
+      lane_paused[k] = 1'b0;
+    end
+    while (!(lane_paused[0] && lane_paused[1] && lane_paused[2] && lane_paused[3])) begin
+      #(1.0);
+    end
+    #(4.0);
+    core_stop = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      lane_paused[k] = 1'b0;
+    end
+  endtask
+
+  // the samples of the watched lane that never reached the output, and the cycle in which the last of them
+  // would have been read: after its arrival by the latency that the sample after it saw, and no earlier than
+  // the next visit of the scheduler after the sample before it, which comes within four cycles while every
+  // lane holds samples (a read is 10 cycles before its output)
+  task automatic watched_gap(output int missing, output longint would_read);
+    int     seen;
+    int     found;
+    int     last;
+    longint read_before;
+    longint read_after;
+    longint visit;
+    missing = 0;
+    would_read = -1;
+    seen = 0;
+    last = -1;
+    read_before = -1;
+    for (int i = 0; i < watch_sent.size(); i++) begin
+      found = -1;
+      for (int k = seen; k < watch_seen.size() && k < seen + 24; k++) begin
+        if (watch_seen[k].value == watch_sent[i].value) begin
+          found = k;
+          break;
+        end
+      end
+      if (found >= 0) begin
+        seen = found + 1;
+        read_after = watch_seen[found].at - 11;
+        if (last >= 0) begin
+          would_read = read_after - (watch_sent[i].at - watch_sent[last].at);
+          if (read_before >= 0) begin
+            visit = (read_before + 4 < read_after) ? read_before + 4 : read_after;
+            if (visit > would_read) begin
+              would_read = visit;
+            end
+          end
+          return;
+        end
+        read_before = read_after;
+      end else begin
+        last = i;
+        missing++;
+      end
+    end
+  endtask
+
+  task automatic pre_arm_case(input int kind, input int offset, output bit kept, output bit gapped,
+                              output longint gap);
+    int          a;
+    int          missing;
+    longint      start;
+    longint      arm;
+    longint      fault;
+    longint      would_read;
+    logic [31:0] discards_before;
+    logic [31:0] discards_after;
+    logic [31:0] updates_before;
+    string       what;
+    a = PRE_ARM_ANTENNA;
+    what = $sformatf("%s %0d cycles before the arm", (kind == FAULT_OVERFLOW) ? "overflow" : "frame error", offset);
+    reg_read(REG_EST_DISCARDS, discards_before);
+    reg_read(REG_EST_UPDATES, updates_before);
+
+    // the lanes that the fault needs paused at a sample boundary, with their FIFOs drained
+    pause_lanes((kind == FAULT_OVERFLOW) ? 4'hF : 4'(1 << a));
+    core_wait(30);
+    watch_sent.delete();
+    watch_seen.delete();
+    watch_lane = a;
+
+    start = (cycle + 8 + ((offset > arm_lag) ? offset - arm_lag : 0)) | 1;
+    arm = start + arm_lag;
+    fault = arm - offset;
+    fork
+      run_at(start, a);
+      beats_at((arm - 20 > cycle + 2) ? arm - 20 : cycle + 2, PRE_ARM_BEATS);
+      if (kind == FAULT_OVERFLOW) begin
+        overflow_at(a, fault);
+      end else begin
+        frame_error_at(a, fault);
+      end
+    join
+    wait_cycle(arm + PRE_ARM_BEATS + 60);
+    wait_block_done();
+    watch_lane = -1;
+    reg_read(REG_EST_DISCARDS, discards_after);
+    reg_expect(REG_EST_UPDATES, updates_before, what);
+    reg_expect(REG_LANE_FAULT, (kind == FAULT_OVERFLOW) ? (32'h1 << a) : (32'h10 << a), what);
+    reg_write(REG_LANE_FAULT, 32'h0000_00FF);
+    loop_rest();
+
+    // a block that the lane keeps ends in the transmit gap after its last beat
+    kept = discards_after[31:24] == discards_before[31:24];
+    if (kept == (discards_after[15:8] == discards_before[15:8])) begin
+      fail($sformatf("%s: EST_DISCARDS went from %08h to %08h, expected one discard of the lane or the gap cause",
+                     what, discards_before, discards_after));
+    end
+    // a frame error loses the misframed sample and the two that the lane locks on
+    watched_gap(missing, would_read);
+    if ((kind == FAULT_OVERFLOW) ? (missing < 1 || missing > 2) : (missing != 3) || would_read < 0) begin
+      fail($sformatf("%s: %0d samples of lane %0d missing", what, missing, a));
+    end
+    // the block takes samples read from two cycles after t[0] is on the port, since the port is registered
+    gap = would_read - (arm + 2);
+    gapped = gap >= 0;
+  endtask
+
+  task automatic pre_arm_sweep(input int kind, input int first, input int bound, output int measured_first,
+                               output int measured);
+    bit     kept;
+    bit     gapped;
+    longint gap;
+    string  name;
+    string  verdict;
+    name = (kind == FAULT_OVERFLOW) ? "overflow   " : "frame error";
+    measured_first = -1;
+    measured = -1;
+    for (int offset = 0; offset < PRE_ARM_OFFSETS; offset++) begin
+      pre_arm_case(kind, offset, kept, gapped, gap);
+      if (!kept && gapped) begin
+        verdict = "caught";
+      end else if (kept && !gapped) begin
+        verdict = "clean";
+      end else if (kept) begin
+        verdict = (offset >= first && offset <= bound) ? "missed, listed" : "missed, not listed";
+        measured = offset;
+        if (measured_first < 0) begin
+          measured_first = offset;
+        end
+      end else begin
+        verdict = "discarded after its gap";
+      end
+      $display("pre_arm %s %2d cycles before the arm: %s, last missing sample read %3d cycles after the capture opens, %s",
+               name, offset, kept ? "kept     " : "discarded", gap, verdict);
+      if (kept && gapped && (offset < first || offset > bound)) begin
+        fail($sformatf("pre_arm %s %0d cycles before the arm: block kept with the gap among its samples, outside the listed %0d to %0d",
+                       name, offset, first, bound));
+      end
+      if (!kept && !gapped) begin
+        fail($sformatf("pre_arm %s %0d cycles before the arm: block discarded although its gap was read before it",
+                       name, offset));
+      end
+    end
+  endtask
+
+  task automatic test_pre_arm();
+    bit taken;
+    int overflow_first;
+    int overflow_bound;
+    int frame_error_first;
+    int frame_error_bound;
+    watchdog_ns = $realtime + 120000.0;
+    start_traffic(4'hF);
+    tx_nominal = 1'b0;
+    skip_allow[PRE_ARM_ANTENNA] = 8;
+    reg_write(REG_EST_CONFIG, 32'h0001_0C34);
+    reg_write(REG_EST_LIMITS, 32'(16 << 12));
+    reg_write(REG_LANE_TIMEOUT, 32'd2048);
+    loop_rest();
+
+    for (int lag = 0; lag < 40 && arm_lag < 0; lag++) begin
+      arm_probe(PRE_ARM_ANTENNA, lag, taken);
+      if (taken) begin
+        arm_lag = lag;
+      end
+    end
+    if (arm_lag < 0) begin
+      fail("no beat within 40 cycles of the run write was taken");
+      return;
+    end
+    $display("pre_arm: the first beat that a block takes is %0d cycles after its run write", arm_lag);
+
+    pre_arm_sweep(FAULT_FRAME_ERROR, FRAME_ERROR_MISS_FIRST, FRAME_ERROR_MISS_BOUND, frame_error_first,
+                  frame_error_bound);
+    pre_arm_sweep(FAULT_OVERFLOW, OVERFLOW_MISS_FIRST, OVERFLOW_MISS_BOUND, overflow_first, overflow_bound);
+    $display("pre_arm bound frame error: blocks missed from %0d to %0d cycles before the arm (listed %0d to %0d)",
+             frame_error_first, frame_error_bound, FRAME_ERROR_MISS_FIRST, FRAME_ERROR_MISS_BOUND);
+    $display("pre_arm bound overflow: blocks missed from %0d to %0d cycles before the arm (listed %0d to %0d)",
+             overflow_first, overflow_bound, OVERFLOW_MISS_FIRST, OVERFLOW_MISS_BOUND);
+
+    // the arm has not moved against the run write
+    arm_probe(PRE_ARM_ANTENNA, arm_lag - 1, taken);
+    if (taken) begin
+      fail($sformatf("a beat %0d cycles after the run write taken at the end of the sweeps", arm_lag - 1));
+    end
+    arm_probe(PRE_ARM_ANTENNA, arm_lag, taken);
+    if (!taken) begin
+      fail($sformatf("a beat %0d cycles after the run write not taken at the end of the sweeps", arm_lag));
+    end
+    skip_allow[PRE_ARM_ANTENNA] = 0;
+    statistic_expect(REG_EST_UPDATES, 32'h0, "blocks before the arm");
+  endtask
+
   task automatic main_sequence();
     logic [31:0] id;
     logic [1:0] resp;
@@ -2717,6 +3134,8 @@
       "lanes": test_lanes();
       "schedule": test_schedule();
       "lanereset": test_lanereset();
+      "lane_fault": test_lane_fault();
+      "pre_arm": test_pre_arm();
       default: fail({"unknown test ", test_name});
     endcase
     core_wait(40);
