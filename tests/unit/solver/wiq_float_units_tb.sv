`timescale 1ns / 1ps

module wiq_float_units_tb;
  import wiq_float_pkg::*;

  localparam int TIMEOUT = 100;

  logic                          clk = 1'b0;
  logic                          srst_n = 1'b0;

  logic                          mul_in_valid = 1'b0;
  logic [4:0]                    mul_in_tag = '0;
  logic                          mul_load;
  logic signed [PRODUCT_WIDTH-1:0] mul_load_re;
  logic signed [PRODUCT_WIDTH-1:0] mul_load_im;
  logic signed [MANT_WIDTH-1:0]  mul_x_re = '0;
  logic signed [MANT_WIDTH-1:0]  mul_x_im = '0;
  logic signed [EXP_WIDTH:0]     mul_x_e = '0;
  logic signed [MANT_WIDTH:0]    mul_y_re = '0;
  logic signed [MANT_WIDTH:0]    mul_y_im = '0;
  logic signed [EXP_WIDTH+1:0]   mul_y_e = '0;
  logic [4:0]                    mul_m1_tag;
  logic                          mul_active;
  logic                          mul_out_valid;
  logic [4:0]                    mul_out_tag;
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
    .TAG_WIDTH (5)
  ) u_mul (
    .clk       (clk),
    .srst_n    (srst_n),
    .in_valid  (mul_in_valid),
    .in_tag    (mul_in_tag),
    .x_re      (mul_x_re),
    .x_im      (mul_x_im),
    .x_e       (mul_x_e),
    .y_re      (mul_y_re),
    .y_im      (mul_y_im),
    .y_e       (mul_y_e),
    .m1_tag    (mul_m1_tag),
    .load      (mul_load),
    .load_re   (mul_load_re),
    .load_im   (mul_load_im),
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

  typedef struct {
    string  name;
    float_t x;
    int     y_re;
    int     y_im;
    int     y_e;
    logic   load;
    longint load_re;
    longint load_im;
    float_t expected;
  } product_t;

  typedef struct {
    string  name;
    float_t z;
    logic   z_zero;
    float_t p;
    logic   subtract;
    float_t expected;
  } sum_t;

  product_t products [$];
  sum_t     sums [$];

  // the tag holds a load mark and the case, and the load value follows the
  // case in the first stage, as the solver selects its input by slot
  assign mul_load = mul_m1_tag[4];

  always_comb begin
    mul_load_re = 'x;
    mul_load_im = 'x;
    foreach (products[n]) begin
      if (mul_m1_tag[3:0] == 4'(n)) begin
        mul_load_re = PRODUCT_WIDTH'(products[n].load_re);
        mul_load_im = PRODUCT_WIDTH'(products[n].load_im);
      end
    end
  end

  function automatic float_t value(input int re, input int im, input int e);
    value.re = MANT_WIDTH'(re);
    value.im = MANT_WIDTH'(im);
    value.e = EXP_WIDTH'(e);
  endfunction

  function automatic void product(input string name, input float_t x, input int y_re, input int y_im, input int y_e,
                                  input float_t expected);
    products.push_back('{name, x, y_re, y_im, y_e, 1'b0, 0, 0, expected});
  endfunction

  function automatic void load(input string name, input longint re, input longint im, input float_t expected);
    products.push_back('{name, value(0, 0, 0), 0, 0, 0, 1'b1, re, im, expected});
  endfunction

  function automatic void sum(input string name, input float_t z, input logic z_zero, input float_t p,
                              input logic subtract, input float_t expected);
    sums.push_back('{name, z, z_zero, p, subtract, expected});
  endfunction

  task automatic check(input string name, input float_t got, input float_t expected);
    cases++;
    if (got !== expected) begin
      $error("%s: (%h %h %0d), expected (%h %h %0d)", name, got.re, got.im, got.e, expected.re, expected.im, expected.e);
    end else begin
      passed++;
    end
  endtask

  // operands are held only in the cycle of in_valid and are scrambled after
  // it, as the solver's read data and product stream move on
  task automatic drive_product(input int index);
    product_t item;
    item = products[index];
    mul_in_valid <= 1'b1;
    mul_in_tag <= {item.load, 4'(index)};
    mul_x_re <= item.x.re;
    mul_x_im <= item.x.im;
    mul_x_e <= (EXP_WIDTH+1)'(item.x.e);
    mul_y_re <= (MANT_WIDTH+1)'(item.y_re);
    mul_y_im <= (MANT_WIDTH+1)'(item.y_im);
    mul_y_e <= (EXP_WIDTH+2)'(item.y_e);
    @(posedge clk);
    mul_in_valid <= 1'b0;
    mul_in_tag <= 5'($urandom);
    mul_x_re <= MANT_WIDTH'($urandom);
    mul_x_im <= MANT_WIDTH'($urandom);
    mul_x_e <= (EXP_WIDTH+1)'($urandom);
    mul_y_re <= (MANT_WIDTH+1)'($urandom);
    mul_y_im <= (MANT_WIDTH+1)'($urandom);
    mul_y_e <= (EXP_WIDTH+2)'($urandom);
  endtask

  task automatic drive_sum(input sum_t item);
    add_in_valid <= 1'b1;
    add_z <= item.z;
    add_z_zero <= item.z_zero;
    add_p <= item.p;
    add_subtract <= item.subtract;
    @(posedge clk);
    add_in_valid <= 1'b0;
    add_z <= float_t'({$urandom, $urandom});
    add_z_zero <= 1'($urandom);
    add_p <= float_t'({$urandom, $urandom});
    add_subtract <= 1'($urandom);
  endtask

  task automatic collect_products(input string mode, input product_t expected [$]);
    int waited;
    foreach (expected[n]) begin
      waited = 0;
      while ((mul_out_valid !== 1'b1) && (waited < TIMEOUT)) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= TIMEOUT) begin
        $error("%s %s: no product", mode, expected[n].name);
        return;
      end
      check({mode, " ", expected[n].name}, mul_out, expected[n].expected);
      if (mul_out_tag[4] !== expected[n].load) begin
        $error("%s %s: load mark %b, expected %b", mode, expected[n].name, mul_out_tag[4], expected[n].load);
      end
      @(posedge clk);
    end
  endtask

  task automatic collect_sums(input string mode, input sum_t expected [$]);
    int waited;
    foreach (expected[n]) begin
      waited = 0;
      while ((add_out_valid !== 1'b1) && (waited < TIMEOUT)) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= TIMEOUT) begin
        $error("%s %s: no sum", mode, expected[n].name);
        return;
      end
      check({mode, " ", expected[n].name}, add_out, expected[n].expected);
      @(posedge clk);
    end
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
    // products, normalized to 24 bits with the exponent moved by the shift
    product("square of 2^22", value(1 << 22, 0, 0), 1 << 22, 0, 0, value(1 << 22, 0, 22));
    product("largest product", value(-(1 << 23), -(1 << 23), 0), -(1 << 23), 1 << 23, 0, value(1 << 22, 0, 25));
    product("small negative", value(3, 0, 4), -1, 0, -2, value(-(3 << 21), 0, -19));
    product("zero", value(0, 0, 0), 12345, -678, 9, value(0, 0, 0));

    // (3 2^20 - j 5 2^19)(7 2^18 + j 9 2^17) 2^-1 = (129 2^36 - j 2^40) 2^-1
    product("both parts", value(3 << 20, -(5 << 19), 2), 7 << 18, 9 << 17, -3, value(129 << 15, -(1 << 19), 20));

    // y at both ends of its 25 bits, so every slice of y_im carries a sign
    product("25-bit y", value(-(1 << 23) + 1, (1 << 22) + 3, -10), (1 << 24) - 1, -(1 << 24), 5,
            value(-2097150, 3 << 21, 20));

    // loads pass the 48-bit input through the normalization at exponent 0
    load("load of 3 - j", 3, -1, value(3 << 21, -(1 << 21), -21));
    load("load of 2^47 (1 - j)", 64'sd1 << 47, -(64'sd1 << 47), value(1 << 22, -(1 << 22), 25));

    // sums: a zero operand passes the other through the normalization
    sum("zero accumulator, negative exponent", value(0, 0, 0), 1'b0, value(1 << 22, 0, -30), 1'b0,
        value(1 << 22, 0, -30));
    sum("first term", value(5, 5, 5), 1'b1, value(1 << 22, 7, -3), 1'b0, value(1 << 22, 7, -3));
    sum("negated -2^23", value(0, 0, 0), 1'b0, value(-(1 << 23), 5, 3), 1'b1, value(1 << 22, -3, 4));
    sum("zero product", value(-(1 << 23), 1, -9), 1'b0, value(0, 0, 0), 1'b1, value(-(1 << 23), 1, -9));
    sum("aligned by two", value(24'h400000, 24'h7fffff, 10), 1'b0, value(24'h7fffff, -(1 << 23), 8), 1'b0,
        value(24'h5fffff, 24'h5fffff, 10));
    sum("aligned past the mantissa", value(1 << 22, 0, 100), 1'b0, value(-(1 << 22), 0, 0), 1'b0,
        value(24'h7ffffe, 0, 99));
    sum("cancellation", value(24'h400001, 0, 0), 1'b0, value(24'h400000, 0, 0), 1'b1, value(1 << 22, 0, -22));
    sum("carry out", value(24'h7fffff, 0, 5), 1'b0, value(24'h7fffff, 0, 5), 1'b0, value(24'h7fffff, 0, 6));
    sum("exact zero", value(24'h123456, -24'sh654321, -7), 1'b0, value(24'h123456, -24'sh654321, -7), 1'b1,
        value(0, 0, 0));

    repeat (3) @(posedge clk);
    srst_n <= 1'b1;
    @(posedge clk);

    // each operation alone
    foreach (products[n]) begin
      drive_product(n);
      collect_products("alone", '{products[n]});
      repeat (2) @(posedge clk);
    end
    foreach (sums[n]) begin
      drive_sum(sums[n]);
      collect_sums("alone", '{sums[n]});
      repeat (2) @(posedge clk);
    end

    // every product at the multiplier's full rate of one in two cycles, and
    // the sums at the same rate, as the solver feeds them
    fork
      begin
        foreach (products[n]) begin
          drive_product(n);
          @(posedge clk);
        end
      end
      collect_products("streamed", products);
    join
    fork
      begin
        foreach (sums[n]) begin
          drive_sum(sums[n]);
          @(posedge clk);
        end
      end
      collect_sums("streamed", sums);
    join

    // floor(2^45 / divisor), exponent -45 - e
    divide("power of two", 1 << 22, 3, 1 << 23, -48);
    divide("largest divisor", (1 << 23) - 1, -4, 1 << 22, -41);
    divide("three halves", 3 << 21, 0, 5592405, -45);

    repeat (4) @(posedge clk);
    $display("float units: %0d of %0d cases pass", passed, cases);
    if ((passed != cases) || (cases != 2 * (products.size() + sums.size()) + 3)) begin
      $display("BENCH FAIL");
      $fatal(1, "float units: %0d failing cases", cases - passed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
