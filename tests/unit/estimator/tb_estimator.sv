`timescale 1ns/1ps

`define WAIT_FOR(condition, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition)) begin \
      @(negedge clk); \
      waited++; \
      if (waited > (limit)) begin \
        $error("timeout waiting for %s", what); \
        errors++; \
        break; \
      end \
    end \
  end

module tb_estimator;

  import wiq_pkg::*;
  import estimator_bench_pkg::*;

  logic clk = 1'b0;
  logic srst_n = 1'b0;

  always #0.5 clk = ~clk;

  est_config_t          settings;
  est_status_t          status;
  logic [3:0]           lane_ready;
  logic                 x_valid;
  logic [1:0]           x_antenna;
  logic [31:0]          x_data;
  logic                 x_mark;
  logic                 e_valid;
  logic [1:0]           e_antenna;
  logic [31:0]          e_data;
  logic                 tx_valid;
  logic [31:0]          tx_data;
  logic [4*TAPS*32-1:0] coef_all;
  logic                 commit_we;
  logic [1:0]           commit_antenna;
  logic [TAPS*32-1:0]   commit_data;

  wiq_estimator dut (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (1'b0),
    .est_config     (settings),
    .est_status     (status),
    .clear_updates  (1'b0),
    .clear_discards (4'b0),
    .lane_ready     (lane_ready),
    .x_valid        (x_valid),
    .x_antenna      (x_antenna),
    .x_data         (x_data),
    .x_mark         (x_mark),
    .e_valid        (e_valid),
    .e_antenna      (e_antenna),
    .e_data         (e_data),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .coef_all       (coef_all),
    .commit_we      (commit_we),
    .commit_antenna (commit_antenna),
    .commit_data    (commit_data)
  );

  // corrector stand-in: coefficient store and a residual that differs from x
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      coef_all <= '0;
    end else if (commit_we) begin
      coef_all[commit_antenna*TAPS*32 +: TAPS*32] <= commit_data;
    end
  end

  function automatic logic [31:0] residual(input logic [31:0] sample);
    return {sample[15:0] ^ 16'h3c5a, sample[31:16] + 16'd7};
  endfunction

  // stimulus knobs
  bit       tx_on = 1'b1;
  int       tx_percent = 90;
  bit       tx_zero = 1'b0;
  int       tx_hold = 0;
  int       x_percent = 90;
  bit       x_single = 1'b0;
  logic [3:0] lane_on = 4'hf;
  int       lane_hold [4] = '{0, 0, 0, 0};
  // the next sample of an antenna carries the gap mark
  bit       mark_next [4] = '{0, 0, 0, 0};

  // capture model
  bit          capture_seen = 1'b0;
  int          model_t;
  int          model_x;
  int          model_beats;
  bit          model_open;
  logic [31:0] t_expect [BLOCK_SAMPLES];
  logic [31:0] x_expect [BLOCK_SAMPLES];
  logic [31:0] e_expect [BLOCK_SAMPLES];
  longint      cycle = 0;
  longint      last_word_cycle;
  longint      commit_cycle = -1;
  int          errors = 0;
  int          blocks = 0;
  int          commits = 0;
  int          starts = 0;
  logic [TAPS*32-1:0] coef_snapshot;
  logic [1:0]  outcome_antenna [$];
  bit          real_solver;
  longint      solve_begin;
  longint      solve_longest = 0;
  int          update_longest = 0;

  logic [34:0] e_pipe [ISSUE_TO_OUT];

  function automatic logic [2*ACC_WIDTH-1:0] complex_acc(input longint re, input longint im);
    return {re[ACC_WIDTH-1:0], im[ACC_WIDTH-1:0]};
  endfunction

  task automatic check_correlations();
    longint re;
    longint im;
    longint power;
    logic signed [15:0] ti;
    logic signed [15:0] tq;
    logic signed [15:0] xi;
    logic signed [15:0] xq;
    logic [2*ACC_WIDTH-1:0] got;

    if (model_t != BLOCK_SAMPLES || model_x != BLOCK_SAMPLES) begin
      $error("solver started with %0d reference and %0d raw samples modelled", model_t, model_x);
      errors++;
    end
    for (int m = -(TAPS-1); m < TAPS; m++) begin
      re = 0;
      im = 0;
      for (int n = 0; n < BLOCK_SAMPLES; n++) begin
        if (n - m >= 0 && n - m < BLOCK_SAMPLES) begin
          ti = t_expect[n][31:16];
          tq = t_expect[n][15:0];
          xi = x_expect[n-m][31:16];
          xq = x_expect[n-m][15:0];
          re += ti * xi + tq * xq;
          im += tq * xi - ti * xq;
        end
      end
      got = dut.corr_c[(m+TAPS-1)*2*ACC_WIDTH +: 2*ACC_WIDTH];
      if (got !== complex_acc(re, im)) begin
        $error("c[%0d] %h, expected %h", m, got, complex_acc(re, im));
        errors++;
      end
    end
    for (int l = 0; l < TAPS; l++) begin
      re = 0;
      im = 0;
      for (int n = l; n < BLOCK_SAMPLES; n++) begin
        ti = t_expect[n-l][31:16];
        tq = t_expect[n-l][15:0];
        xi = e_expect[n][31:16];
        xq = e_expect[n][15:0];
        re += ti * xi - tq * xq;
        im += ti * xq + tq * xi;
      end
      got = dut.corr_p[l*2*ACC_WIDTH +: 2*ACC_WIDTH];
      if (got !== complex_acc(re, im)) begin
        $error("p[%0d] %h, expected %h", l, got, complex_acc(re, im));
        errors++;
      end
    end
    power = 0;
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      ti = t_expect[n][31:16];
      tq = t_expect[n][15:0];
      power += ti * ti + tq * tq;
    end
    if (dut.corr_ctt !== power[ACC_WIDTH-1:0]) begin
      $error("c_tt %h, expected %h", dut.corr_ctt, power[ACC_WIDTH-1:0]);
      errors++;
    end
  endtask

  function automatic longint model_ctt();
    longint power;
    logic signed [15:0] ti;
    logic signed [15:0] tq;
    power = 0;
    for (int n = 0; n < model_t; n++) begin
      ti = t_expect[n][31:16];
      tq = t_expect[n][15:0];
      power += ti * ti + tq * tq;
    end
    return power;
  endfunction

  // streams, model and checks, all on the falling edge
  always @(negedge clk) begin
    bit         open_next;
    bit         in_capture;
    logic [1:0] pick;

    cycle++;

    tx_valid = 1'b0;
    tx_data = 'x;
    if (tx_hold > 0) begin
      tx_hold--;
    end else if (tx_on && $urandom_range(99) < tx_percent) begin
      tx_valid = 1'b1;
      tx_data = tx_zero ? 32'd0 : $urandom;
    end

    x_valid = 1'b0;
    x_antenna = 'x;
    x_data = 'x;
    x_mark = $urandom_range(1);
    pick = x_single ? status.antenna : 2'($urandom_range(3));
    if (lane_on[pick] && lane_hold[pick] == 0 && $urandom_range(99) < x_percent) begin
      x_valid = 1'b1;
      x_antenna = pick;
      x_data = $urandom;
      x_mark = mark_next[pick];
      mark_next[pick] = 1'b0;
    end
    for (int a = 0; a < 4; a++) begin
      if (lane_hold[a] > 0) begin
        lane_hold[a]--;
      end
    end

    {e_valid, e_antenna, e_data} = e_pipe[ISSUE_TO_OUT-1];
    for (int i = ISSUE_TO_OUT - 1; i > 0; i--) begin
      e_pipe[i] = e_pipe[i-1];
    end
    e_pipe[0] = {x_valid, x_antenna, x_valid ? residual(x_data) : 32'hx};

    in_capture = srst_n && (status.phase == 3'd1 || status.phase == 3'd2);
    if (in_capture && !capture_seen) begin
      model_t = 0;
      model_x = 0;
      model_beats = 0;
      model_open = 1'b0;
    end
    capture_seen = in_capture;
    if (in_capture) begin
      open_next = 1'b0;
      if (tx_valid) begin
        if (model_t < BLOCK_SAMPLES) begin
          t_expect[model_t] = tx_data;
          model_t++;
          if (model_t == BLOCK_SAMPLES) begin
            last_word_cycle = cycle;
          end
        end
        if (model_beats == int'(settings.tx_offset)) begin
          open_next = 1'b1;
        end
        model_beats++;
      end
      if (model_open && x_valid && x_antenna == status.antenna && model_x < BLOCK_SAMPLES) begin
        x_expect[model_x] = x_data;
        e_expect[model_x] = residual(x_data);
        model_x++;
        if (model_x == BLOCK_SAMPLES && cycle + ISSUE_TO_OUT > last_word_cycle) begin
          last_word_cycle = cycle + ISSUE_TO_OUT;
        end
      end
      model_open = model_open | open_next;
    end

    // a capture that stops leaves no word write behind it
    if (srst_n && !in_capture && ((dut.reference_valid && dut.reference_index[0]) || (dut.raw_valid && dut.raw_index[0]) || (dut.residual_valid && dut.residual_index[0]))) begin
      $error("buffer write with the capture stopped, phase %0d", status.phase);
      errors++;
    end

    if (srst_n && status.phase == 3'd5) begin
      blocks++;
      outcome_antenna.push_back(status.antenna);
    end

    if (srst_n && dut.solver_start) begin
      solve_begin = cycle;
    end
    if (srst_n && dut.solver_done && cycle - solve_begin > solve_longest) begin
      solve_longest = cycle - solve_begin;
    end

    if (srst_n && dut.solver_start) begin
      starts++;
      check_correlations();
      coef_snapshot = coef_all[status.antenna*TAPS*32 +: TAPS*32];
      if (dut.solver_coef_in !== coef_snapshot) begin
        $error("solver coefficients %h, expected %h", dut.solver_coef_in, coef_snapshot);
        errors++;
      end
    end

    if (commit_cycle >= 0 && cycle == commit_cycle + 1) begin
      // the buffers take the last word two cycles after it is at the ports
      if (longint'(status.update_cycles) != commit_cycle - last_word_cycle - 2) begin
        $error("update_cycles %0d, expected %0d", status.update_cycles, commit_cycle - last_word_cycle - 2);
        errors++;
      end
      if (status.update_cycles >= 16'd14000) begin
        $error("update_cycles %0d over the limit", status.update_cycles);
        errors++;
      end
      if (int'(status.update_cycles) > update_longest) begin
        update_longest = int'(status.update_cycles);
      end
    end

    if (srst_n && commit_we) begin
      commits++;
      commit_cycle = cycle;
      if (commit_antenna !== status.antenna) begin
        $error("commit to antenna %0d while estimating %0d", commit_antenna, status.antenna);
        errors++;
      end
      for (int k = 0; k < TAPS; k++) begin
        if (!real_solver && commit_data[k*32 +: 32] !== coef_snapshot[k*32 +: 32] + 32'h00010001 * 32'(k + 1)) begin
          $error("commit tap %0d %h", k, commit_data[k*32 +: 32]);
          errors++;
        end
      end
    end
  end

  // helpers
  task automatic expect_value(input string name, input longint got, input longint want);
    if (got != want) begin
      $error("%s is %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  task automatic pulse_restart();
    @(negedge clk);
    settings.restart = 1'b1;
    @(negedge clk);
    settings.restart = 1'b0;
  endtask

  // one block: start it, let the capture begin, then let the loop go idle
  task automatic single_block();
    settings.run = 1'b1;
    `WAIT_FOR(status.phase == 3'd2 || status.phase == 3'd5, 2000, "capture start")
    settings.run = 1'b0;
  endtask

  task automatic wait_idle();
    `WAIT_FOR(!status.busy, 100000, "idle")
    @(negedge clk);
  endtask

  task automatic defaults();
    settings = '0;
    settings.antenna_mask = 4'b0001;
    settings.delta_shift = 4'd8;
    settings.mu_shift = 4'd1;
    settings.pivot_shift = 5'd12;
    settings.max_iterations = 8'd16;
    settings.tx_gap_max = 12'd64;
    settings.lane_timeout = 12'd256;
    settings.ctt_floor = 32'd1;
    lane_ready = 4'hf;
  endtask

  task automatic reset_dut();
    srst_n = 1'b0;
    repeat (16) @(negedge clk);
    srst_n = 1'b1;
    @(negedge clk);
  endtask

  // runs
  task automatic test_capture();
    int commits_before;

    settings.antenna_mask = 4'b0100;
    settings.first_antenna = 2'd1;
    settings.max_iterations = 8'd2;
    settings.tx_offset = 12'd3;
    settings.run = 1'b1;
    `WAIT_FOR(status.busy, 100, "busy")
    wait_idle();
    expect_value("commits", commits, 2);
    expect_value("updates", status.updates, 2);
    expect_value("antenna", status.antenna, 2);
    expect_value("iteration", status.iteration, 2);
    expect_value("limit_reached", status.limit_reached, 4'b0100);
    expect_value("converged", status.converged, 0);
    expect_value("discard_lane", status.discard_lane, 0);
    expect_value("discard_tx_gap", status.discard_tx_gap, 0);

    // a stopped loop stays stopped with run held
    repeat (100) @(negedge clk);
    expect_value("busy after the limit", status.busy, 0);

    // cycling wraps the mask, here 3 then 0 then 3
    settings.tx_offset = 12'd0;
    settings.antenna_mask = 4'b1001;
    settings.first_antenna = 2'd3;
    settings.max_iterations = 8'd1;
    settings.run = 1'b0;
    pulse_restart();
    outcome_antenna.delete();
    commits_before = commits;
    settings.cycle = 1'b1;
    settings.run = 1'b1;
    `WAIT_FOR(outcome_antenna.size() >= 3, 100000, "three blocks")
    settings.run = 1'b0;
    wait_idle();
    expect_value("first antenna", outcome_antenna[0], 3);
    expect_value("second antenna", outcome_antenna[1], 0);
    expect_value("third antenna", outcome_antenna[2], 3);
    expect_value("commits while cycling", commits - commits_before, outcome_antenna.size());
  endtask

  task automatic test_discards();
    longint power;

    settings.antenna_mask = 4'b0010;
    settings.first_antenna = 2'd1;
    settings.tx_gap_max = 12'd8;
    solver_delay = 40;

    single_block();
    wait_idle();
    expect_value("updates", status.updates, 1);

    // reference power under the floor
    tx_zero = 1'b1;
    single_block();
    wait_idle();
    tx_zero = 1'b0;
    expect_value("discard_ctt", status.discard_ctt, 1);
    expect_value("updates after ctt", status.updates, 1);
    expect_value("iteration after ctt", status.iteration, 2);

    // floor exactly at c_tt[47:16] keeps the block, one above discards it
    for (int above = 0; above < 2; above++) begin
      single_block();
      `WAIT_FOR(status.phase == 3'd3, 20000, "correlation")
      power = model_ctt();
      settings.ctt_floor = 32'(power >> 16) + 32'(above);
      wait_idle();
      settings.ctt_floor = 32'd1;
    end
    expect_value("discard_ctt at the floor", status.discard_ctt, 2);
    expect_value("updates at the floor", status.updates, 2);

    // transmit gap of exactly tx_gap_max cycles, then one longer
    tx_percent = 100;
    for (int gap = 8; gap <= 9; gap++) begin
      single_block();
      repeat (300) @(negedge clk);
      tx_hold = gap;
      wait_idle();
    end
    tx_percent = 90;
    expect_value("discard_tx_gap", status.discard_tx_gap, 1);
    expect_value("updates around the gap", status.updates, 3);

    // lane of the antenna not ready for one cycle
    single_block();
    repeat (200) @(negedge clk);
    lane_ready[1] = 1'b0;
    @(negedge clk);
    lane_ready[1] = 1'b1;
    wait_idle();
    expect_value("discard_lane", status.discard_lane, 1);

    // lane timeout: 39 empty cycles pass, 40 discard
    settings.lane_timeout = 12'd40;
    x_single = 1'b1;
    x_percent = 100;
    for (int empty = 39; empty <= 40; empty++) begin
      single_block();
      repeat (1000) @(negedge clk);
      lane_hold[1] = empty;
      wait_idle();
    end
    x_single = 1'b0;
    x_percent = 90;
    expect_value("discard_lane after timeout", status.discard_lane, 2);
    expect_value("updates around the timeout", status.updates, 4);

    // timeout counted from the arm
    lane_on[1] = 1'b0;
    settings.run = 1'b1;
    `WAIT_FOR(status.phase == 3'd5, 2000, "timeout from the arm")
    settings.run = 1'b0;
    wait_idle();
    lane_on[1] = 1'b1;
    settings.lane_timeout = 12'd256;
    expect_value("discard_lane from the arm", status.discard_lane, 3);

    // lane lost after the raw block is full but before the reference is
    x_single = 1'b1;
    x_percent = 100;
    tx_percent = 50;
    settings.tx_gap_max = 12'd64;
    single_block();
    repeat (3000) @(negedge clk);
    expect_value("raw block full first", dut.u_sequencer.raw_count_q[11] && !dut.u_sequencer.reference_count_q[11], 1);
    lane_ready[1] = 1'b0;
    @(negedge clk);
    lane_ready[1] = 1'b1;
    wait_idle();
    settings.tx_gap_max = 12'd8;
    expect_value("discard_lane with the reference still open", status.discard_lane, 4);

    // transmit gap after the reference is full, while beats still open the raw capture
    tx_percent = 100;
    settings.tx_offset = 12'd2100;
    single_block();
    repeat (2060) @(negedge clk);
    expect_value("reference full, raw closed", dut.u_sequencer.reference_count_q[11] && !dut.u_sequencer.raw_open_q, 1);
    tx_hold = 9;
    wait_idle();
    settings.tx_offset = 12'd0;
    tx_percent = 90;
    x_single = 1'b0;
    x_percent = 90;
    expect_value("discard_tx_gap before the raw capture opens", status.discard_tx_gap, 2);

    // pivot reported by the solver
    solver_plan.push_back(2);
    single_block();
    wait_idle();
    expect_value("discard_pivot", status.discard_pivot, 1);
    expect_value("updates after pivot", status.updates, 4);
    expect_value("metric after pivot", status.metric, 32'h1000 + 32'(solver_starts));
    expect_value("iteration after discards", status.iteration, 13);

    // a lane that is down never holds up the next antenna
    settings.antenna_mask = 4'b0011;
    settings.first_antenna = 2'd0;
    settings.cycle = 1'b1;
    settings.max_iterations = 8'd3;
    lane_ready[0] = 1'b0;
    pulse_restart();
    settings.run = 1'b1;
    `WAIT_FOR(status.limit_reached == 4'b0011, 100000, "both antennas at their limit")
    settings.run = 1'b0;
    wait_idle();
    expect_value("updates with lane 0 down", status.updates, 7);
    expect_value("discard_lane with lane 0 down", status.discard_lane >= 6, 1);
    expect_value("limit flags", status.limit_reached, 4'b0011);

    // counters saturate
    settings.antenna_mask = 4'b0001;
    settings.max_iterations = 8'd255;
    settings.run = 1'b1;
    `WAIT_FOR(status.discard_lane == 8'd255, 20000, "saturated counter")
    repeat (200) @(negedge clk);
    settings.run = 1'b0;
    wait_idle();
    expect_value("saturated discard_lane", status.discard_lane, 255);
    lane_ready[0] = 1'b1;

    settings.tx_gap_max = 12'd0;
    tx_percent = 50;
    settings.run = 1'b1;
    `WAIT_FOR(status.discard_tx_gap == 8'd255, 20000, "saturated gap counter")
    repeat (200) @(negedge clk);
    settings.run = 1'b0;
    wait_idle();
    tx_percent = 90;
    expect_value("saturated discard_tx_gap", status.discard_tx_gap, 255);

    // a marked sample of the antenna under capture discards its block with the lane cause, and one of another
    // antenna changes nothing; the counters start again from a reset
    defaults();
    reset_dut();
    settings.antenna_mask = 4'b0100;
    settings.first_antenna = 2'd2;
    single_block();
    repeat (500) @(negedge clk);
    mark_next[2] = 1'b1;
    wait_idle();
    expect_value("discard_lane after a mark", status.discard_lane, 1);
    expect_value("updates after a mark", status.updates, 0);
    single_block();
    repeat (500) @(negedge clk);
    mark_next[1] = 1'b1;
    mark_next[3] = 1'b1;
    wait_idle();
    expect_value("discard_lane after marks of other antennas", status.discard_lane, 1);
    expect_value("updates after marks of other antennas", status.updates, 1);
  endtask

  task automatic test_iteration();
    settings.antenna_mask = 4'b1010;
    settings.first_antenna = 2'd0;
    settings.cycle = 1'b1;
    settings.max_iterations = 8'd3;
    solver_delay = 30;

    // antenna 1 converges on its second block, antenna 3 runs to its limit
    solver_plan.push_back(0);
    solver_plan.push_back(1);
    outcome_antenna.delete();
    settings.run = 1'b1;
    `WAIT_FOR(outcome_antenna.size() == 5, 100000, "five blocks")
    @(negedge clk);
    expect_value("converged flags", status.converged, 4'b0010);
    expect_value("limit flags", status.limit_reached, 4'b1000);
    expect_value("back on antenna 1", status.antenna, 1);

    // run cleared mid-block: the block commits, then the loop rests
    `WAIT_FOR(status.phase == 3'd3, 20000, "correlation")
    settings.run = 1'b0;
    wait_idle();
    expect_value("updates after run cleared", status.updates, 5);
    expect_value("iteration kept", status.iteration, 1);
    expect_value("antenna kept", status.antenna, 1);
    repeat (50) @(negedge clk);
    expect_value("resting", status.busy, 0);

    // run again continues the same antenna
    settings.run = 1'b1;
    `WAIT_FOR(status.phase == 3'd2, 2000, "continued capture")
    expect_value("continued antenna", status.antenna, 1);
    expect_value("continued iteration", status.iteration, 1);
    settings.run = 1'b0;
    wait_idle();
    expect_value("iteration after continuing", status.iteration, 2);

    // run cleared while armed drops the arm and counts nothing
    tx_on = 1'b0;
    settings.run = 1'b1;
    `WAIT_FOR(status.phase == 3'd1, 100, "arm")
    repeat (20) @(negedge clk);
    settings.run = 1'b0;
    `WAIT_FOR(!status.busy, 20, "arm dropped")
    tx_on = 1'b1;
    expect_value("iteration after a dropped arm", status.iteration, 2);

    // without cycling the loop stops at the limit
    settings.cycle = 1'b0;
    settings.run = 1'b1;
    `WAIT_FOR(status.busy, 20, "start without cycling")
    wait_idle();
    expect_value("limit without cycling", status.limit_reached, 4'b1010);
    expect_value("converged kept", status.converged, 4'b0000);
    expect_value("iteration at the limit", status.iteration, 3);
    repeat (100) @(negedge clk);
    expect_value("stopped", status.busy, 0);

    // restart goes back to the first antenna with clear flags
    pulse_restart();
    `WAIT_FOR(status.busy, 20, "restart")
    expect_value("flags after restart", status.converged | status.limit_reached, 0);
    expect_value("antenna after restart", status.antenna, 1);
    expect_value("iteration after restart", status.iteration, 0);

    // restart mid-block takes effect once the block is done
    settings.first_antenna = 2'd2;
    `WAIT_FOR(status.phase == 3'd3, 20000, "correlation")
    pulse_restart();
    `WAIT_FOR(status.phase == 3'd5, 20000, "decision")
    @(negedge clk);
    `WAIT_FOR(status.busy, 20, "restart after the block")
    expect_value("antenna after a late restart", status.antenna, 3);
    expect_value("iteration after a late restart", status.iteration, 0);
    settings.run = 1'b0;
    wait_idle();

    // an antenna taken out of the mask is left for the next one when cycling
    settings.cycle = 1'b1;
    settings.antenna_mask = 4'b0010;
    settings.run = 1'b1;
    `WAIT_FOR(status.busy, 20, "moved on")
    expect_value("moved past the unmasked antenna", status.antenna, 1);
    expect_value("fresh iteration after moving on", status.iteration, 0);
    settings.run = 1'b0;
    wait_idle();
  endtask

  task automatic test_reset();
    settings.antenna_mask = 4'b0001;
    settings.run = 1'b1;
    `WAIT_FOR(status.phase == 3'd2, 2000, "capture")
    repeat (500) @(negedge clk);
    srst_n = 1'b0;
    repeat (16) @(negedge clk);
    expect_value("busy in reset", status.busy, 0);
    expect_value("phase in reset", status.phase, 0);
    expect_value("commit in reset", commit_we, 0);
    srst_n = 1'b1;
    `WAIT_FOR(status.updates == 1, 20000, "commit after reset")
    settings.run = 1'b0;
    wait_idle();
  endtask

  // the solver in place, with whatever outcome the data gives
  task automatic test_solver();
    settings.antenna_mask = 4'b0001;
    settings.max_iterations = 8'd3;
    settings.run = 1'b1;
    `WAIT_FOR(status.busy, 100, "busy")
    wait_idle();
    expect_value("blocks", blocks, 3);
    expect_value("discards", status.discard_ctt + status.discard_tx_gap + status.discard_lane, 0);
    expect_value("outcomes", status.updates + status.discard_pivot + status.converged[0], 3);
    if (solve_longest >= 1500) begin
      $error("solver took %0d cycles", solve_longest);
      errors++;
    end
  endtask

  string test;

  initial begin
    for (int i = 0; i < ISSUE_TO_OUT; i++) begin
      e_pipe[i] = '0;
    end
    defaults();
    if (!$value$plusargs("test=%s", test)) begin
      test = "capture";
    end
    real_solver = $test$plusargs("real_solver");
    reset_dut();

    case (test)
      "capture":   test_capture();
      "discards":  test_discards();
      "iteration": test_iteration();
      "reset":     test_reset();
      "solver":    test_solver();
      default:     $fatal(1, "unknown test %s", test);
    endcase

    if (!real_solver) begin
      expect_value("solver inputs checked", starts, solver_starts);
    end
    $display("FIGURE update_cycles %0d", update_longest);
    $display("solver cycles, longest %0d", solve_longest);
    if (errors == 0) begin
      $display("BENCH PASS estimator %s", test);
    end else begin
      $display("BENCH FAIL estimator %s: %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "watchdog");
  end

endmodule
