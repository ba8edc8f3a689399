module wiq_float_mul
  import wiq_float_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                            clk,
  input  logic                            srst_n,

  // at most one operation in two cycles
  input  logic                            in_valid,
  input  logic [TAG_WIDTH-1:0]            in_tag,
  input  logic signed [MANT_WIDTH-1:0]    x_re,
  input  logic signed [MANT_WIDTH-1:0]    x_im,
  input  logic signed [EXP_WIDTH:0]       x_e,
  input  logic signed [MANT_WIDTH:0]      y_re,
  input  logic signed [MANT_WIDTH:0]      y_im,
  input  logic signed [EXP_WIDTH+1:0]     y_e,

  // a load replaces the product of the operation now in the first stage
  output logic [TAG_WIDTH-1:0]            m1_tag,
  input  logic                            load,
  input  logic signed [PRODUCT_WIDTH-1:0] load_re,
  input  logic signed [PRODUCT_WIDTH-1:0] load_im,

  output logic                            active,
  output logic                            out_valid,
  output logic [TAG_WIDTH-1:0]            out_tag,
  output float_t                          out_value
);

  // y is taken in three slices, so the first stage holds three short sums,
  // of the real part in the first cycle and of the imaginary part in the next
  localparam int LOW = 9;
  localparam int MIDDLE = 8;
  localparam int HIGH = MANT_WIDTH + 1 - LOW - MIDDLE;
  localparam int LOW_WIDTH = MANT_WIDTH + LOW + 2;
  localparam int MIDDLE_WIDTH = MANT_WIDTH + MIDDLE + 2;
  localparam int HIGH_WIDTH = MANT_WIDTH + HIGH + 1;
  localparam int EXP_SUM = EXP_WIDTH + 3;

  logic                             r_first;
  logic                             r_second;
  logic [TAG_WIDTH-1:0]             r_tag;
  logic signed [MANT_WIDTH-1:0]     r_x_re;
  logic signed [MANT_WIDTH-1:0]     r_x_im;
  logic signed [EXP_WIDTH:0]        r_x_e;
  logic signed [MANT_WIDTH:0]       r_y_im;
  logic signed [EXP_WIDTH+1:0]      r_y_e;
  logic signed [MANT_WIDTH:0]       r_a;
  logic signed [LOW:0]              r_b_low;
  logic signed [MIDDLE:0]           r_b_middle;
  logic signed [HIGH:0]             r_b_high;

  logic signed [LOW:0]              a_low;
  logic signed [MIDDLE:0]           a_middle;
  logic signed [HIGH-1:0]           a_high;

  logic                             m1_first;
  logic                             m1_second;
  logic signed [LOW_WIDTH-1:0]      m1_low;
  logic signed [MIDDLE_WIDTH-1:0]   m1_middle;
  logic signed [HIGH_WIDTH-1:0]     m1_high;
  logic signed [EXP_SUM-1:0]        m1_e;

  logic                             m2_valid;
  logic [TAG_WIDTH-1:0]             m2_tag;
  logic signed [PRODUCT_WIDTH-1:0]  m2_re;
  logic signed [PRODUCT_WIDTH-1:0]  m2_im;
  logic signed [EXP_SUM-1:0]        m2_e;

  logic signed [PRODUCT_WIDTH-1:0]  sum;
  logic                             norm_active;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      r_first <= 1'b0;
      r_second <= 1'b0;
      m1_first <= 1'b0;
      m1_second <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      r_first <= in_valid;
      r_second <= r_first;
      m1_first <= r_first;
      m1_second <= r_second;
      m2_valid <= m1_second;
    end
  end

  // operand registers; x is held for both cycles, and a and b take the y
  // operands of the six products, (y_re, -y_im) for the real part and then
  // (y_im, y_re) for the imaginary part. -y_im is formed slice by slice,
  // which keeps every sum exact
  always_ff @(posedge clk) begin
    r_tag <= in_tag;
    r_x_e <= x_e;
    r_y_e <= y_e;
    if (in_valid) begin
      r_x_re <= x_re;
      r_x_im <= x_im;
      r_y_im <= y_im;
      r_a <= y_re;
      r_b_low <= -{1'b0, y_im[LOW-1:0]};
      r_b_middle <= -{1'b0, y_im[LOW+MIDDLE-1:LOW]};
      r_b_high <= -(HIGH+1)'($signed(y_im[MANT_WIDTH:LOW+MIDDLE]));
    end else begin
      r_a <= r_y_im;
      r_b_low <= {1'b0, r_a[LOW-1:0]};
      r_b_middle <= {1'b0, r_a[LOW+MIDDLE-1:LOW]};
      r_b_high <= (HIGH+1)'($signed(r_a[MANT_WIDTH:LOW+MIDDLE]));
    end
  end

  // partial products
  assign a_low = {1'b0, r_a[LOW-1:0]};
  assign a_middle = {1'b0, r_a[LOW+MIDDLE-1:LOW]};
  assign a_high = r_a[MANT_WIDTH:LOW+MIDDLE];

  always_ff @(posedge clk) begin
    m1_low <= r_x_re * a_low + r_x_im * r_b_low;
    m1_middle <= r_x_re * a_middle + r_x_im * r_b_middle;
    m1_high <= r_x_re * a_high + r_x_im * r_b_high;
  end

  always_ff @(posedge clk) begin
    if (r_first) begin
      m1_tag <= r_tag;
      m1_e <= EXP_SUM'(r_x_e) + EXP_SUM'(r_y_e);
    end
  end

  // recombine each part in turn, or take the load value
  assign sum = (PRODUCT_WIDTH'(m1_high) <<< (LOW + MIDDLE)) + (PRODUCT_WIDTH'(m1_middle) <<< LOW)
             + PRODUCT_WIDTH'(m1_low);

  always_ff @(posedge clk) begin
    if (m1_first) begin
      m2_re <= load ? load_re : sum;
    end
    m2_tag <= m1_tag;
    m2_im <= load ? load_im : sum;
    m2_e <= load ? '0 : m1_e;
  end

  wiq_float_norm #(
    .WIDTH     (PRODUCT_WIDTH),
    .EXP_IN    (EXP_SUM),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_norm (
    .clk       (clk),
    .srst_n    (srst_n),
    .in_valid  (m2_valid),
    .in_tag    (m2_tag),
    .in_re     (m2_re),
    .in_im     (m2_im),
    .in_e      (m2_e),
    .active    (norm_active),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_value (out_value)
  );

  assign active = r_first || r_second || m1_first || m1_second || m2_valid || norm_active || out_valid;

  operations_apart: assert property (@(posedge clk) disable iff (!srst_n) in_valid |-> !r_first);

endmodule
