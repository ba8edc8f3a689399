module wiq_float_norm
  import wiq_float_pkg::*;
#(
  parameter int WIDTH = PRODUCT_WIDTH,
  parameter int EXP_IN = EXP_WIDTH + 3,
  parameter int TAG_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     srst_n,

  input  logic                     in_valid,
  input  logic [TAG_WIDTH-1:0]     in_tag,
  input  logic signed [WIDTH-1:0]  in_re,
  input  logic signed [WIDTH-1:0]  in_im,
  input  logic signed [EXP_IN-1:0] in_e,

  output logic                     active,
  output logic                     out_valid,
  output logic [TAG_WIDTH-1:0]     out_tag,
  output float_t                   out_value
);

  localparam int WIDE = WIDTH + MANT_WIDTH - 1;
  localparam int POSITION_WIDTH = $clog2(WIDE);

  logic [WIDTH-2:0]          differs;
  logic [POSITION_WIDTH-1:0] position;
  logic                      is_zero;

  logic                      n1_valid;
  logic [TAG_WIDTH-1:0]      n1_tag;
  logic signed [WIDTH-1:0]   n1_re;
  logic signed [WIDTH-1:0]   n1_im;
  logic signed [EXP_IN-1:0]  n1_e;
  logic [POSITION_WIDTH-1:0] n1_position;
  logic                      n1_zero;

  logic [WIDE-1:0]           wide_re;
  logic [WIDE-1:0]           wide_im;
  logic [MANT_WIDTH-1:0]     shifted_re;
  logic [MANT_WIDTH-1:0]     shifted_im;
  logic signed [POSITION_WIDTH:0] position_signed;
  logic signed [EXP_IN:0]    exponent;

  // highest bit that differs from the sign, over both parts
  assign differs = (in_re[WIDTH-2:0] ^ {(WIDTH-1){in_re[WIDTH-1]}})
                 | (in_im[WIDTH-2:0] ^ {(WIDTH-1){in_im[WIDTH-1]}});
  assign is_zero = (in_re == '0) && (in_im == '0);

  // position is the larger nbits less one; the result starts at input bit position - 23
  always_comb begin
    position = '0;
    for (int b = 0; b < WIDTH - 1; b++) begin
      if (differs[b]) begin
        position = POSITION_WIDTH'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      n1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      n1_valid <= in_valid;
      out_valid <= n1_valid;
    end
  end

  always_ff @(posedge clk) begin
    n1_tag <= in_tag;
    n1_re <= in_re;
    n1_im <= in_im;
    n1_e <= in_e;
    n1_position <= position;
    n1_zero <= is_zero;
  end

  // shift
  assign wide_re = {n1_re, {(MANT_WIDTH-1){1'b0}}};
  assign wide_im = {n1_im, {(MANT_WIDTH-1){1'b0}}};
  assign shifted_re = MANT_WIDTH'(wide_re >> n1_position);
  assign shifted_im = MANT_WIDTH'(wide_im >> n1_position);
  assign position_signed = {1'b0, n1_position};
  assign exponent = (EXP_IN+1)'(n1_e) + (EXP_IN+1)'(position_signed) - (EXP_IN+1)'(MANT_WIDTH - 1);

  always_ff @(posedge clk) begin
    out_tag <= n1_tag;
    if (n1_zero) begin
      out_value <= '0;
    end else begin
      out_value.re <= shifted_re;
      out_value.im <= shifted_im;
      out_value.e <= EXP_WIDTH'(exponent);
    end
  end

  assign active = n1_valid;

  exponent_in_range : assert property (@(posedge clk) disable iff (!srst_n)
    n1_valid && !n1_zero |-> (exponent >= -(2 ** (EXP_WIDTH - 1))) && (exponent < 2 ** (EXP_WIDTH - 1)));

endmodule
