diff --git a/tests/unit/capture_sequencer/wiq_capture_sequencer_tb.sv b/tests/unit/capture_sequencer/wiq_capture_sequencer_tb.sv
new file mode 100644
--- /dev/null
+++ b/tests/unit/capture_sequencer/wiq_capture_sequencer_tb.sv
@@ -0,0 +1,410 @@
+`timescale 1ns/1ps
+
+module wiq_capture_sequencer_tb;
+
+  import wiq_pkg::*;
+
+  logic clk = 1'b0;
+
+  always #0.5 clk = ~clk;
+
+  logic        srst_n = 1'b0;
+  logic        arm = 1'b0;
+  logic        active = 1'b0;
+  logic [1:0]  antenna = 2'd0;
+  logic [11:0] tx_offset = 12'd3;
+  logic [11:0] tx_gap_max = 12'd8;
+  logic [11:0] lane_timeout = 12'd16;
+  logic [3:0]  lane_ready = 4'hf;
+  logic [3:0]  lane_locked = 4'hf;
+  logic [3:0]  lane_overflow_event = 4'h0;
+  logic [3:0]  lane_frame_error_event = 4'h0;
+  logic        x_valid = 1'b0;
+  logic [1:0]  x_antenna = 2'd0;
+  logic [31:0] x_data = '0;
+  logic        e_valid = 1'b0;
+  logic [1:0]  e_antenna = 2'd0;
+  logic [31:0] e_data = '0;
+  logic        tx_valid = 1'b0;
+  logic [31:0] tx_data = '0;
+
+  logic        started;
+  logic        capture_done;
+  logic        discard_lane;
+  logic        discard_tx_gap;
+  logic        reference_valid;
+  logic [10:0] reference_index;
+  logic [31:0] reference_data;
+  logic        raw_valid;
+  logic [10:0] raw_index;
+  logic [31:0] raw_data;
+  logic        residual_valid;
+  logic [10:0] residual_index;
+  logic [31:0] residual_data;
+
+  wiq_capture_sequencer dut (
+    .clk                    (clk),
+    .srst_n                 (srst_n),
+    .arm                    (arm),
+    .active                 (active),
+    .antenna                (antenna),
+    .tx_offset              (tx_offset),
+    .tx_gap_max             (tx_gap_max),
+    .lane_timeout           (lane_timeout),
+    .lane_ready             (lane_ready),
+    .lane_locked            (lane_locked),
+    .lane_overflow_event    (lane_overflow_event),
+    .lane_frame_error_event (lane_frame_error_event),
+    .x_valid                (x_valid),
+    .x_antenna              (x_antenna),
+    .x_data                 (x_data),
+    .e_valid                (e_valid),
+    .e_antenna              (e_antenna),
+    .e_data                 (e_data),
+    .tx_valid               (tx_valid),
+    .tx_data                (tx_data),
+    .started                (started),
+    .capture_done           (capture_done),
+    .discard_lane           (discard_lane),
+    .discard_tx_gap         (discard_tx_gap),
+    .reference_valid        (reference_valid),
+    .reference_index        (reference_index),
+    .reference_data         (reference_data),
+    .raw_valid              (raw_valid),
+    .raw_index              (raw_index),
+    .raw_data               (raw_data),
+    .residual_valid         (residual_valid),
+    .residual_index         (residual_index),
+    .residual_data          (residual_data)
+  );
+
+  int errors = 0;
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("BENCH FAIL %s (%0t)", message, $realtime);
+  endfunction
+
+  // lane conditions
+  typedef enum int {
+    OVERFLOW,
+    FRAME_ERROR,
+    UNLOCKED,
+    NOT_READY
+  } fault_t;
+
+  typedef struct {
+    fault_t kind;
+    int     lane;
+    int     first;
+    int     last;
+  } injection_t;
+
+  function automatic string fault_name(input fault_t kind);
+    case (kind)
+      OVERFLOW:    return "overflow event";
+      FRAME_ERROR: return "frame-error event";
+      UNLOCKED:    return "lock low";
+      default:     return "ready low";
+    endcase
+  endfunction
+
+  // cycles are counted from the arm, which is cycle 0
+  localparam int LEAD = 8;
+  localparam int TAIL = 4;
+  localparam int LIMIT = 4 * BLOCK_SAMPLES;
+  localparam logic [31:0] CORRECTION = 32'h3c5a_0007;
+
+  injection_t  injections [$];
+  int          lead = LEAD;
+  int          tail = TAIL;
+  int          pause_first = -1;
+  int          pause_last = -1;
+  int          now = 0;
+  logic [34:0] e_pipe [ISSUE_TO_OUT];
+
+  // calibrated per antenna from a capture with no fault
+  int          done_cycle [4];
+  int          last_write_cycle [4];
+
+  // inputs of one cycle
+  task automatic drive(input int ant, input int cycle, input bit live);
+    int position;
+    position = cycle + LEAD;
+    now++;
+
+    arm = live && cycle == 0;
+    active = live && cycle >= 1;
+    antenna = 2'(ant);
+
+    tx_valid = 1'b1;
+    tx_data = {4'h1, 28'(now)};
+
+    // antenna a in three cycles of four; a pause takes it out for an exact number of cycles
+    x_valid = 1'b1;
+    x_antenna = (position % 4 == 3) ? 2'(ant + 1 + (position / 4) % 3) : 2'(ant);
+    if (cycle >= pause_first && cycle <= pause_last) begin
+      x_antenna = 2'(ant + 1 + position % 3);
+    end else if (pause_first >= 0 && (cycle == pause_first - 1 || cycle == pause_last + 1)) begin
+      x_antenna = 2'(ant);
+    end
+    x_data = {4'h2, 28'(now)};
+
+    {e_valid, e_antenna, e_data} = e_pipe[ISSUE_TO_OUT-1];
+    for (int i = ISSUE_TO_OUT - 1; i > 0; i--) begin
+      e_pipe[i] = e_pipe[i-1];
+    end
+    e_pipe[0] = {x_valid, x_antenna, x_data ^ CORRECTION};
+
+    lane_ready = 4'hf;
+    lane_locked = 4'hf;
+    lane_overflow_event = 4'h0;
+    lane_frame_error_event = 4'h0;
+    foreach (injections[i]) begin
+      if (live && cycle >= injections[i].first && cycle <= injections[i].last) begin
+        case (injections[i].kind)
+          OVERFLOW:    lane_overflow_event[injections[i].lane] = 1'b1;
+          FRAME_ERROR: lane_frame_error_event[injections[i].lane] = 1'b1;
+          UNLOCKED:    lane_locked[injections[i].lane] = 1'b0;
+          default:     lane_ready[injections[i].lane] = 1'b0;
+        endcase
+      end
+    end
+  endtask
+
+  // one capture, ended as the estimation control ends it: active falls in the cycle after a discard or
+  // capture_done. expected is the cycle of the lane discard, or -1 for none
+  task automatic capture(input int ant, input string label, input int expected, input bit calibrating);
+    int          cycle;
+    int          stop;
+    int          discard_at;
+    int          done_at;
+    int          gap_at;
+    int          last_write;
+    int          writes [3];
+    logic [31:0] raw_words [$];
+    logic        tx_before;
+    logic [31:0] tx_data_before;
+    logic        x_before;
+    logic [31:0] x_data_before;
+    logic        e_before;
+    logic [31:0] e_data_before;
+    bit          paused;
+
+    paused = pause_first >= 0;
+    stop = -1;
+    discard_at = -1;
+    done_at = -1;
+    gap_at = -1;
+    last_write = -1;
+    writes = '{0, 0, 0};
+    tx_before = 1'b0;
+    tx_data_before = '0;
+    x_before = 1'b0;
+    x_data_before = '0;
+    e_before = 1'b0;
+    e_data_before = '0;
+
+    for (cycle = -lead; cycle <= LIMIT; cycle++) begin
+      @(negedge clk);
+
+      // outputs of this cycle; the control reads the outcome from the first cycle of the window on
+      if (discard_lane !== 1'b0 && discard_lane !== 1'b1) begin
+        fail($sformatf("%s: discard_lane unknown in cycle %0d", label, cycle));
+      end
+      if (cycle >= 1 && discard_lane === 1'b1 && discard_at < 0) begin
+        discard_at = cycle;
+      end
+      if (cycle >= 1 && discard_tx_gap !== 1'b0 && gap_at < 0) begin
+        gap_at = cycle;
+      end
+      if (cycle >= 1 && capture_done !== 1'b0 && done_at < 0) begin
+        done_at = cycle;
+      end
+
+      // every write carries the input of the cycle before, so a buffer is full one cycle ahead of its last write
+      if (reference_valid) begin
+        if (reference_index != 11'(writes[0]) || !tx_before || reference_data != tx_data_before) begin
+          fail($sformatf("%s: reference write %0d in cycle %0d", label, writes[0], cycle));
+        end
+        writes[0]++;
+        last_write = cycle;
+      end
+      if (raw_valid) begin
+        if (raw_index != 11'(writes[1]) || !x_before || raw_data != x_data_before) begin
+          fail($sformatf("%s: raw write %0d in cycle %0d", label, writes[1], cycle));
+        end
+        raw_words.push_back(raw_data);
+        writes[1]++;
+        last_write = cycle;
+      end
+      if (residual_valid) begin
+        if (residual_index != 11'(writes[2]) || !e_before || residual_data != e_data_before
+            || writes[2] >= raw_words.size() || residual_data != (raw_words[writes[2]] ^ CORRECTION)) begin
+          fail($sformatf("%s: residual write %0d in cycle %0d", label, writes[2], cycle));
+        end
+        writes[2]++;
+        last_write = cycle;
+      end
+
+      if (stop < 0 && cycle >= 1 && (discard_lane || discard_tx_gap || capture_done)) begin
+        stop = cycle;
+      end
+      if (stop >= 0 && cycle >= stop + tail) begin
+        break;
+      end
+
+      drive(ant, cycle, stop < 0 || cycle == stop);
+      tx_before = tx_valid;
+      tx_data_before = tx_data;
+      x_before = x_valid && x_antenna == 2'(ant);
+      x_data_before = x_data;
+      e_before = e_valid && e_antenna == 2'(ant);
+      e_data_before = e_data;
+    end
+    injections.delete();
+    lead = LEAD;
+    tail = TAIL;
+    pause_first = -1;
+    pause_last = -1;
+
+    if (stop < 0) begin
+      fail($sformatf("%s: the capture did not end in %0d cycles", label, LIMIT));
+    end
+    if (gap_at >= 0) begin
+      fail($sformatf("%s: discard_tx_gap in cycle %0d", label, gap_at));
+    end
+
+    if (expected >= 0) begin
+      if (discard_at < 0) begin
+        fail($sformatf("%s: no lane discard, expected in cycle %0d", label, expected));
+      end else if (discard_at != expected) begin
+        fail($sformatf("%s: lane discard in cycle %0d, expected %0d", label, discard_at, expected));
+      end
+      if (done_at >= 0 && done_at <= expected) begin
+        fail($sformatf("%s: capture_done in cycle %0d, before or with the lane discard", label, done_at));
+      end else if (done_at >= 0) begin
+        $display("%s: capture_done follows in cycle %0d", label, done_at);
+      end
+      return;
+    end
+
+    if (discard_at >= 0) begin
+      fail($sformatf("%s: lane discard in cycle %0d, expected none", label, discard_at));
+      return;
+    end
+    if (writes[0] != BLOCK_SAMPLES || writes[1] != BLOCK_SAMPLES || writes[2] != BLOCK_SAMPLES) begin
+      fail($sformatf("%s: %0d reference, %0d raw and %0d residual writes", label, writes[0], writes[1], writes[2]));
+    end
+    if (calibrating) begin
+      if (done_at <= last_write) begin
+        fail($sformatf("%s: capture_done in cycle %0d, the last write in cycle %0d", label, done_at, last_write));
+      end
+      done_cycle[ant] = done_at;
+      last_write_cycle[ant] = last_write;
+    end else if (!paused && done_at != done_cycle[ant]) begin
+      fail($sformatf("%s: capture_done in cycle %0d, expected %0d", label, done_at, done_cycle[ant]));
+    end
+  endtask
+
+  task automatic inject(input fault_t kind, input int lane, input int first, input int last);
+    injection_t injection;
+    injection.kind = kind;
+    injection.lane = lane;
+    injection.first = first;
+    injection.last = last;
+    injections.push_back(injection);
+  endtask
+
+  // one fault on the lane under capture, for one cycle
+  task automatic single(input int ant, input fault_t kind, input int at, input string place, input int expected);
+    inject(kind, ant, at, at);
+    capture(ant, $sformatf("antenna %0d %s on lane %0d at the %s (cycle %0d)", ant, fault_name(kind), ant, place, at),
+            expected, 1'b0);
+  endtask
+
+  task automatic test_antenna(input int ant);
+    int last;
+    int middle;
+    fault_t kinds [3];
+
+    capture(ant, $sformatf("antenna %0d with no fault", ant), -1, 1'b1);
+    last = last_write_cycle[ant] - 1;
+    middle = last / 2;
+    $display("antenna %0d: window from cycle 1 to %0d, capture_done in cycle %0d", ant, last, done_cycle[ant]);
+
+    // each fault of the lane under capture at both ends of the window and just outside it
+    kinds = '{OVERFLOW, FRAME_ERROR, UNLOCKED};
+    foreach (kinds[k]) begin
+      single(ant, kinds[k], 0, "arm cycle", -1);
+      single(ant, kinds[k], 1, "window's first cycle", 2);
+      single(ant, kinds[k], last, "window's last cycle", last + 1);
+      single(ant, kinds[k], last + 1, "first cycle after the window", -1);
+
+      // the same fault on every other lane, one at a time
+      for (int lane = 0; lane < 4; lane++) begin
+        if (lane != ant) begin
+          inject(kinds[k], lane, 1, 1);
+          inject(kinds[k], lane, middle + lane, middle + lane);
+          inject(kinds[k], lane, last, last);
+        end
+      end
+      capture(ant, $sformatf("antenna %0d %s on the other lanes inside the window", ant, fault_name(kinds[k])), -1, 1'b0);
+    end
+
+    // a relock gap that runs into the window, and one that ends at the arm
+    inject(UNLOCKED, ant, -6, 1);
+    capture(ant, $sformatf("antenna %0d lock low from cycle -6 to 1", ant), 2, 1'b0);
+    inject(UNLOCKED, ant, -6, 0);
+    capture(ant, $sformatf("antenna %0d lock low from cycle -6 to 0", ant), -1, 1'b0);
+
+    // the control arms again in the cycle after a discard, here with the lock of the lane still low
+    inject(UNLOCKED, ant, middle, LIMIT);
+    tail = 1;
+    capture(ant, $sformatf("antenna %0d lock low from cycle %0d on", ant, middle), middle + 1, 1'b0);
+    lead = 0;
+    capture(ant, $sformatf("antenna %0d armed in the cycle after a lane discard", ant), -1, 1'b0);
+
+    // lane causes of release 1.2
+    single(ant, NOT_READY, middle, "window's middle", middle + 1);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane != ant) begin
+        inject(NOT_READY, lane, -LEAD, LIMIT);
+        inject(UNLOCKED, lane, -LEAD, LIMIT);
+      end
+    end
+    capture(ant, $sformatf("antenna %0d with the other lanes not ready and unlocked", ant), -1, 1'b0);
+
+    pause_first = middle;
+    pause_last = middle + int'(lane_timeout) - 2;
+    capture(ant, $sformatf("antenna %0d with no sample for lane_timeout - 1 cycles", ant), -1, 1'b0);
+    pause_first = middle;
+    pause_last = middle + int'(lane_timeout) - 1;
+    capture(ant, $sformatf("antenna %0d with no sample for lane_timeout cycles", ant), middle + int'(lane_timeout), 1'b0);
+  endtask
+
+  initial begin
+    for (int i = 0; i < ISSUE_TO_OUT; i++) begin
+      e_pipe[i] = '0;
+    end
+    repeat (8) @(negedge clk);
+    srst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    for (int ant = 0; ant < 4; ant++) begin
+      test_antenna(ant);
+    end
+
+    if (errors != 0) begin
+      $fatal(1, "BENCH FAIL capture sequencer: %0d errors", errors);
+    end
+    $display("BENCH PASS capture sequencer");
+    $finish;
+  end
+
+  initial begin
+    #5ms;
+    $fatal(1, "BENCH FAIL capture sequencer: watchdog");
+  end
+
+endmodule
