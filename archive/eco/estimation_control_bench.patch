diff --git b/tests/unit/estimation_control/wiq_estimation_control_tb.sv b/tests/unit/estimation_control/wiq_estimation_control_tb.sv
new file mode 100644
index 0000000..9e8d1e4
--- /dev/null
+++ b/tests/unit/estimation_control/wiq_estimation_control_tb.sv
@@ -0,0 +1,497 @@
+`timescale 1ns/1ps
+
+module wiq_estimation_control_tb;
+
+  import wiq_pkg::*;
+  import estimator_bench_pkg::*;
+
+  logic clk = 1'b0;
+  logic srst_n = 1'b0;
+
+  always #0.5 clk = ~clk;
+
+  est_config_t          settings;
+  est_status_t          status;
+  logic [3:0]           lane_ready = 4'hf;
+  logic                 x_valid = 1'b0;
+  logic [1:0]           x_antenna = 2'd0;
+  logic [31:0]          x_data = '0;
+  logic                 e_valid = 1'b0;
+  logic [1:0]           e_antenna = 2'd0;
+  logic [31:0]          e_data = '0;
+  logic                 tx_valid = 1'b0;
+  logic [31:0]          tx_data = '0;
+  logic [4*TAPS*32-1:0] coef_all;
+  logic                 commit_we;
+  logic [1:0]           commit_antenna;
+  logic [TAPS*32-1:0]   commit_data;
+  logic                 clear_updates = 1'b0;
+  logic [3:0]           clear_discards = 4'h0;
+
+  // the estimation control with its capture sequencer, buffers and correlator, and the solver stand-in
+  wiq_estimator dut (
+    .clk            (clk),
+    .srst_n         (srst_n),
+    .scan_en        (1'b0),
+    .est_config     (settings),
+    .est_status     (status),
+    .clear_updates  (clear_updates),
+    .clear_discards (clear_discards),
+    .lane_ready     (lane_ready),
+    .x_valid        (x_valid),
+    .x_antenna      (x_antenna),
+    .x_data         (x_data),
+    .e_valid        (e_valid),
+    .e_antenna      (e_antenna),
+    .e_data         (e_data),
+    .tx_valid       (tx_valid),
+    .tx_data        (tx_data),
+    .coef_all       (coef_all),
+    .commit_we      (commit_we),
+    .commit_antenna (commit_antenna),
+    .commit_data    (commit_data)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      coef_all <= '0;
+    end else if (commit_we) begin
+      coef_all[commit_antenna*TAPS*32 +: TAPS*32] <= commit_data;
+    end
+  end
+
+  int errors = 0;
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("BENCH FAIL %s (%0t)", message, $realtime);
+  endfunction
+
+  // counters: EST_UPDATES, then the four fields of EST_DISCARDS
+  localparam int COUNTERS = 5;
+  localparam int UPDATES = 0;
+  localparam int CTT = 1;
+  localparam int TX_GAP = 2;
+  localparam int PIVOT = 3;
+  localparam int LANE = 4;
+
+  function automatic string counter_name(input int c);
+    case (c)
+      UPDATES: return "updates";
+      CTT:     return "ctt field";
+      TX_GAP:  return "tx_gap field";
+      PIVOT:   return "pivot field";
+      default: return "lane field";
+    endcase
+  endfunction
+
+  function automatic longint counter_value(input int c);
+    case (c)
+      UPDATES: return longint'(status.updates);
+      CTT:     return longint'(status.discard_ctt);
+      TX_GAP:  return longint'(status.discard_tx_gap);
+      PIVOT:   return longint'(status.discard_pivot);
+      default: return longint'(status.discard_lane);
+    endcase
+  endfunction
+
+  // the value after one cycle: a clear takes an event of the same cycle as the first count, updates wraps and
+  // each field stops at 255
+  function automatic longint next_value(input int c, input longint value, input bit clear, input bit event_now);
+    if (clear) begin
+      return event_now ? 1 : 0;
+    end
+    if (!event_now) begin
+      return value;
+    end
+    if (c == UPDATES) begin
+      return (value + 1) & 64'hFFFF_FFFF;
+    end
+    return (value == 255) ? 255 : value + 1;
+  endfunction
+
+  // stimulus, the same in every play of a scenario
+  typedef enum int {
+    STEER_COMMIT,
+    STEER_CTT,
+    STEER_PIVOT,
+    STEER_TX_GAP,
+    STEER_LANE,
+    LANE_DOWN,
+    GAPS
+  } steer_t;
+
+  steer_t      plan [$];
+  logic [31:0] noise;
+  int          capture_cycles;
+  int          tx_hold;
+  logic [34:0] e_pipe [ISSUE_TO_OUT];
+
+  function automatic logic [31:0] next_noise();
+    noise = noise ^ (noise << 13);
+    noise = noise ^ (noise >> 17);
+    noise = noise ^ (noise << 5);
+    return noise;
+  endfunction
+
+  function automatic steer_t block_steer();
+    int block;
+    block = int'(status.iteration);
+    return plan[(block < plan.size()) ? block : plan.size() - 1];
+  endfunction
+
+  task automatic drive_stimulus();
+    steer_t steer;
+    logic [31:0] value;
+    steer = block_steer();
+    value = next_noise();
+
+    capture_cycles = (status.phase == 3'd2) ? capture_cycles + 1 : 0;
+    if (steer == STEER_TX_GAP && capture_cycles == 300) begin
+      tx_hold = int'(settings.tx_gap_max) + 2;
+    end
+
+    tx_valid = 1'b0;
+    tx_data = value;
+    if (tx_hold > 0) begin
+      tx_hold--;
+    end else if (steer != GAPS || value[1:0] == 2'b00) begin
+      tx_valid = 1'b1;
+      tx_data = (steer == STEER_CTT) ? 32'h0 : next_noise();
+    end
+
+    lane_ready = 4'hf;
+    if (steer == LANE_DOWN) begin
+      lane_ready = 4'h0;
+    end
+    if (steer == STEER_LANE && capture_cycles == 200) begin
+      lane_ready[status.antenna] = 1'b0;
+    end
+
+    x_valid = 1'b1;
+    x_antenna = status.antenna;
+    x_data = next_noise();
+    {e_valid, e_antenna, e_data} = e_pipe[ISSUE_TO_OUT-1];
+    for (int i = ISSUE_TO_OUT - 1; i > 0; i--) begin
+      e_pipe[i] = e_pipe[i-1];
+    end
+    e_pipe[0] = {x_valid, x_antenna, x_data ^ 32'h3c5a_0007};
+  endtask
+
+  // a scenario is played first to find the cycle of every count, then again with clears placed on those cycles.
+  // Cycle n is the one whose inputs are driven at the nth falling edge of the play; its count shows at the next.
+  int          event_cycles [COUNTERS][$];
+  logic [21:0] loop_trace [$];
+  logic [COUNTERS-1:0] clear_plan [int];
+  int          play_cycles;
+
+  function automatic logic [21:0] loop_state();
+    return {status.busy, status.antenna, status.phase, status.iteration, status.converged, status.limit_reached};
+  endfunction
+
+  task automatic reset_dut();
+    @(negedge clk);
+    srst_n = 1'b0;
+    clear_updates = 1'b0;
+    clear_discards = 4'h0;
+    settings.run = 1'b0;
+    tx_valid = 1'b0;
+    x_valid = 1'b0;
+    e_valid = 1'b0;
+    lane_ready = 4'hf;
+    repeat (16) @(negedge clk);
+    srst_n = 1'b1;
+  endtask
+
+  task automatic start_play(input est_config_t play_settings, input steer_t play_plan [$], input int seed);
+    plan = play_plan;
+    noise = 32'h1234_5678 ^ 32'(seed);
+    capture_cycles = 0;
+    tx_hold = 0;
+    for (int i = 0; i < ISSUE_TO_OUT; i++) begin
+      e_pipe[i] = '0;
+    end
+    solver_delay = 20;
+    solver_plan.delete();
+    foreach (play_plan[i]) begin
+      if (play_plan[i] == STEER_COMMIT) begin
+        solver_plan.push_back(0);
+      end
+      if (play_plan[i] == STEER_PIVOT) begin
+        solver_plan.push_back(2);
+      end
+    end
+    settings = play_settings;
+    settings.run = 1'b0;
+    reset_dut();
+    settings.run = 1'b1;
+  endtask
+
+  // calibration: no clears, except that a field found at 255 is cleared in every later cycle of the window, so
+  // that each of its counts stays visible
+  task automatic calibrate(input est_config_t play_settings, input steer_t play_plan [$], input int seed,
+                           input int saturated = -1, input int window = 0);
+    longint value [COUNTERS];
+    longint seen;
+    bit     clear_now [COUNTERS];
+    int     saturated_from;
+    int     idle_from;
+
+    for (int c = 0; c < COUNTERS; c++) begin
+      event_cycles[c].delete();
+      clear_now[c] = 1'b0;
+    end
+    loop_trace.delete();
+    saturated_from = -1;
+    idle_from = -1;
+    start_play(play_settings, play_plan, seed);
+
+    for (int n = 0; n < 2000000; n++) begin
+      @(negedge clk);
+      loop_trace.push_back(loop_state());
+      for (int c = 0; c < COUNTERS; c++) begin
+        seen = counter_value(c);
+        if (n == 0) begin
+          if (seen != 0) begin
+            fail($sformatf("%s reads %0d after reset", counter_name(c), seen));
+          end
+        end else if (clear_now[c]) begin
+          if (seen == 1) begin
+            event_cycles[c].push_back(n - 1);
+          end else if (seen != 0) begin
+            fail($sformatf("calibration: %s reads %0d after a clear", counter_name(c), seen));
+          end
+        end else if (seen != value[c]) begin
+          if (seen != next_value(c, value[c], 1'b0, 1'b1)) begin
+            fail($sformatf("calibration: %s moved from %0d to %0d in one cycle", counter_name(c), value[c], seen));
+          end
+          event_cycles[c].push_back(n - 1);
+        end else if (c != UPDATES && seen == 255) begin
+          fail($sformatf("calibration: count of the %s unseen at 255 in cycle %0d", counter_name(c), n - 1));
+        end
+        value[c] = seen;
+      end
+
+      if (saturated >= 0 && saturated_from < 0 && value[saturated] == 255) begin
+        saturated_from = n;
+      end
+      for (int c = 0; c < COUNTERS; c++) begin
+        clear_now[c] = (c == saturated) && saturated_from >= 0;
+      end
+      clear_updates = clear_now[UPDATES];
+      clear_discards = {clear_now[LANE], clear_now[PIVOT], clear_now[TX_GAP], clear_now[CTT]};
+
+      if (saturated < 0 && idle_from < 0 && n > 100 && !status.busy) begin
+        idle_from = n;
+      end
+      if ((saturated < 0 && idle_from >= 0 && n == idle_from + 60) ||
+          (saturated >= 0 && saturated_from >= 0 && n == saturated_from + window)) begin
+        play_cycles = n + 1;
+        break;
+      end
+      drive_stimulus();
+    end
+    clear_updates = 1'b0;
+    clear_discards = 4'h0;
+    if (saturated >= 0 && saturated_from < 0) begin
+      fail($sformatf("calibration: the %s never reached 255", counter_name(saturated)));
+    end
+    $display("calibrated %0d cycles: %0d, %0d, %0d, %0d and %0d counts", play_cycles, event_cycles[UPDATES].size(),
+             event_cycles[CTT].size(), event_cycles[TX_GAP].size(), event_cycles[PIVOT].size(),
+             event_cycles[LANE].size());
+  endtask
+
+  // the same play with the clears of clear_plan, every counter checked in every cycle against its model
+  task automatic check_play(input est_config_t play_settings, input steer_t play_plan [$], input int seed,
+                            input string what);
+    longint expected [COUNTERS];
+    longint seen;
+    int     next_event [COUNTERS];
+    logic [COUNTERS-1:0] clears;
+    bit     event_now;
+    bit     reported [COUNTERS + 1];
+    int     mismatches;
+
+    for (int c = 0; c < COUNTERS; c++) begin
+      expected[c] = 0;
+      next_event[c] = 0;
+    end
+    clears = '0;
+    mismatches = 0;
+    reported = '{default: 1'b0};
+    start_play(play_settings, play_plan, seed);
+
+    for (int n = 0; n < play_cycles; n++) begin
+      @(negedge clk);
+      if (n > 0) begin
+        for (int c = 0; c < COUNTERS; c++) begin
+          event_now = next_event[c] < event_cycles[c].size() && event_cycles[c][next_event[c]] == n - 1;
+          if (event_now) begin
+            next_event[c]++;
+          end
+          expected[c] = next_value(c, expected[c], clears[c], event_now);
+        end
+      end
+      // the first mismatch of each counter is reported, the rest counted
+      for (int c = 0; c < COUNTERS; c++) begin
+        seen = counter_value(c);
+        if (seen != expected[c]) begin
+          mismatches++;
+          if (!reported[c]) begin
+            reported[c] = 1'b1;
+            fail($sformatf("%s: %s reads %0d in cycle %0d, expected %0d (clear %b and count %b in cycle %0d)", what,
+                           counter_name(c), seen, n, expected[c], n > 0 && clears[c],
+                           n > 0 && next_event[c] > 0 && event_cycles[c][next_event[c]-1] == n - 1, n - 1));
+          end
+        end
+      end
+      if (loop_state() !== loop_trace[n]) begin
+        mismatches++;
+        if (!reported[COUNTERS]) begin
+          reported[COUNTERS] = 1'b1;
+          fail($sformatf("%s: loop status %h in cycle %0d, %h without the clears", what, loop_state(), n,
+                         loop_trace[n]));
+        end
+      end
+
+      clears = clear_plan.exists(n) ? clear_plan[n] : '0;
+      clear_updates = clears[UPDATES];
+      clear_discards = {clears[LANE], clears[PIVOT], clears[TX_GAP], clears[CTT]};
+      drive_stimulus();
+    end
+    clear_updates = 1'b0;
+    clear_discards = 4'h0;
+    $display("%s: %0d cycles, %0d clears, %0d mismatching values", what, play_cycles, clear_plan.num(), mismatches);
+  endtask
+
+  function automatic void add_clear(input int n, input logic [COUNTERS-1:0] mask);
+    if (clear_plan.exists(n)) begin
+      clear_plan[n] = clear_plan[n] | mask;
+    end else begin
+      clear_plan[n] = mask;
+    end
+  endfunction
+
+  function automatic void require_counts(input int c, input int count, input string what);
+    if (event_cycles[c].size() != count) begin
+      fail($sformatf("%s: %0d counts of the %s, expected %0d", what, event_cycles[c].size(), counter_name(c), count));
+    end
+  endfunction
+
+  // each kind of count three times in turn, on one antenna
+  task automatic test_events();
+    est_config_t play_settings;
+    steer_t      play_plan [$];
+    int          quiet;
+
+    play_settings = '0;
+    play_settings.antenna_mask = 4'b0001;
+    play_settings.delta_shift = 4'd4;
+    play_settings.mu_shift = 4'd3;
+    play_settings.pivot_shift = 5'd12;
+    play_settings.tx_gap_max = 12'd8;
+    play_settings.lane_timeout = 12'd256;
+    play_settings.ctt_floor = 32'd1;
+    repeat (3) begin
+      play_plan.push_back(STEER_COMMIT);
+      play_plan.push_back(STEER_CTT);
+      play_plan.push_back(STEER_PIVOT);
+      play_plan.push_back(STEER_TX_GAP);
+      play_plan.push_back(STEER_LANE);
+    end
+    play_settings.max_iterations = 8'(play_plan.size());
+
+    calibrate(play_settings, play_plan, 1);
+    for (int c = 0; c < COUNTERS; c++) begin
+      require_counts(c, 3, "calibration");
+    end
+    if (errors != 0) begin
+      return;
+    end
+
+    // second count with its clear in the same cycle, third with the clear one cycle before it, then clears at
+    // rest: two fields, updates alone, one field, everything
+    clear_plan.delete();
+    for (int c = 0; c < COUNTERS; c++) begin
+      add_clear(event_cycles[c][1], 5'(1 << c));
+      add_clear(event_cycles[c][2] - 1, 5'(1 << c));
+    end
+    quiet = play_cycles - 40;
+    add_clear(quiet, 5'(1 << CTT | 1 << PIVOT));
+    add_clear(quiet + 8, 5'(1 << UPDATES));
+    add_clear(quiet + 16, 5'(1 << LANE));
+    add_clear(quiet + 24, 5'h1f);
+    check_play(play_settings, play_plan, 1, "clear with the count");
+
+    // second count with every other counter cleared in its cycle and its own clear one cycle after it
+    clear_plan.delete();
+    for (int c = 0; c < COUNTERS; c++) begin
+      add_clear(event_cycles[c][1], 5'h1f & ~5'(1 << c));
+      add_clear(event_cycles[c][1] + 1, 5'(1 << c));
+    end
+    check_play(play_settings, play_plan, 1, "clear after the count");
+  endtask
+
+  // a field that has stopped at 255, cleared in the cycle of a count and alone
+  task automatic test_saturated(input int c, input steer_t steer);
+    est_config_t play_settings;
+    steer_t      play_plan [$];
+    int          first;
+    int          quiet;
+
+    play_settings = '0;
+    play_settings.antenna_mask = 4'b0011;
+    play_settings.cycle = 1'b1;
+    play_settings.delta_shift = 4'd4;
+    play_settings.mu_shift = 4'd3;
+    play_settings.pivot_shift = 5'd12;
+    play_settings.max_iterations = 8'd255;
+    play_settings.tx_gap_max = (steer == GAPS) ? 12'd0 : 12'd8;
+    play_settings.lane_timeout = 12'd256;
+    play_settings.ctt_floor = 32'd1;
+    play_plan.push_back(steer);
+
+    calibrate(play_settings, play_plan, 2, c, 600);
+    if (event_cycles[c].size() < 258) begin
+      fail($sformatf("saturation: %0d counts of the %s", event_cycles[c].size(), counter_name(c)));
+      return;
+    end
+
+    // the 256th count meets a clear; in the second play it leaves the field at 255 and a clear alone follows
+    first = event_cycles[c][255];
+    quiet = first + 1;
+    while (quiet == event_cycles[c][256]) begin
+      quiet++;
+    end
+    clear_plan.delete();
+    add_clear(first, 5'(1 << c));
+    check_play(play_settings, play_plan, 2, $sformatf("saturated %s cleared with a count", counter_name(c)));
+    clear_plan.delete();
+    add_clear(quiet, 5'(1 << c));
+    check_play(play_settings, play_plan, 2, $sformatf("saturated %s cleared alone", counter_name(c)));
+  endtask
+
+  initial begin
+    settings = '0;
+    reset_dut();
+
+    $display("counts of every kind");
+    test_events();
+    $display("lane field at 255");
+    test_saturated(LANE, LANE_DOWN);
+    $display("tx_gap field at 255");
+    test_saturated(TX_GAP, GAPS);
+
+    if (errors != 0) begin
+      $fatal(1, "BENCH FAIL estimation control: %0d errors", errors);
+    end
+    $display("BENCH PASS estimation control");
+    $finish;
+  end
+
+  initial begin
+    #20ms;
+    $fatal(1, "BENCH FAIL estimation control: watchdog");
+  end
+
+endmodule
