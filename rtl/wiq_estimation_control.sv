module wiq_estimation_control
  import wiq_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,

  // settings
  input  logic                     run,
  input  logic                     cycle,
  input  logic                     restart,
  input  logic [1:0]               first_antenna,
  input  logic [3:0]               antenna_mask,
  input  logic [7:0]               max_iterations,
  input  logic [31:0]              ctt_floor,
  input  logic [3:0]               delta_shift,
  input  logic [3:0]               mu_shift,
  input  logic [4:0]               pivot_shift,
  input  logic [31:0]              metric_level,
  output est_status_t              est_status,
  input  logic                     clear_updates,
  input  logic [3:0]               clear_discards,

  // capture
  output logic                     arm,
  output logic                     capture_active,
  output logic [1:0]               antenna,
  input  logic                     capture_started,
  input  logic                     capture_done,
  input  logic                     discard_lane,
  input  logic                     discard_tx_gap,

  // buffer reads and correlation passes
  output logic                     read_request,
  output logic [9:0]               read_word,
  output logic [1:0]               pass,
  output logic                     pass_start,
  output logic                     stream_valid,
  output logic                     stream_high,
  output logic                     stream_last,
  input  logic                     pass_done,
  input  logic [31:0]              ctt_high,

  // solver
  output logic                     solver_start,
  output logic [3:0]               solver_delta_shift,
  output logic [3:0]               solver_mu_shift,
  output logic [4:0]               solver_pivot_shift,
  output logic [31:0]              solver_metric_level,
  output logic [TAPS*32-1:0]       solver_coef_in,
  input  logic                     solver_done,
  input  logic [1:0]               solver_outcome,
  input  logic [31:0]              solver_metric,
  input  logic [TAPS*32-1:0]       solver_coef_out,

  // solver entries in the residual buffer
  output logic                     entry_mode,

  // coefficients
  input  logic [4*TAPS*32-1:0]     coef_all,
  output logic                     commit_we,
  output logic [1:0]               commit_antenna,
  output logic [TAPS*32-1:0]       commit_data,

  // clock gates
  output logic                     buffer_clock_enable,
  output logic                     correlator_clock_enable,
  output logic                     solver_clock_enable
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    CORRELATE,
    SOLVE_START,
    SOLVE_WAIT,
    DECIDE
  } state_t;

  typedef enum logic [2:0] {
    OUTCOME_COMMIT,
    OUTCOME_CONVERGED,
    OUTCOME_PIVOT,
    OUTCOME_CTT,
    OUTCOME_TX_GAP,
    OUTCOME_LANE
  } outcome_t;

  state_t      state_q;
  outcome_t    outcome_q;
  logic [1:0]  antenna_q;
  logic [7:0]  iteration_q;
  logic [3:0]  converged_q;
  logic [3:0]  limit_q;
  logic        finished_q;
  logic        fresh_q;
  logic        restart_pending_q;
  logic [1:0]  pass_q;
  logic        pass_start_q;
  logic [11:0] position_q;
  logic [15:0] cycle_count_q;

  // antenna search
  logic        mask_any;
  logic [1:0]  first_choice;
  logic [1:0]  next_choice;

  assign mask_any = |antenna_mask;

  always_comb begin
    first_choice = first_antenna;
    for (int step = 3; step >= 0; step--) begin
      if (antenna_mask[2'(first_antenna + 2'(step))]) begin
        first_choice = 2'(first_antenna + 2'(step));
      end
    end
    next_choice = antenna_q;
    for (int step = 4; step >= 1; step--) begin
      if (antenna_mask[2'(antenna_q + 2'(step))]) begin
        next_choice = 2'(antenna_q + 2'(step));
      end
    end
  end

  // block outcome against the iteration limit
  logic [7:0] iteration_next;
  logic       reached;
  logic       antenna_done;

  assign iteration_next = (iteration_q == 8'hff) ? 8'hff : iteration_q + 8'd1;
  assign reached        = (outcome_q == OUTCOME_CONVERGED) || (iteration_next >= max_iterations);
  assign antenna_done   = (state_q == DECIDE) ? reached : finished_q;

  // next block: a fresh run, the same antenna, or the next one when cycling
  logic       launch;
  logic       launch_new_run;
  logic [1:0] launch_antenna;

  always_comb begin
    launch         = 1'b0;
    launch_new_run = 1'b0;
    launch_antenna = antenna_q;
    if (run && mask_any && !restart_pending_q) begin
      if (fresh_q) begin
        launch         = 1'b1;
        launch_new_run = 1'b1;
        launch_antenna = first_choice;
      end else if (!antenna_done && antenna_mask[antenna_q]) begin
        launch = 1'b1;
      end else if (cycle) begin
        launch         = 1'b1;
        launch_new_run = 1'b1;
        launch_antenna = next_choice;
      end
    end
  end

  logic ctt_low;

  assign ctt_low = ctt_high < ctt_floor;

  // sequence
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state_q           <= IDLE;
      outcome_q         <= OUTCOME_COMMIT;
      antenna_q         <= '0;
      iteration_q       <= '0;
      converged_q       <= '0;
      limit_q           <= '0;
      finished_q        <= 1'b0;
      fresh_q           <= 1'b1;
      restart_pending_q <= 1'b0;
      pass_q            <= 2'd1;
      pass_start_q      <= 1'b0;
      position_q        <= '0;
    end else begin
      pass_start_q <= 1'b0;
      if (restart) begin
        restart_pending_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (restart_pending_q) begin
            restart_pending_q <= 1'b0;
            iteration_q       <= '0;
            converged_q       <= '0;
            limit_q           <= '0;
            finished_q        <= 1'b0;
            fresh_q           <= 1'b1;
          end else if (launch) begin
            state_q   <= CAPTURE;
            antenna_q <= launch_antenna;
            fresh_q   <= 1'b0;
            if (launch_new_run) begin
              iteration_q <= '0;
              finished_q  <= 1'b0;
            end
          end
        end

        // an arm that has seen no beat yet is dropped when run clears
        CAPTURE: begin
          if (discard_lane) begin
            outcome_q <= OUTCOME_LANE;
            state_q   <= DECIDE;
          end else if (discard_tx_gap) begin
            outcome_q <= OUTCOME_TX_GAP;
            state_q   <= DECIDE;
          end else if (capture_done) begin
            pass_q       <= 2'd1;
            pass_start_q <= 1'b1;
            position_q   <= '0;
            state_q      <= CORRELATE;
          end else if (!capture_started && (!run || restart_pending_q)) begin
            state_q <= IDLE;
          end
        end

        CORRELATE: begin
          if (!position_q[11]) begin
            position_q <= position_q + 12'd1;
          end
          if (pass_done) begin
            if (pass_q == 2'd1 && ctt_low) begin
              outcome_q <= OUTCOME_CTT;
              state_q   <= DECIDE;
            end else if (pass_q == 2'd3) begin
              state_q <= SOLVE_START;
            end else begin
              pass_q       <= pass_q + 2'd1;
              pass_start_q <= 1'b1;
              position_q   <= '0;
            end
          end
        end

        SOLVE_START: begin
          state_q <= SOLVE_WAIT;
        end

        SOLVE_WAIT: begin
          if (solver_done) begin
            state_q <= DECIDE;
            case (solver_outcome)
              2'd0:    outcome_q <= OUTCOME_COMMIT;
              2'd1:    outcome_q <= OUTCOME_CONVERGED;
              default: outcome_q <= OUTCOME_PIVOT;
            endcase
          end
        end

        DECIDE: begin
          iteration_q <= iteration_next;
          if (reached) begin
            converged_q[antenna_q] <= (outcome_q == OUTCOME_CONVERGED);
            limit_q[antenna_q]     <= (outcome_q != OUTCOME_CONVERGED);
          end
          if (launch) begin
            state_q   <= CAPTURE;
            antenna_q <= launch_antenna;
            if (launch_new_run) begin
              iteration_q <= '0;
              finished_q  <= 1'b0;
            end
          end else begin
            state_q    <= IDLE;
            finished_q <= reached;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // capture and pass controls
  assign arm            = launch & ((state_q == IDLE) | (state_q == DECIDE));
  assign capture_active = (state_q == CAPTURE);
  assign antenna        = antenna_q;
  assign pass           = pass_q;
  assign pass_start     = pass_start_q;

  // requests leave from flops, since the buffers lie across the macro field
  logic       read_request_q;
  logic [9:0] read_word_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_request_q <= 1'b0;
    end else begin
      read_request_q <= (state_q == CORRELATE) & ~position_q[11] & ~position_q[0];
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= position_q[10:1];
  end

  assign read_request = read_request_q;
  assign read_word    = read_word_q;

  // a word is in the read register four cycles after its position
  logic [3:0] stream_valid_q;
  logic [3:0] stream_high_q;
  logic [3:0] stream_last_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stream_valid_q <= '0;
      stream_last_q  <= '0;
    end else begin
      stream_valid_q <= {stream_valid_q[2:0], (state_q == CORRELATE) & ~position_q[11]};
      stream_last_q  <= {stream_last_q[2:0], (state_q == CORRELATE) & (position_q == 12'd2047)};
    end
  end

  always_ff @(posedge clk) begin
    stream_high_q <= {stream_high_q[2:0], position_q[0]};
  end

  assign stream_valid = stream_valid_q[3];
  assign stream_high  = stream_high_q[3];
  assign stream_last  = stream_last_q[3];

  // solver inputs, held from start to done
  logic [3:0]         delta_shift_q;
  logic [3:0]         mu_shift_q;
  logic [4:0]         pivot_shift_q;
  logic [31:0]        metric_level_q;
  logic [TAPS*32-1:0] coef_in_q;

  always_ff @(posedge clk) begin
    if (state_q == CORRELATE && pass_done && pass_q == 2'd3) begin
      delta_shift_q  <= delta_shift;
      mu_shift_q     <= mu_shift;
      pivot_shift_q  <= pivot_shift;
      metric_level_q <= metric_level;
      coef_in_q      <= coef_all[antenna_q*TAPS*32 +: TAPS*32];
    end
  end

  assign solver_start        = (state_q == SOLVE_START);
  assign entry_mode          = (state_q == SOLVE_START) | (state_q == SOLVE_WAIT);
  assign solver_delta_shift  = delta_shift_q;
  assign solver_mu_shift     = mu_shift_q;
  assign solver_pivot_shift  = pivot_shift_q;
  assign solver_metric_level = metric_level_q;
  assign solver_coef_in      = coef_in_q;

  // commit
  logic               commit_we_q;
  logic [TAPS*32-1:0] commit_data_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      commit_we_q <= 1'b0;
    end else begin
      commit_we_q <= (state_q == SOLVE_WAIT) & solver_done & (solver_outcome == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SOLVE_WAIT && solver_done) begin
      commit_data_q <= solver_coef_out;
    end
  end

  assign commit_we      = commit_we_q;
  assign commit_antenna = antenna_q;
  assign commit_data    = commit_data_q;

  // update time, from the last captured word to the commit cycle
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cycle_count_q <= '0;
    end else if (state_q == CAPTURE && capture_done) begin
      cycle_count_q <= 16'd1;
    end else if (state_q != IDLE) begin
      cycle_count_q <= cycle_count_q + 16'd1;
    end
  end

  // status counters
  logic [31:0] metric_q;
  logic [31:0] updates_q;
  logic [7:0]  discard_ctt_q;
  logic [7:0]  discard_tx_gap_q;
  logic [7:0]  discard_pivot_q;
  logic [7:0]  discard_lane_q;
  logic [15:0] update_cycles_q;

  // count events; a clear in the cycle of an event takes the event as the
  // first count
  logic ctt_event;
  logic tx_gap_event;
  logic pivot_event;
  logic lane_event;

  assign ctt_event    = (state_q == DECIDE) && (outcome_q == OUTCOME_CTT);
  assign tx_gap_event = (state_q == DECIDE) && (outcome_q == OUTCOME_TX_GAP);
  assign pivot_event  = (state_q == DECIDE) && (outcome_q == OUTCOME_PIVOT);
  assign lane_event   = (state_q == DECIDE) && (outcome_q == OUTCOME_LANE);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      metric_q         <= '0;
      updates_q        <= '0;
      discard_ctt_q    <= '0;
      discard_tx_gap_q <= '0;
      discard_pivot_q  <= '0;
      discard_lane_q   <= '0;
      update_cycles_q  <= '0;
    end else begin
      if (state_q == SOLVE_WAIT && solver_done) begin
        metric_q <= solver_metric;
      end

      if (commit_we_q) begin
        update_cycles_q <= cycle_count_q;
      end

      if (clear_updates) begin
        updates_q <= 32'(commit_we_q);
      end else if (commit_we_q) begin
        updates_q <= updates_q + 32'd1;
      end

      if (clear_discards[0]) begin
        discard_ctt_q <= 8'(ctt_event);
      end else if (ctt_event && discard_ctt_q != 8'hff) begin
        discard_ctt_q <= discard_ctt_q + 8'd1;
      end

      if (clear_discards[1]) begin
        discard_tx_gap_q <= 8'(tx_gap_event);
      end else if (tx_gap_event && discard_tx_gap_q != 8'hff) begin
        discard_tx_gap_q <= discard_tx_gap_q + 8'd1;
      end

      if (clear_discards[2]) begin
        discard_pivot_q <= 8'(pivot_event);
      end else if (pivot_event && discard_pivot_q != 8'hff) begin
        discard_pivot_q <= discard_pivot_q + 8'd1;
      end

      if (clear_discards[3]) begin
        discard_lane_q <= 8'(lane_event);
      end else if (lane_event && discard_lane_q != 8'hff) begin
        discard_lane_q <= discard_lane_q + 8'd1;
      end
    end
  end

  logic [2:0] phase;

  always_comb begin
    case (state_q)
      IDLE:        phase = 3'd0;
      CAPTURE:     phase = capture_started ? 3'd2 : 3'd1;
      CORRELATE:   phase = 3'd3;
      SOLVE_START: phase = 3'd4;
      SOLVE_WAIT:  phase = 3'd4;
      default:     phase = 3'd5;
    endcase
  end

  assign est_status.busy           = (state_q != IDLE);
  assign est_status.antenna        = antenna_q;
  assign est_status.phase          = phase;
  assign est_status.iteration      = iteration_q;
  assign est_status.converged      = converged_q;
  assign est_status.limit_reached  = limit_q;
  assign est_status.metric         = metric_q;
  assign est_status.updates        = updates_q;
  assign est_status.discard_ctt    = discard_ctt_q;
  assign est_status.discard_tx_gap = discard_tx_gap_q;
  assign est_status.discard_pivot  = discard_pivot_q;
  assign est_status.discard_lane   = discard_lane_q;
  assign est_status.update_cycles  = update_cycles_q;

  // gated clocks run while their unit is in use, and in reset so that
  // synchronous resets reach them
  assign buffer_clock_enable     = ~srst_n | (state_q == CAPTURE) | (state_q == CORRELATE) | entry_mode;
  assign correlator_clock_enable = ~srst_n | (state_q == CORRELATE);
  assign solver_clock_enable     = ~srst_n | (state_q == SOLVE_START) | (state_q == SOLVE_WAIT);

  // a clear alone gives 0, and with an event of its counter gives 1
  updates_clear_alone: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_updates & ~commit_we_q) |=> (updates_q == 32'd0)
  );

  updates_clear_with_commit: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_updates & commit_we_q) |=> (updates_q == 32'd1)
  );

  ctt_clear_alone: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_discards[0] & ~ctt_event) |=> (discard_ctt_q == 8'd0)
  );

  ctt_clear_with_event: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_discards[0] & ctt_event) |=> (discard_ctt_q == 8'd1)
  );

  tx_gap_clear_alone: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_discards[1] & ~tx_gap_event) |=> (discard_tx_gap_q == 8'd0)
  );

  tx_gap_clear_with_event: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_discards[1] & tx_gap_event) |=> (discard_tx_gap_q == 8'd1)
  );

  pivot_clear_alone: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_discards[2] & ~pivot_event) |=> (discard_pivot_q == 8'd0)
  );

  pivot_clear_with_event: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_discards[2] & pivot_event) |=> (discard_pivot_q == 8'd1)
  );

  lane_clear_alone: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_discards[3] & ~lane_event) |=> (discard_lane_q == 8'd0)
  );

  lane_clear_with_event: assert property (
    @(posedge clk) disable iff (!srst_n)
    (clear_discards[3] & lane_event) |=> (discard_lane_q == 8'd1)
  );

endmodule
