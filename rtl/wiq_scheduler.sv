module wiq_scheduler (
  input  logic         clk,
  input  logic         srst_n,

  input  logic [3:0]   lane_avail,
  output logic [3:0]   lane_rd_en,
  input  logic [127:0] lane_rd_data,
  input  logic [3:0]   lane_rd_mark,

  output logic         issue_valid,
  output logic [1:0]   issue_antenna,
  output logic [31:0]  issue_data,
  output logic         issue_mark
);

  // round robin from the lane after the one served last
  logic [1:0]  first_q;
  logic [3:0]  grant;
  logic [1:0]  granted;
  logic [31:0] selected;
  logic        selected_mark;

  always_comb begin
    grant = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (lane_avail[2'(first_q + 2'(offset))]) begin
        grant = 4'b0001 << (first_q + 2'(offset));
      end
    end
  end

  always_comb begin
    granted = '0;
    selected = '0;
    selected_mark = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      granted = granted | (2'(lane) & {2{grant[lane]}});
      selected = selected | (lane_rd_data[32*lane +: 32] & {32{grant[lane]}});
      selected_mark = selected_mark | (lane_rd_mark[lane] & grant[lane]);
    end
  end

  assign lane_rd_en = grant;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      first_q <= '0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |grant;
      if (|grant) begin
        first_q <= granted + 2'd1;
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    issue_antenna <= granted;
    issue_data <= selected;
    issue_mark <= selected_mark;
  end

endmodule
