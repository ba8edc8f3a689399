module wiq_solver_pivot_props
  import wiq_pkg::*;
(
  input logic       clk,
  input logic       srst_n,
  input logic       in_pivot,
  input logic       in_check,
  input logic       in_elim,
  input logic [3:0] step,
  input logic       op_valid,
  input logic       op_probe,
  input logic [2:0] op_row,
  input logic [3:0] flight_probe,
  input logic [11:0] flight_rows,
  input logic       probe_valid,
  input logic [2:0] probe_row,
  input logic [2:0] r,
  input logic [2:0] k,
  input logic [2:0] best_row
);

  localparam logic [2:0] LAST = 3'(TAPS - 1);

  // k, r and best_row have no reset, so every claim starts after the first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!srst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic searching;
  logic queued_first;
  logic reading_first;
  logic probed_first;
  logic row_swap;

  // a probe travels from the op register through four read stages to its result
  assign searching = in_pivot || in_check;
  assign queued_first = op_valid && op_probe && (op_row == k);
  assign probed_first = probe_valid && (probe_row == k);
  assign row_swap = in_check && !op_valid && (flight_probe == '0) && !probe_valid;

  logic reading_in_range;

  always_comb begin
    reading_first = 1'b0;
    reading_in_range = 1'b1;
    for (int stage = 0; stage < 4; stage++) begin
      if (flight_probe[stage] && (flight_rows[stage*3 +: 3] == k)) begin
        reading_first = 1'b1;
      end
      if (flight_probe[stage] && ((flight_rows[stage*3 +: 3] < k) || (flight_rows[stage*3 +: 3] > LAST))) begin
        reading_in_range = 1'b0;
      end
    end
  end

  // the row order update never takes a pivot row above row k, so row 0 is named
  // only at k = 0, where both writes give row 0 its own entry
  always_comb begin
    if (reset_seen && row_swap) begin
      pivot_row_at_or_below_k: assert (best_row >= k);
      row_zero_only_in_first_column: assert ((best_row != 3'd0) || (k == 3'd0));
    end
  end

  // search counters
  always_comb begin
    if (reset_seen && searching) begin
      column_in_range: assert (k <= LAST);
      probe_counter_in_range: assert ((r >= k) && (r <= LAST));
    end
    if (reset_seen && in_check) begin
      elimination_starts_at_norm: assert (step == 4'd0);
    end
  end

  // elimination counters; every step after the inverse has a row below the pivot
  always_comb begin
    if (reset_seen && in_elim) begin
      elimination_step_known: assert (step <= 4'd4);
      elimination_column_in_range: assert (k <= LAST);
      if (step >= 4'd2) begin
        elimination_not_last_column: assert (k < LAST);
        elimination_row_below_pivot: assert ((r > k) && (r <= LAST));
      end
    end
  end

  // probes exist only during the search and cover rows k to TAPS - 1
  always_comb begin
    if (reset_seen && !searching) begin
      no_queued_probe: assert (!(op_valid && op_probe));
      no_probe_reading: assert (flight_probe == '0);
      no_probe_result: assert (!probe_valid);
    end
    if (reset_seen && searching) begin
      if (op_valid && op_probe) begin
        queued_probe_in_range: assert ((op_row >= k) && (op_row <= LAST));
      end
      reading_probe_in_range: assert (reading_in_range);
      if (probe_valid) begin
        probe_in_range: assert ((probe_row >= k) && (probe_row <= LAST));
      end
    end
  end

  // once row k is taken, the best row is in range or row k is still on its way
  always_comb begin
    if (reset_seen && (in_check || (in_pivot && (r != k)))) begin
      best_row_tracks_search: assert (((best_row >= k) && (best_row <= LAST)) || queued_first || reading_first
                                      || probed_first);
    end
  end

  // the swap is reached in the first and last columns, and with a row below
  // the pivot. The reach runs claim the opposite and must fail at each, since
  // a bounded search finds these traces far sooner than a cover search
`ifdef REACH
  always_comb begin
    if (reset_seen && row_swap) begin
      swap_first_column: assert (k != 3'd0);
      swap_last_column: assert (k != LAST);
      swap_later_row: assert (!((k != 3'd0) && (best_row > k)));
    end
  end
`endif

endmodule

bind wiq_solver wiq_solver_pivot_props u_pivot_props (
  .clk         (clk),
  .srst_n      (srst_n),
  .in_pivot    (state == ST_PIVOT),
  .in_check    (state == ST_CHECK),
  .in_elim     (state == ST_ELIM),
  .step        (step),
  .op_valid    (op_valid),
  .op_probe    (op.tag.kind == KIND_PROBE),
  .op_row      (op.tag.dest[2:0]),
  .flight_probe ({flight_valid[3] && (flight[3].tag.kind == KIND_PROBE), flight_valid[2] && (flight[2].tag.kind == KIND_PROBE),
                  flight_valid[1] && (flight[1].tag.kind == KIND_PROBE), flight_valid[0] && (flight[0].tag.kind == KIND_PROBE)}),
  .flight_rows ({flight[3].tag.dest[2:0], flight[2].tag.dest[2:0], flight[1].tag.dest[2:0], flight[0].tag.dest[2:0]}),
  .probe_valid (probe_valid),
  .probe_row   (probe_row),
  .r           (r),
  .k           (k),
  .best_row    (best_row)
);
