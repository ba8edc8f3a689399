module wiq_correlator_lane
  import wiq_pkg::*;
(
  input  logic                        clk,

  // conj: the product takes the conjugate of the signal operand
  // swap: the delayed operand is the reference, the shared one the signal
  input  logic                        conj,
  input  logic                        swap,

  input  logic [31:0]                 shared,
  input  logic [31:0]                 delayed,
  // clear comes ahead of a pass, valid marks the operands of a sample
  input  logic                        clear,
  input  logic                        valid,

  output logic signed [ACC_WIDTH-1:0] acc_re,
  output logic signed [ACC_WIDTH-1:0] acc_im
);

  // the negated products follow the pass, held in local flops
  logic re_negative_q;
  logic qi_negative_q;
  logic iq_negative_q;

  always_ff @(posedge clk) begin
    re_negative_q <= ~conj;
    qi_negative_q <= conj & swap;
    iq_negative_q <= conj & ~swap;
  end

  // operands
  logic [15:0] shared_i_q;
  logic [15:0] shared_q_q;
  logic [15:0] delayed_i;
  logic [15:0] delayed_q;

  always_ff @(posedge clk) begin
    shared_i_q <= shared[31:16];
    shared_q_q <= shared[15:0];
  end

  assign delayed_i = delayed[31:16];
  assign delayed_q = delayed[15:0];

  // products summed in carry-save form, a product negated through the signs
  // of its digits
  logic [32:0] rows_re [2];
  logic [32:0] rows_im [2];
  logic [32:0] rows_re_q [2];
  logic [32:0] rows_im_q [2];

  wiq_correlator_product u_product_re (
    .first_multiplicand  (shared_i_q),
    .first_multiplier    (delayed_i),
    .first_negative      (1'b0),
    .second_multiplicand (shared_q_q),
    .second_multiplier   (delayed_q),
    .second_negative     (re_negative_q),
    .sum_row             (rows_re[0]),
    .carry_row           (rows_re[1])
  );

  wiq_correlator_product u_product_im (
    .first_multiplicand  (shared_q_q),
    .first_multiplier    (delayed_i),
    .first_negative      (qi_negative_q),
    .second_multiplicand (shared_i_q),
    .second_multiplier   (delayed_q),
    .second_negative     (iq_negative_q),
    .sum_row             (rows_im[0]),
    .carry_row           (rows_im[1])
  );

  always_ff @(posedge clk) begin
    rows_re_q <= rows_re;
    rows_im_q <= rows_im;
  end

  // local copies of the controls keep their fanout inside the lane
  logic valid_q;
  logic clear_q;

  always_ff @(posedge clk) begin
    valid_q <= valid;
    clear_q <= clear;
  end

  // an empty cycle adds zero, so the accumulators need no enable
  logic [32:0] term_re_q;
  logic [32:0] term_im_q;

  always_ff @(posedge clk) begin
    term_re_q <= valid_q ? rows_re_q[0] + rows_re_q[1] : 33'd0;
    term_im_q <= valid_q ? rows_im_q[0] + rows_im_q[1] : 33'd0;
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (clear_q) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= acc_re + ACC_WIDTH'(signed'(term_re_q));
      acc_im <= acc_im + ACC_WIDTH'(signed'(term_im_q));
    end
  end

endmodule
