module wiq_lane (
  // lane pins
  input  logic        rx_fclk,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,

  // core domain
  input  logic        core_clk,
  input  logic        core_arst_n,
  input  logic        core_srst_n,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        lane_reset,

  // read port
  output logic        rd_avail,
  input  logic        rd_en,
  output logic [31:0] rd_data,
  output logic        rd_mark,

  // status
  output logic        ready,
  output logic        locked,
  output logic        overflow_event,
  output logic        frame_error_event
);

  // lane hold, active low and set at once by core reset
  logic hold_n_q;

  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      hold_n_q <= 1'b0;
    end else begin
      hold_n_q <= lane_enable && !lane_reset;
    end
  end

  // lane reset, cleared asynchronously even with the lane clock stopped
  logic lane_arst_n;
  logic lane_srst_n;
  logic reset_done_q;

  // the hold flop shifts scan data on a core_clk chain, so scan_en keeps
  // it off the clear of the lane's synchronizer, whose flops shift too
  logic lane_hold_n;

  assign lane_hold_n = hold_n_q | scan_en;

  wiq_reset_sync u_lane_reset (
    .clk     (rx_fclk),
    .rst_n   (lane_hold_n),
    .scan_en (scan_en),
    .arst_n  (lane_arst_n),
    .srst_n  (lane_srst_n)
  );

  always_ff @(posedge rx_fclk or negedge lane_arst_n) begin
    if (!lane_arst_n) begin
      reset_done_q <= 1'b0;
    end else begin
      reset_done_q <= 1'b1;
    end
  end

  // capture and assembly
  logic        full;
  logic        write;
  logic [31:0] write_data;
  logic        write_mark;
  logic        lane_locked;
  logic        overflow_toggle;
  logic        frame_error_toggle;

  wiq_lane_capture u_capture (
    .rx_fclk            (rx_fclk),
    .rx_data            (rx_data),
    .rx_frame           (rx_frame),
    .arst_n             (lane_arst_n),
    .srst_n             (lane_srst_n),
    .full               (full),
    .write              (write),
    .write_data         (write_data),
    .write_mark         (write_mark),
    .locked             (lane_locked),
    .overflow_toggle    (overflow_toggle),
    .frame_error_toggle (frame_error_toggle)
  );

  // status into the core domain
  logic reset_done_sync;
  logic locked_sync;
  logic overflow_sync;
  logic frame_error_sync;
  logic overflow_seen_q;
  logic frame_error_seen_q;

  wiq_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (core_clk),
    .async_in ({frame_error_toggle, overflow_toggle, lane_locked, reset_done_q}),
    .sync_out ({frame_error_sync, overflow_sync, locked_sync, reset_done_sync})
  );

  assign ready = hold_n_q && reset_done_sync;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      overflow_seen_q <= 1'b0;
      frame_error_seen_q <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_sync;
      frame_error_seen_q <= frame_error_sync;
    end
  end

  // the toggles fall back to zero in a lane reset, which ready masks
  assign overflow_event = ready && (overflow_sync != overflow_seen_q);
  assign frame_error_event = ready && (frame_error_sync != frame_error_seen_q);
  assign locked = ready && locked_sync;

  // read side held in reset until the lane is ready
  logic empty;

  wiq_lane_fifo u_fifo (
    .write_clk    (rx_fclk),
    .write_arst_n (lane_arst_n),
    .write        (write),
    .write_data   ({write_mark, write_data}),
    .full         (full),
    .read_clk     (core_clk),
    .read_srst_n  (ready),
    .read         (rd_en),
    .empty        (empty),
    .read_data    ({rd_mark, rd_data})
  );

  assign rd_avail = ready && !empty;

endmodule
