module wiq_lane_capture (
  input  logic        rx_fclk,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  input  logic        arst_n,
  input  logic        srst_n,

  input  logic        full,
  output logic        write,
  output logic [31:0] write_data,
  output logic        write_mark,

  output logic        locked,
  output logic        overflow_toggle,
  output logic        frame_error_toggle
);

  // one flop per pin and edge, with nothing in front of them
  logic [8:0] rise_q;
  logic [8:0] fall_q;

  always_ff @(posedge rx_fclk) begin
    rise_q <= {rx_frame, rx_data};
  end

  always_ff @(negedge rx_fclk) begin
    fall_q <= {rx_frame, rx_data};
  end

  // beat pairs in the rising domain, the falling beat after the rising one
  logic [8:0] high_q;
  logic [8:0] low_q;

  always_ff @(posedge rx_fclk) begin
    high_q <= rise_q;
    low_q <= fall_q;
  end

  // framing: a (1,1) pair carries I, the (0,0) pair after it carries Q
  logic start;
  logic finish;
  logic error;
  logic have_i_q;
  logic seen_q;
  logic locked_q;
  logic [15:0] i_q;

  assign start = high_q[8] && low_q[8];
  assign finish = !high_q[8] && !low_q[8] && have_i_q;
  assign error = (high_q[8] != low_q[8]) || (start && have_i_q) || (!high_q[8] && !low_q[8] && !have_i_q);

  always_ff @(posedge rx_fclk) begin
    if (!srst_n) begin
      have_i_q <= 1'b0;
      seen_q <= 1'b0;
    end else begin
      have_i_q <= start;
      if (error) begin
        seen_q <= 1'b0;
      end else if (finish) begin
        seen_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge rx_fclk) begin
    if (start) begin
      i_q <= {high_q[7:0], low_q[7:0]};
    end
  end

  // lock after two good samples in a row
  always_ff @(posedge rx_fclk or negedge arst_n) begin
    if (!arst_n) begin
      locked_q <= 1'b0;
    end else if (!srst_n || error) begin
      locked_q <= 1'b0;
    end else if (finish && seen_q) begin
      locked_q <= 1'b1;
    end
  end

  assign write = finish && locked_q && !full;
  assign write_data = {i_q, high_q[7:0], low_q[7:0]};
  assign locked = locked_q;

  // events cross to the core as toggles. a framing error counts only while
  // locked, so an idle or starting lane raises none
  logic dropped;
  logic misframed;
  logic overflow_q;
  logic frame_error_q;

  assign dropped = finish && locked_q && full;
  assign misframed = error && locked_q;

  always_ff @(posedge rx_fclk or negedge arst_n) begin
    if (!arst_n) begin
      overflow_q <= 1'b0;
      frame_error_q <= 1'b0;
    end else begin
      overflow_q <= overflow_q ^ dropped;
      frame_error_q <= frame_error_q ^ misframed;
    end
  end

  assign overflow_toggle = overflow_q;
  assign frame_error_toggle = frame_error_q;

  // gap mark for the first sample written after a lost one. a misframed
  // sample also drops the lock, so the mark waits through the relock
  logic mark_pending_q;

  always_ff @(posedge rx_fclk or negedge arst_n) begin
    if (!arst_n) begin
      mark_pending_q <= 1'b0;
    end else if (!srst_n) begin
      mark_pending_q <= 1'b0;
    end else if (dropped || misframed) begin
      mark_pending_q <= 1'b1;
    end else if (write) begin
      mark_pending_q <= 1'b0;
    end
  end

  assign write_mark = mark_pending_q;

  // a written sample is complete, framed and has room, so no mark is set in
  // the cycle of a write and the pending mark alone marks the word
  write_apart_from_loss: assert property (
    @(posedge rx_fclk) disable iff (arst_n !== 1'b1)
    !(write && (dropped || misframed)));

endmodule
