module wiq_correlator_product (
  input  logic [15:0] first_multiplicand,
  input  logic [15:0] first_multiplier,
  input  logic        first_negative,
  input  logic [15:0] second_multiplicand,
  input  logic [15:0] second_multiplier,
  input  logic        second_negative,
  output logic [32:0] sum_row,
  output logic [32:0] carry_row
);

  // radix-4 rows, each with its sign bit inverted in place of a sign
  // extension. The constant row takes back 2 * 0xaaaa0000 modulo 2^33, so
  // the two output rows add up to the signed sum of both products modulo
  // 2^33. A product is negated by inverting the sign of every digit.
  localparam int ROWS = 19;
  localparam logic [32:0] SIGN_CORRECTION = 33'h0aaac0000;

  logic [32:0] rows [ROWS];

  function automatic logic [32:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] window, input logic negative);
    logic        one;
    logic        two;
    logic        minus;
    logic [17:0] magnitude;
    logic [17:0] term;
    one = window[1] ^ window[0];
    two = (window == 3'b100) || (window == 3'b011);
    minus = window[2] ^ negative;
    magnitude = ({18{one}} & {{2{multiplicand[15]}}, multiplicand}) | ({18{two}} & {multiplicand[15], multiplicand, 1'b0});
    term = magnitude ^ {18{minus}};
    return 33'({~term[17], term[16:0]});
  endfunction

  function automatic logic [2:0] window_of(input logic [15:0] multiplier, input int digit);
    return {multiplier[2*digit+1], multiplier[2*digit], (digit == 0) ? 1'b0 : multiplier[2*digit-1]};
  endfunction

  always_comb begin
    logic [2:0] first_window;
    logic [2:0] second_window;
    rows[16] = '0;
    rows[17] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      first_window = window_of(first_multiplier, digit);
      second_window = window_of(second_multiplier, digit);
      rows[digit] = booth_row(first_multiplicand, first_window, first_negative) << (2 * digit);
      rows[8+digit] = booth_row(second_multiplicand, second_window, second_negative) << (2 * digit);
      rows[16][2*digit] = first_window[2] ^ first_negative;
      rows[17][2*digit] = second_window[2] ^ second_negative;
    end
    rows[18] = SIGN_CORRECTION;
  end

  // carry-save reduction: every level turns each three rows into two
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [32:0] tree [LEVELS+1][ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      tree[0][row] = rows[row];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
      for (int group = 0; group < rows_at(level - 1) / 3; group++) begin
        logic [32:0] first;
        logic [32:0] second;
        logic [32:0] third;
        first = tree[level-1][3*group];
        second = tree[level-1][3*group+1];
        third = tree[level-1][3*group+2];
        tree[level][2*group] = first ^ second ^ third;
        tree[level][2*group+1] = {(first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]), 1'b0};
      end
      for (int rest = 0; rest < rows_at(level - 1) % 3; rest++) begin
        tree[level][2*(rows_at(level - 1)/3) + rest] = tree[level-1][3*(rows_at(level - 1)/3) + rest];
      end
    end
  end

  assign sum_row = tree[LEVELS][0];
  assign carry_row = tree[LEVELS][1];

endmodule
