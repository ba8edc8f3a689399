module wiq_estimator
  import wiq_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,
  input  logic                     scan_en,

  input  est_config_t              est_config,
  output est_status_t              est_status,
  input  logic                     clear_updates,
  input  logic [3:0]               clear_discards,
  input  logic [3:0]               lane_ready,

  // corrector input, as issued
  input  logic                     x_valid,
  input  logic [1:0]               x_antenna,
  input  logic [31:0]              x_data,
  input  logic                     x_mark,

  // corrector output, ISSUE_TO_OUT cycles later
  input  logic                     e_valid,
  input  logic [1:0]               e_antenna,
  input  logic [31:0]              e_data,

  // transmit reference, registered at the pins
  input  logic                     tx_valid,
  input  logic [31:0]              tx_data,

  input  logic [4*TAPS*32-1:0]     coef_all,
  output logic                     commit_we,
  output logic [1:0]               commit_antenna,
  output logic [TAPS*32-1:0]       commit_data
);

  // clock gates
  logic buffer_clock_enable;
  logic correlator_clock_enable;
  logic solver_clock_enable;
  logic buffer_clk;
  logic correlator_clk;
  logic solver_clk;

  wiq_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  wiq_clock_gate u_correlator_gate (
    .clk       (clk),
    .enable    (correlator_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (correlator_clk)
  );

  wiq_clock_gate u_solver_gate (
    .clk       (clk),
    .enable    (solver_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (solver_clk)
  );

  // capture
  logic        arm;
  logic        capture_active;
  logic [1:0]  antenna;
  logic        capture_started;
  logic        capture_done;
  logic        discard_lane;
  logic        discard_tx_gap;
  logic        reference_valid;
  logic [10:0] reference_index;
  logic [31:0] reference_data;
  logic        raw_valid;
  logic [10:0] raw_index;
  logic [31:0] raw_data;
  logic        residual_valid;
  logic [10:0] residual_index;
  logic [31:0] residual_data;

  wiq_capture_sequencer u_sequencer (
    .clk             (clk),
    .srst_n          (srst_n),
    .arm             (arm),
    .active          (capture_active),
    .antenna         (antenna),
    .tx_offset       (est_config.tx_offset),
    .tx_gap_max      (est_config.tx_gap_max),
    .lane_timeout    (est_config.lane_timeout),
    .lane_ready      (lane_ready),
    .x_valid         (x_valid),
    .x_antenna       (x_antenna),
    .x_data          (x_data),
    .x_mark          (x_mark),
    .e_valid         (e_valid),
    .e_antenna       (e_antenna),
    .e_data          (e_data),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .started         (capture_started),
    .capture_done    (capture_done),
    .discard_lane    (discard_lane),
    .discard_tx_gap  (discard_tx_gap),
    .reference_valid (reference_valid),
    .reference_index (reference_index),
    .reference_data  (reference_data),
    .raw_valid       (raw_valid),
    .raw_index       (raw_index),
    .raw_data        (raw_data),
    .residual_valid  (residual_valid),
    .residual_index  (residual_index),
    .residual_data   (residual_data)
  );

  // buffers
  logic        read_request;
  logic [9:0]  read_word;
  logic [1:0]  pass;
  logic [63:0] reference_word;
  logic [63:0] raw_word;
  logic [63:0] residual_word;
  logic        reference_read;
  logic        raw_read;
  logic        residual_read;

  // solver entries in the residual buffer from the end of the third pass to the commit
  logic        entry_mode;
  logic        entry_read;
  logic [7:0]  entry_x_word;
  logic [7:0]  entry_y_word;
  logic [7:0]  entry_z_word;
  logic        entry_write;
  logic [7:0]  entry_write_word;
  logic [63:0] entry_write_data;
  logic [63:0] entry_x_data;
  logic [63:0] entry_y_data;
  logic [63:0] entry_z_data;

  assign reference_read = read_request;
  assign raw_read       = read_request & (pass != 2'd3);
  assign residual_read  = read_request & (pass == 2'd3);

  // the reference and raw buffers hold no solver entries
  /* verilator lint_off PINCONNECTEMPTY */
  wiq_buffer u_reference_buffer (
    .clk              (clk),
    .ram_clk          (buffer_clk),
    .srst_n           (srst_n),
    .write_valid      (reference_valid),
    .write_index      (reference_index),
    .write_data       (reference_data),
    .read_request     (reference_read),
    .read_word        (read_word),
    .read_data        (reference_word),
    .entry_mode       (1'b0),
    .entry_read       (1'b0),
    .entry_x_word     ('0),
    .entry_y_word     ('0),
    .entry_z_word     ('0),
    .entry_write      (1'b0),
    .entry_write_word ('0),
    .entry_write_data ('0),
    .entry_x_data     (),
    .entry_y_data     (),
    .entry_z_data     ()
  );

  wiq_buffer u_raw_buffer (
    .clk              (clk),
    .ram_clk          (buffer_clk),
    .srst_n           (srst_n),
    .write_valid      (raw_valid),
    .write_index      (raw_index),
    .write_data       (raw_data),
    .read_request     (raw_read),
    .read_word        (read_word),
    .read_data        (raw_word),
    .entry_mode       (1'b0),
    .entry_read       (1'b0),
    .entry_x_word     ('0),
    .entry_y_word     ('0),
    .entry_z_word     ('0),
    .entry_write      (1'b0),
    .entry_write_word ('0),
    .entry_write_data ('0),
    .entry_x_data     (),
    .entry_y_data     (),
    .entry_z_data     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wiq_buffer u_residual_buffer (
    .clk              (clk),
    .ram_clk          (buffer_clk),
    .srst_n           (srst_n),
    .write_valid      (residual_valid),
    .write_index      (residual_index),
    .write_data       (residual_data),
    .read_request     (residual_read),
    .read_word        (read_word),
    .read_data        (residual_word),
    .entry_mode       (entry_mode),
    .entry_read       (entry_read),
    .entry_x_word     (entry_x_word),
    .entry_y_word     (entry_y_word),
    .entry_z_word     (entry_z_word),
    .entry_write      (entry_write),
    .entry_write_word (entry_write_word),
    .entry_write_data (entry_write_data),
    .entry_x_data     (entry_x_data),
    .entry_y_data     (entry_y_data),
    .entry_z_data     (entry_z_data)
  );

  // correlation array
  logic                              pass_start;
  logic                              pass_done;
  logic                              stream_valid;
  logic                              stream_high;
  logic                              stream_last;
  logic [(2*TAPS-1)*2*ACC_WIDTH-1:0] corr_c;
  logic [TAPS*2*ACC_WIDTH-1:0]       corr_p;
  logic [ACC_WIDTH-1:0]              corr_ctt;

  wiq_correlator u_correlator (
    .clk            (correlator_clk),
    .srst_n         (srst_n),
    .pass           (pass),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .stream_valid   (stream_valid),
    .stream_high    (stream_high),
    .stream_last    (stream_last),
    .reference_word (reference_word),
    .raw_word       (raw_word),
    .residual_word  (residual_word),
    .corr_c         (corr_c),
    .corr_p         (corr_p),
    .corr_ctt       (corr_ctt)
  );

  // solver
  logic               solver_start;
  logic [3:0]         solver_delta_shift;
  logic [3:0]         solver_mu_shift;
  logic [4:0]         solver_pivot_shift;
  logic [31:0]        solver_metric_level;
  logic [TAPS*32-1:0] solver_coef_in;
  logic               solver_done;
  logic [1:0]         solver_outcome;
  logic [31:0]        solver_metric;
  logic [TAPS*32-1:0] solver_coef_out;

  wiq_solver u_solver (
    .clk              (solver_clk),
    .srst_n           (srst_n),
    .start            (solver_start),
    .corr_c           (corr_c),
    .corr_p           (corr_p),
    .corr_ctt         (corr_ctt),
    .delta_shift      (solver_delta_shift),
    .mu_shift         (solver_mu_shift),
    .pivot_shift      (solver_pivot_shift),
    .metric_level     (solver_metric_level),
    .coef_in          (solver_coef_in),
    .done             (solver_done),
    .outcome          (solver_outcome),
    .metric           (solver_metric),
    .coef_out         (solver_coef_out),
    .entry_read       (entry_read),
    .entry_x_word     (entry_x_word),
    .entry_y_word     (entry_y_word),
    .entry_z_word     (entry_z_word),
    .entry_write      (entry_write),
    .entry_write_word (entry_write_word),
    .entry_write_data (entry_write_data),
    .entry_x_data     (entry_x_data),
    .entry_y_data     (entry_y_data),
    .entry_z_data     (entry_z_data)
  );

  // iteration control, commit and status
  wiq_estimation_control u_control (
    .clk                     (clk),
    .srst_n                  (srst_n),
    .run                     (est_config.run),
    .cycle                   (est_config.cycle),
    .restart                 (est_config.restart),
    .first_antenna           (est_config.first_antenna),
    .antenna_mask            (est_config.antenna_mask),
    .max_iterations          (est_config.max_iterations),
    .ctt_floor               (est_config.ctt_floor),
    .delta_shift             (est_config.delta_shift),
    .mu_shift                (est_config.mu_shift),
    .pivot_shift             (est_config.pivot_shift),
    .metric_level            (est_config.metric_level),
    .est_status              (est_status),
    .clear_updates           (clear_updates),
    .clear_discards          (clear_discards),
    .arm                     (arm),
    .capture_active          (capture_active),
    .antenna                 (antenna),
    .capture_started         (capture_started),
    .capture_done            (capture_done),
    .discard_lane            (discard_lane),
    .discard_tx_gap          (discard_tx_gap),
    .read_request            (read_request),
    .read_word               (read_word),
    .pass                    (pass),
    .pass_start              (pass_start),
    .stream_valid            (stream_valid),
    .stream_high             (stream_high),
    .stream_last             (stream_last),
    .pass_done               (pass_done),
    .ctt_high                (corr_ctt[ACC_WIDTH-1:16]),
    .solver_start            (solver_start),
    .solver_delta_shift      (solver_delta_shift),
    .solver_mu_shift         (solver_mu_shift),
    .solver_pivot_shift      (solver_pivot_shift),
    .solver_metric_level     (solver_metric_level),
    .solver_coef_in          (solver_coef_in),
    .solver_done             (solver_done),
    .solver_outcome          (solver_outcome),
    .solver_metric           (solver_metric),
    .solver_coef_out         (solver_coef_out),
    .entry_mode              (entry_mode),
    .coef_all                (coef_all),
    .commit_we               (commit_we),
    .commit_antenna          (commit_antenna),
    .commit_data             (commit_data),
    .buffer_clock_enable     (buffer_clock_enable),
    .correlator_clock_enable (correlator_clock_enable),
    .solver_clock_enable     (solver_clock_enable)
  );

endmodule
