module wiq_reciprocal
  import wiq_float_pkg::*;
(
  input  logic                        clk,
  input  logic                        srst_n,

  input  logic                        start,
  input  logic [MANT_WIDTH-2:0]       divisor,
  input  logic signed [EXP_WIDTH-1:0] divisor_e,

  output logic                        busy,
  output logic                        finish,
  output logic [MANT_WIDTH-1:0]       quotient,
  output logic signed [EXP_WIDTH+1:0] quotient_e
);

  // floor(2^45 / divisor) for a divisor in [2^22, 2^23), two quotient bits a cycle
  localparam int DIVIDEND_SHIFT = 2 * MANT_WIDTH - 3;

  logic [MANT_WIDTH-2:0] divisor_q;
  logic [MANT_WIDTH-2:0] remainder;
  logic [3:0]            count;

  logic [MANT_WIDTH-1:0] trial_first;
  logic                  bit_first;
  logic [MANT_WIDTH-2:0] remainder_first;
  logic [MANT_WIDTH-1:0] trial_second;
  logic                  bit_second;
  logic [MANT_WIDTH-2:0] remainder_second;

  assign trial_first = {remainder, 1'b0};
  assign bit_first = trial_first >= MANT_WIDTH'(divisor_q);
  assign remainder_first = bit_first ? (MANT_WIDTH-1)'(trial_first - MANT_WIDTH'(divisor_q)) : (MANT_WIDTH-1)'(trial_first);

  assign trial_second = {remainder_first, 1'b0};
  assign bit_second = trial_second >= MANT_WIDTH'(divisor_q);
  assign remainder_second = bit_second ? (MANT_WIDTH-1)'(trial_second - MANT_WIDTH'(divisor_q)) : (MANT_WIDTH-1)'(trial_second);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= busy && (count == 4'd0);
      if (start) begin
        busy <= 1'b1;
      end else if (count == 4'd0) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= (MANT_WIDTH-1)'(1) << (MANT_WIDTH - 3);
      count <= 4'd11;
      quotient_e <= -(EXP_WIDTH+2)'(DIVIDEND_SHIFT) - (EXP_WIDTH+2)'(divisor_e);
    end else if (busy) begin
      remainder <= remainder_second;
      quotient <= {quotient[MANT_WIDTH-3:0], bit_first, bit_second};
      count <= count - 4'd1;
    end
  end

endmodule
