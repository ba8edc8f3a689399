`timescale 1ns / 1ps

module wiq_float_units_tb;
  import wiq_float_pkg::*;

  localparam int TIMEOUT = 100;

  logic                          clk = 1'b0;
  logic                          srst_n = 1'b0;

  logic                          mul_in_valid = 1'b0;
  logic signed [MANT_WIDTH-1:0]  mul_x_re = '0;
  logic signed [MANT_WIDTH-1:0]  mul_x_im = '0;
  logic signed [EXP_WIDTH:0]     mul_x_e = '0;
  logic signed [MANT_WIDTH:0]    mul_y_re = '0;
  logic signed [MANT_WIDTH:0]    mul_y_im = '0;
  logic signed [EXP_WIDTH+1:0]   mul_y_e = '0;
  logic                          mul_m1_tag;
  logic                          mul_active;
  logic                          mul_out_valid;
  logic                          mul_out_tag;
  float_t                        mul_out;

  logic                          add_in_valid = 1'b0;
  logic                          add_subtract = 1'b0;
  logic                          add_z_zero = 1'b0;
  float_t                        add_z = '0;
  float_t                        add_p = '0;
  logic                          add_active;
  logic                          add_out_valid;
  logic                          add_out_tag;
  float_t                        add_out;

  logic                          divider_start = 1'b0;
  logic [MANT_WIDTH-2:0]         divider_divisor = '0;
  logic signed [EXP_WIDTH-1:0]   divider_e = '0;
  logic                          divider_busy;
  logic                          divider_finish;
  logic [MANT_WIDTH-1:0]         divider_quotient;
  logic signed [EXP_WIDTH+1:0]   divider_quotient_e;

  int                            cases = 0;
  int                            passed = 0;

  always #1 clk = ~clk;

  wiq_float_mul #(
    .TAG_WIDTH (1)
  ) u_mul (
    .clk       (clk),
    .srst_n    (srst_n),
    .in_valid  (mul_in_valid),
    .in_tag    (1'b0),
    .x_re      (mul_x_re),
    .x_im      (mul_x_im),
    .x_e       (mul_x_e),
    .y_re      (mul_y_re),
    .y_im      (mul_y_im),
    .y_e       (mul_y_e),
    .m1_tag    (mul_m1_tag),
    .load      (1'b0),
    .load_re   ('0),
    .load_im   ('0),
    .active    (mul_active),
    .out_valid (mul_out_valid),
    .out_tag   (mul_out_tag),
    .out_value (mul_out)
  );

  wiq_float_add #(
    .TAG_WIDTH (1)
  ) u_add (
    .clk       (clk),
    .srst_n    (srst_n),
    .in_valid  (add_in_valid),
    .in_tag    (1'b0),
    .subtract  (add_subtract),
    .z_zero    (add_z_zero),
    .z         (add_z),
    .p         (add_p),
    .active    (add_active),
    .out_valid (add_out_valid),
    .out_tag   (add_out_tag),
    .out_value (add_out)
  );

  wiq_reciprocal u_reciprocal (
    .clk        (clk),
    .srst_n     (srst_n),
    .start      (divider_start),
    .divisor    (divider_divisor),
    .divisor_e  (divider_e),
    .busy       (divider_busy),
    .finish     (divider_finish),
    .quotient   (divider_quotient),
    .quotient_e (divider_quotient_e)
  );

  function automatic float_t value(input int re, input int im, input int e);
    value.re = MANT_WIDTH'(re);
    value.im = MANT_WIDTH'(im);
    value.e = EXP_WIDTH'(e);
  endfunction

  task automatic check(input string name, input float_t got, input float_t expected);
    cases++;
    if (got !== expected) begin
      $error("%s: (%h %h %0d), expected (%h %h %0d)", name, got.re, got.im, got.e, expected.re, expected.im, expected.e);
    end else begin
      passed++;
    end
  endtask

  task automatic multiply(input string name, input float_t x, input int y_re, input int y_im, input int y_e,
                          input float_t expected);
    int waited;
    @(posedge clk);
    mul_in_valid <= 1'b1;
    mul_x_re <= x.re;
    mul_x_im <= x.im;
    mul_x_e <= (EXP_WIDTH+1)'(x.e);
    mul_y_re <= (MANT_WIDTH+1)'(y_re);
    mul_y_im <= (MANT_WIDTH+1)'(y_im);
    mul_y_e <= (EXP_WIDTH+2)'(y_e);
    @(posedge clk);
    mul_in_valid <= 1'b0;
    waited = 0;
    while (!mul_out_valid && (waited < TIMEOUT)) begin
      @(posedge clk);
      waited++;
    end
    check(name, mul_out, expected);
  endtask

  task automatic accumulate(input string name, input float_t z, input logic z_zero, input float_t p,
                            input logic subtract, input float_t expected);
    int waited;
    @(posedge clk);
    add_in_valid <= 1'b1;
    add_z <= z;
    add_z_zero <= z_zero;
    add_p <= p;
    add_subtract <= subtract;
    @(posedge clk);
    add_in_valid <= 1'b0;
    waited = 0;
    while (!add_out_valid && (waited < TIMEOUT)) begin
      @(posedge clk);
      waited++;
    end
    check(name, add_out, expected);
  endtask

  task automatic divide(input string name, input int divisor, input int e, input int expected,
                        input int expected_e);
    int waited;
    @(posedge clk);
    divider_start <= 1'b1;
    divider_divisor <= (MANT_WIDTH-1)'(divisor);
    divider_e <= EXP_WIDTH'(e);
    @(posedge clk);
    divider_start <= 1'b0;
    waited = 0;
    while (!divider_finish && (waited < TIMEOUT)) begin
      @(posedge clk);
      waited++;
    end
    cases++;
    if ((divider_quotient !== MANT_WIDTH'(expected)) || (divider_quotient_e !== (EXP_WIDTH+2)'(expected_e))) begin
      $error("%s: q %0d e %0d, expected %0d e %0d", name, divider_quotient, divider_quotient_e, expected, expected_e);
    end else begin
      passed++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    srst_n <= 1'b1;

    // products, normalized to 24 bits with the exponent moved by the shift
    multiply("square of 2^22", value(1 << 22, 0, 0), 1 << 22, 0, 0, value(1 << 22, 0, 22));
    multiply("largest product", value(-(1 << 23), -(1 << 23), 0), -(1 << 23), 1 << 23, 0, value(1 << 22, 0, 25));
    multiply("small negative", value(3, 0, 4), -1, 0, -2, value(-(3 << 21), 0, -19));
    multiply("zero", value(0, 0, 7), 12345, -678, 9, value(0, 0, 0));

    // sums: a zero operand passes the other through the normalization
    accumulate("zero accumulator, negative exponent", value(0, 0, 0), 1'b0, value(1 << 22, 0, -30), 1'b0,
               value(1 << 22, 0, -30));
    accumulate("first term", value(5, 5, 5), 1'b1, value(1 << 22, 7, -3), 1'b0, value(1 << 22, 7, -3));
    accumulate("negated -2^23", value(0, 0, 0), 1'b0, value(-(1 << 23), 5, 3), 1'b1, value(1 << 22, -3, 4));
    accumulate("zero product", value(-(1 << 23), 1, -9), 1'b0, value(0, 0, 0), 1'b1, value(-(1 << 23), 1, -9));
    accumulate("aligned by two", value(24'h400000, 24'h7fffff, 10), 1'b0, value(24'h7fffff, -(1 << 23), 8), 1'b0,
               value(24'h5fffff, 24'h5fffff, 10));
    accumulate("aligned past the mantissa", value(1 << 22, 0, 100), 1'b0, value(-(1 << 22), 0, 0), 1'b0,
               value(24'h7ffffe, 0, 99));
    accumulate("cancellation", value(24'h400001, 0, 0), 1'b0, value(24'h400000, 0, 0), 1'b1, value(1 << 22, 0, -22));
    accumulate("carry out", value(24'h7fffff, 0, 5), 1'b0, value(24'h7fffff, 0, 5), 1'b0, value(24'h7fffff, 0, 6));
    accumulate("exact zero", value(24'h123456, -24'sh654321, -7), 1'b0, value(24'h123456, -24'sh654321, -7), 1'b1,
               value(0, 0, 0));

    // floor(2^45 / divisor), exponent -45 - e
    divide("power of two", 1 << 22, 3, 1 << 23, -48);
    divide("largest divisor", (1 << 23) - 1, -4, 1 << 22, -41);
    divide("three halves", 3 << 21, 0, 5592405, -45);

    repeat (4) @(posedge clk);
    $display("float units: %0d of %0d cases pass", passed, cases);
    if (passed != cases) begin
      $display("BENCH FAIL");
      $fatal(1, "float units: %0d failing cases", cases - passed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
