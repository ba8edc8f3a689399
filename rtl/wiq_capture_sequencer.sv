module wiq_capture_sequencer
  import wiq_pkg::*;
(
  input  logic        clk,
  input  logic        srst_n,

  // arm clears the block in the cycle before the capture starts
  input  logic        arm,
  input  logic        active,
  input  logic [1:0]  antenna,
  input  logic [11:0] tx_offset,
  input  logic [11:0] tx_gap_max,
  input  logic [11:0] lane_timeout,
  input  logic [3:0]  lane_ready,

  input  logic        x_valid,
  input  logic [1:0]  x_antenna,
  input  logic [31:0] x_data,
  input  logic        x_mark,
  input  logic        e_valid,
  input  logic [1:0]  e_antenna,
  input  logic [31:0] e_data,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,

  output logic        started,
  output logic        capture_done,
  output logic        discard_lane,
  output logic        discard_tx_gap,

  output logic        reference_valid,
  output logic [10:0] reference_index,
  output logic [31:0] reference_data,
  output logic        raw_valid,
  output logic [10:0] raw_index,
  output logic [31:0] raw_data,
  output logic        residual_valid,
  output logic [10:0] residual_index,
  output logic [31:0] residual_data
);

  // sample counts, bit 11 set once a buffer holds the whole block
  logic [11:0] reference_count_q;
  logic [11:0] raw_count_q;
  logic [11:0] residual_count_q;
  logic [11:0] beat_count_q;
  logic        started_q;
  logic        raw_open_q;
  logic [ISSUE_TO_OUT-1:0] marker_q;

  logic antenna_sample;
  logic taking;
  logic reference_take;
  logic raw_take;
  logic residual_take;

  // nothing is taken once a discard is raised, so no word reaches a buffer
  // after the capture has stopped
  assign antenna_sample = x_valid & (x_antenna == antenna);
  assign taking         = active & ~discard_lane & ~discard_tx_gap;
  assign reference_take = taking & tx_valid & ~reference_count_q[11];
  assign raw_take       = taking & raw_open_q & antenna_sample & ~raw_count_q[11];
  assign residual_take  = taking & marker_q[ISSUE_TO_OUT-1] & ~residual_count_q[11];

  always_ff @(posedge clk) begin
    if (!srst_n || arm) begin
      reference_count_q <= '0;
      raw_count_q       <= '0;
      residual_count_q  <= '0;
      beat_count_q      <= '0;
      started_q         <= 1'b0;
      raw_open_q        <= 1'b0;
      marker_q          <= '0;
    end else begin
      if (reference_take) begin
        reference_count_q <= reference_count_q + 12'd1;
      end
      if (raw_take) begin
        raw_count_q <= raw_count_q + 12'd1;
      end
      if (residual_take) begin
        residual_count_q <= residual_count_q + 12'd1;
      end
      if (active && tx_valid) begin
        started_q <= 1'b1;
        if (beat_count_q == tx_offset) begin
          raw_open_q <= 1'b1;
        end
        if (beat_count_q != 12'hfff) begin
          beat_count_q <= beat_count_q + 12'd1;
        end
      end
      marker_q <= {marker_q[ISSUE_TO_OUT-2:0], raw_take};
    end
  end

  assign started = started_q;

  // buffer writes
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reference_valid <= 1'b0;
      raw_valid       <= 1'b0;
      residual_valid  <= 1'b0;
    end else begin
      reference_valid <= reference_take;
      raw_valid       <= raw_take;
      residual_valid  <= residual_take;
    end
  end

  always_ff @(posedge clk) begin
    reference_index <= reference_count_q[10:0];
    reference_data  <= tx_data;
    raw_index       <= raw_count_q[10:0];
    raw_data        <= x_data;
    residual_index  <= residual_count_q[10:0];
    residual_data   <= e_data;
  end

  // the last word reaches its buffer in the cycle capture_done rises
  logic all_full;

  assign all_full = reference_count_q[11] & raw_count_q[11] & residual_count_q[11];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= active & all_full;
    end
  end

  // transmit gaps, while beats are still needed for the reference or to
  // open the raw capture
  logic [11:0] gap_count_q;
  logic        gap_window;
  logic        gap_over;

  assign gap_window = active & started_q & (~reference_count_q[11] | ~raw_open_q);
  assign gap_over   = gap_window & ~tx_valid & (gap_count_q >= tx_gap_max);

  always_ff @(posedge clk) begin
    if (!srst_n || arm || tx_valid) begin
      gap_count_q <= '0;
    end else if (gap_window && !gap_over) begin
      gap_count_q <= gap_count_q + 12'd1;
    end
  end

  // lane of the antenna, ready throughout and delivering samples
  logic [12:0] idle_count_q;
  logic [12:0] idle_next;
  logic        lane_window;
  logic        lane_timed_out;
  logic        lane_lost;

  assign idle_next      = idle_count_q + 13'd1;
  assign lane_window    = active & ~all_full;
  assign lane_timed_out = active & ~raw_count_q[11] & ~antenna_sample & (idle_next >= {1'b0, lane_timeout});
  assign lane_lost      = lane_window & ~lane_ready[antenna];

  always_ff @(posedge clk) begin
    if (!srst_n || arm || antenna_sample) begin
      idle_count_q <= '0;
    end else if (active && !lane_timed_out) begin
      idle_count_q <= idle_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      discard_lane   <= 1'b0;
      discard_tx_gap <= 1'b0;
    end else begin
      // a marked sample follows a lost one, so the three buffers are out of
      // step. a mark on x[0] discards too, since one bit cannot tell whether
      // the gap fell just before the opening or in the slot of x[0]
      discard_lane   <= lane_lost | lane_timed_out | (raw_take & x_mark);
      discard_tx_gap <= gap_over;
    end
  end

  // the corrector output of every raw sample taken is a sample of the same
  // antenna
  residual_aligned: assert property (
    @(posedge clk) disable iff (!srst_n)
    residual_take |-> e_valid && e_antenna == antenna);

  // a marked sample that reaches the raw buffer ends the block in the next cycle
  marked_sample_discards: assert property (
    @(posedge clk) disable iff (!srst_n)
    raw_take && x_mark |=> discard_lane);

endmodule
