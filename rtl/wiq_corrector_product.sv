module wiq_corrector_product (
  input  logic [15:0] multiplicand,
  input  logic [23:0] digits,
  output logic [63:0] rows
);

  // one row for each radix-4 digit {negate, two, one} of the coefficient.
  // each row enters with its sign bit flipped instead of sign extended, so
  // the rows add up to the product plus 0xaaaa0000, which the corrector
  // cancels in its constant row
  logic [9*32-1:0] partial;
  logic [15:0]     negate;

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic        one;
    logic        two;
    logic        minus;
    logic [17:0] magnitude;
    logic [17:0] term;

    assign one = digits[3*digit];
    assign two = digits[3*digit+1];
    assign minus = digits[3*digit+2];
    assign magnitude = ({18{one}} & {{2{multiplicand[15]}}, multiplicand}) | ({18{two}} & {multiplicand[15], multiplicand, 1'b0});
    assign term = magnitude ^ {18{minus}} ^ 18'h20000;
    assign partial[digit*32 +: 32] = {14'h0000, term} << (2 * digit);
    assign negate[2*digit] = minus;
    assign negate[2*digit+1] = 1'b0;
  end

  // the +1 of every negated row
  assign partial[8*32 +: 32] = {16'h0000, negate};

  // reduction to a sum and a carry row
  wiq_corrector_csa #(
    .WIDTH    (32),
    .ROWS_IN  (9),
    .ROWS_OUT (2)
  ) u_reduce (
    .rows_in  (partial),
    .rows_out (rows)
  );

endmodule
