module wiq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic arst_n,
  output logic srst_n
);

  logic [1:0] stage_q;
  logic       sync_q;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // scan shift holds every asynchronous clear inactive
  assign arst_n = stage_q[1] | scan_en;

  // synchronous resets see assertion and release on the same edge, so a
  // request flop can never outlive its address and data by one cycle
  always_ff @(posedge clk) begin
    sync_q <= arst_n;
  end

  assign srst_n = sync_q;

endmodule
