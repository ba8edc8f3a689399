module wiq_float_add
  import wiq_float_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 srst_n,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 subtract,
  input  logic                 z_zero,
  input  float_t               z,
  input  float_t               p,

  output logic                 active,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output float_t               out_value
);

  localparam int WIDTH = MANT_WIDTH + 1;
  localparam int SHIFT_WIDTH = 5;

  logic signed [WIDTH-1:0]     p_re;
  logic signed [WIDTH-1:0]     p_im;
  logic signed [WIDTH-1:0]     z_re;
  logic signed [WIDTH-1:0]     z_im;
  logic                        z_is_zero;
  logic                        p_is_zero;
  logic signed [EXP_WIDTH:0]   difference;
  logic [SHIFT_WIDTH-1:0]      distance;

  logic signed [WIDTH-1:0]     big_re;
  logic signed [WIDTH-1:0]     big_im;
  logic signed [WIDTH-1:0]     small_re;
  logic signed [WIDTH-1:0]     small_im;
  logic signed [EXP_WIDTH-1:0] big_e;

  logic                        a1_valid;
  logic [TAG_WIDTH-1:0]        a1_tag;
  logic signed [WIDTH-1:0]     a1_big_re;
  logic signed [WIDTH-1:0]     a1_big_im;
  logic signed [WIDTH-1:0]     a1_small_re;
  logic signed [WIDTH-1:0]     a1_small_im;
  logic signed [EXP_WIDTH-1:0] a1_e;

  logic                        a2_valid;
  logic [TAG_WIDTH-1:0]        a2_tag;
  logic signed [WIDTH:0]       a2_re;
  logic signed [WIDTH:0]       a2_im;
  logic signed [EXP_WIDTH-1:0] a2_e;
  logic                        norm_active;

  // the product is negated exactly, in one more bit, before alignment. z and
  // p come from registers of the caller, so there is no operand stage here
  assign p_re = subtract ? -WIDTH'(p.re) : WIDTH'(p.re);
  assign p_im = subtract ? -WIDTH'(p.im) : WIDTH'(p.im);
  assign z_re = WIDTH'(z.re);
  assign z_im = WIDTH'(z.im);

  assign z_is_zero = z_zero || ((z.re == '0) && (z.im == '0));
  assign p_is_zero = (p.re == '0) && (p.im == '0);

  // align to the larger exponent
  assign difference = (EXP_WIDTH+1)'(z.e) - (EXP_WIDTH+1)'(p.e);

  always_comb begin
    if (difference >= 0) begin
      distance = (difference > 31) ? 5'd31 : SHIFT_WIDTH'(difference);
    end else begin
      distance = (difference < -31) ? 5'd31 : SHIFT_WIDTH'(-difference);
    end
  end

  // a zero operand passes the other through the normalization
  always_comb begin
    big_re = z_re;
    big_im = z_im;
    big_e = z.e;
    small_re = p_re >>> distance;
    small_im = p_im >>> distance;
    if (z_is_zero) begin
      big_re = p_re;
      big_im = p_im;
      big_e = p.e;
      small_re = '0;
      small_im = '0;
    end else if (p_is_zero) begin
      small_re = '0;
      small_im = '0;
    end else if (difference < 0) begin
      big_re = p_re;
      big_im = p_im;
      big_e = p.e;
      small_re = z_re >>> distance;
      small_im = z_im >>> distance;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else begin
      a1_valid <= in_valid;
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_tag <= in_tag;
    a1_big_re <= big_re;
    a1_big_im <= big_im;
    a1_small_re <= small_re;
    a1_small_im <= small_im;
    a1_e <= big_e;
  end

  // sum
  always_ff @(posedge clk) begin
    a2_tag <= a1_tag;
    a2_re <= (WIDTH+1)'(a1_big_re) + (WIDTH+1)'(a1_small_re);
    a2_im <= (WIDTH+1)'(a1_big_im) + (WIDTH+1)'(a1_small_im);
    a2_e <= a1_e;
  end

  wiq_float_norm #(
    .WIDTH     (WIDTH + 1),
    .EXP_IN    (EXP_WIDTH),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_norm (
    .clk       (clk),
    .srst_n    (srst_n),
    .in_valid  (a2_valid),
    .in_tag    (a2_tag),
    .in_re     (a2_re),
    .in_im     (a2_im),
    .in_e      (a2_e),
    .active    (norm_active),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_value (out_value)
  );

  assign active = a1_valid || a2_valid || norm_active || out_valid;

endmodule
