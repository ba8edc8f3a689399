package wiq_float_pkg;

  // solver float: (re + j im) * 2^e
  localparam int MANT_WIDTH = 24;
  localparam int EXP_WIDTH = 11;
  localparam int PRODUCT_WIDTH = 2 * MANT_WIDTH + 1;

  typedef struct packed {
    logic signed [MANT_WIDTH-1:0] re;
    logic signed [MANT_WIDTH-1:0] im;
    logic signed [EXP_WIDTH-1:0]  e;
  } float_t;

endpackage
