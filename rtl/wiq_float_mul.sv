module wiq_float_mul
  import wiq_float_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                            clk,
  input  logic                            srst_n,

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

  // y is taken in three slices, so the first stage holds three short products
  localparam int LOW = 9;
  localparam int MIDDLE = 8;
  localparam int HIGH = MANT_WIDTH + 1 - LOW - MIDDLE;
  localparam int LOW_WIDTH = MANT_WIDTH + LOW + 2;
  localparam int MIDDLE_WIDTH = MANT_WIDTH + MIDDLE + 2;
  localparam int HIGH_WIDTH = MANT_WIDTH + HIGH + 1;
  localparam int EXP_SUM = EXP_WIDTH + 3;

  logic                             r_valid;
  logic [TAG_WIDTH-1:0]             r_tag;
  logic signed [MANT_WIDTH-1:0]     r_x_re;
  logic signed [MANT_WIDTH-1:0]     r_x_im;
  logic signed [EXP_WIDTH:0]        r_x_e;
  logic signed [MANT_WIDTH:0]       r_y_re;
  logic signed [MANT_WIDTH:0]       r_y_im;
  logic signed [EXP_WIDTH+1:0]      r_y_e;

  logic signed [LOW:0]              y_re_low;
  logic signed [LOW:0]              y_im_low;
  logic signed [MIDDLE:0]           y_re_middle;
  logic signed [MIDDLE:0]           y_im_middle;
  logic signed [HIGH-1:0]           y_re_high;
  logic signed [HIGH-1:0]           y_im_high;

  logic                             m1_valid;
  logic signed [LOW_WIDTH-1:0]      m1_re_low;
  logic signed [LOW_WIDTH-1:0]      m1_im_low;
  logic signed [MIDDLE_WIDTH-1:0]   m1_re_middle;
  logic signed [MIDDLE_WIDTH-1:0]   m1_im_middle;
  logic signed [HIGH_WIDTH-1:0]     m1_re_high;
  logic signed [HIGH_WIDTH-1:0]     m1_im_high;
  logic signed [EXP_SUM-1:0]        m1_e;

  logic                             m2_valid;
  logic [TAG_WIDTH-1:0]             m2_tag;
  logic signed [PRODUCT_WIDTH-1:0]  m2_re;
  logic signed [PRODUCT_WIDTH-1:0]  m2_im;
  logic signed [EXP_SUM-1:0]        m2_e;

  logic signed [PRODUCT_WIDTH-1:0]  sum_re;
  logic signed [PRODUCT_WIDTH-1:0]  sum_im;
  logic                             norm_active;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      r_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      r_valid <= in_valid;
      m1_valid <= r_valid;
      m2_valid <= m1_valid;
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    r_tag <= in_tag;
    r_x_re <= x_re;
    r_x_im <= x_im;
    r_x_e <= x_e;
    r_y_re <= y_re;
    r_y_im <= y_im;
    r_y_e <= y_e;
  end

  // partial products
  assign y_re_low = {1'b0, r_y_re[LOW-1:0]};
  assign y_im_low = {1'b0, r_y_im[LOW-1:0]};
  assign y_re_middle = {1'b0, r_y_re[LOW+MIDDLE-1:LOW]};
  assign y_im_middle = {1'b0, r_y_im[LOW+MIDDLE-1:LOW]};
  assign y_re_high = r_y_re[MANT_WIDTH:LOW+MIDDLE];
  assign y_im_high = r_y_im[MANT_WIDTH:LOW+MIDDLE];

  always_ff @(posedge clk) begin
    m1_tag <= r_tag;
    m1_re_low <= r_x_re * y_re_low - r_x_im * y_im_low;
    m1_im_low <= r_x_re * y_im_low + r_x_im * y_re_low;
    m1_re_middle <= r_x_re * y_re_middle - r_x_im * y_im_middle;
    m1_im_middle <= r_x_re * y_im_middle + r_x_im * y_re_middle;
    m1_re_high <= r_x_re * y_re_high - r_x_im * y_im_high;
    m1_im_high <= r_x_re * y_im_high + r_x_im * y_re_high;
    m1_e <= EXP_SUM'(r_x_e) + EXP_SUM'(r_y_e);
  end

  // recombine, or take the load value
  assign sum_re = (PRODUCT_WIDTH'(m1_re_high) <<< (LOW + MIDDLE)) + (PRODUCT_WIDTH'(m1_re_middle) <<< LOW)
                + PRODUCT_WIDTH'(m1_re_low);
  assign sum_im = (PRODUCT_WIDTH'(m1_im_high) <<< (LOW + MIDDLE)) + (PRODUCT_WIDTH'(m1_im_middle) <<< LOW)
                + PRODUCT_WIDTH'(m1_im_low);

  always_ff @(posedge clk) begin
    m2_tag <= m1_tag;
    if (load) begin
      m2_re <= load_re;
      m2_im <= load_im;
      m2_e <= '0;
    end else begin
      m2_re <= sum_re;
      m2_im <= sum_im;
      m2_e <= m1_e;
    end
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

  assign active = r_valid || m1_valid || m2_valid || norm_active || out_valid;

endmodule
