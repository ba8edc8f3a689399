module wiq_corrector
  import wiq_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,

  input  logic                     issue_valid,
  input  logic [1:0]               issue_antenna,
  input  logic [31:0]              issue_data,
  input  logic [3:0]               history_clear,

  // one tap from the registers
  input  logic                     cfg_we,
  input  logic [1:0]               cfg_antenna,
  input  logic [2:0]               cfg_tap,
  input  logic [31:0]              cfg_data,

  // every tap of one antenna from the estimation loop
  input  logic                     commit_we,
  input  logic [1:0]               commit_antenna,
  input  logic [TAPS*32-1:0]       commit_data,

  output logic [4*TAPS*32-1:0]     coef_all,

  output logic                     out_valid,
  output logic [1:0]               out_antenna,
  output logic [31:0]              out_data
);

  // 2T + 1 terms of at most 2^30 each
  localparam int SUM_WIDTH = (2 * TAPS + 1 < 8) ? 34 : 35;
  localparam int HIGH_WIDTH = SUM_WIDTH - 15;
  localparam int PRODUCTS = 4 * TAPS;

  // rows of one output component: three levels of 3:2 reduction in the
  // first stage, two in the second, and the rest down to two rows
  function automatic int rows_after(int count, int levels);
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int ROWS_IN = 4 * TAPS + 2;
  localparam int ROWS_A = rows_after(ROWS_IN, 3);
  localparam int ROWS_B = rows_after(ROWS_A, 2);

  // constant rows: rounding, the offsets of the product rows, the inverted
  // rows of the subtracted products and the bias of the direct path
  localparam logic [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1) << 14;
  localparam logic [SUM_WIDTH-1:0] DIRECT_BIAS = SUM_WIDTH'(1) << 30;
  localparam logic [SUM_WIDTH-1:0] PRODUCT_OFFSET = SUM_WIDTH'(32'haaaa0000);
  localparam logic [SUM_WIDTH-1:0] INVERT_OFFSET = (SUM_WIDTH'(1) << 32) - SUM_WIDTH'(1);
  localparam logic [SUM_WIDTH-1:0] CONSTANT_RE = ROUND - DIRECT_BIAS - SUM_WIDTH'(2 * TAPS) * PRODUCT_OFFSET;
  localparam logic [SUM_WIDTH-1:0] CONSTANT_IM = ROUND - DIRECT_BIAS - SUM_WIDTH'(2 * TAPS) * INVERT_OFFSET;

  // bits of the carry-save rows that the structure holds constant, found by
  // running the reductions on known and unknown bits in the same order as
  // wiq_corrector_csa. the pipeline registers skip them
  localparam int PLANE_BITS = ROWS_IN * SUM_WIDTH;

  typedef struct packed {
    logic [PLANE_BITS-1:0] known;
    logic [PLANE_BITS-1:0] value;
  } plane_t;

  function automatic plane_t reduce_plane(plane_t rows, int count, int width, int target);
    plane_t next;
    int     groups;
    int     first;
    int     second;
    logic   pair_ab;
    logic   pair_ac;
    logic   pair_bc;
    while (count > target) begin
      next = '0;
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        next.known[(2*group+1)*width] = 1'b1;
        for (int position = 0; position < width; position++) begin
          first = 3 * group * width + position;
          second = first + width;
          next.known[2*group*width+position] = rows.known[first] && rows.known[second] && rows.known[second+width];
          next.value[2*group*width+position] = rows.value[first] ^ rows.value[second] ^ rows.value[second+width];
          if (position < width - 1) begin
            pair_ab = rows.known[first] && rows.known[second] && rows.value[first] == rows.value[second];
            pair_ac = rows.known[first] && rows.known[second+width] && rows.value[first] == rows.value[second+width];
            pair_bc = rows.known[second] && rows.known[second+width] && rows.value[second] == rows.value[second+width];
            next.known[(2*group+1)*width+position+1] = pair_ab || pair_ac || pair_bc;
            next.value[(2*group+1)*width+position+1] = pair_ab ? rows.value[first] : pair_bc ? rows.value[second] : pair_ac && rows.value[first];
          end
        end
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        for (int position = 0; position < width; position++) begin
          next.known[(2*groups+rest)*width+position] = rows.known[(3*groups+rest)*width+position];
          next.value[(2*groups+rest)*width+position] = rows.value[(3*groups+rest)*width+position];
        end
      end
      rows = next;
      count = 2 * groups + count % 3;
    end
    return rows;
  endfunction

  // radix-4 rows of one product, then its two output rows
  function automatic plane_t product_plane();
    plane_t rows;
    rows = '0;
    for (int digit = 0; digit < 8; digit++) begin
      for (int position = 0; position < 32; position++) begin
        rows.known[digit*32+position] = position < 2 * digit || position >= 2 * digit + 18;
        rows.known[8*32+position] = position % 2 == 1 || position >= 16;
      end
    end
    return reduce_plane(rows, 9, 32, 2);
  endfunction

  localparam plane_t PRODUCT_PLANE = product_plane();

  function automatic plane_t component_plane(logic imaginary);
    plane_t rows;
    logic [SUM_WIDTH-1:0] constant_row;
    rows = '0;
    constant_row = imaginary ? CONSTANT_IM : CONSTANT_RE;
    for (int position = 0; position < SUM_WIDTH; position++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int row = 0; row < 2; row++) begin
          rows.known[(4*tap+row)*SUM_WIDTH+position] = position >= 32 || PRODUCT_PLANE.known[row*32+position];
          rows.value[(4*tap+row)*SUM_WIDTH+position] = position < 32 && PRODUCT_PLANE.value[row*32+position];
          rows.known[(4*tap+2+row)*SUM_WIDTH+position] = position >= 32 || PRODUCT_PLANE.known[row*32+position];
          rows.value[(4*tap+2+row)*SUM_WIDTH+position] = position < 32 && (PRODUCT_PLANE.value[row*32+position] ^ imaginary);
        end
      end
      rows.known[4*TAPS*SUM_WIDTH+position] = position < 15 || position > 30;
      rows.known[(4*TAPS+1)*SUM_WIDTH+position] = 1'b1;
      rows.value[(4*TAPS+1)*SUM_WIDTH+position] = constant_row[position];
    end
    return rows;
  endfunction

  localparam plane_t PLANE_RE_A = reduce_plane(component_plane(1'b0), ROWS_IN, SUM_WIDTH, ROWS_A);
  localparam plane_t PLANE_IM_A = reduce_plane(component_plane(1'b1), ROWS_IN, SUM_WIDTH, ROWS_A);
  localparam plane_t PLANE_RE_B = reduce_plane(PLANE_RE_A, ROWS_A, SUM_WIDTH, ROWS_B);
  localparam plane_t PLANE_IM_B = reduce_plane(PLANE_IM_A, ROWS_A, SUM_WIDTH, ROWS_B);
  localparam plane_t PLANE_RE_C = reduce_plane(PLANE_RE_B, ROWS_B, SUM_WIDTH, 2);
  localparam plane_t PLANE_IM_C = reduce_plane(PLANE_IM_B, ROWS_B, SUM_WIDTH, 2);

  // coefficients
  logic [TAPS*32-1:0] coef_q [4];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_coef
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic commit_hit;
      logic cfg_hit;

      assign commit_hit = commit_we && commit_antenna == 2'(antenna);
      assign cfg_hit = cfg_we && cfg_antenna == 2'(antenna) && cfg_tap == 3'(tap);

      always_ff @(posedge clk) begin
        if (!srst_n) begin
          coef_q[antenna][tap*32 +: 32] <= '0;
        end else if (commit_hit) begin
          coef_q[antenna][tap*32 +: 32] <= commit_data[tap*32 +: 32];
        end else if (cfg_hit) begin
          coef_q[antenna][tap*32 +: 32] <= cfg_data;
        end
      end
    end

    assign coef_all[antenna*TAPS*32 +: TAPS*32] = coef_q[antenna];
  end

  // control pipeline
  logic [ISSUE_TO_OUT-1:0] valid_q;
  logic [1:0]              antenna_q [ISSUE_TO_OUT-1];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[ISSUE_TO_OUT-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    antenna_q[0] <= issue_antenna;
    for (int stage = 1; stage < ISSUE_TO_OUT - 1; stage++) begin
      antenna_q[stage] <= antenna_q[stage-1];
    end
  end

  // delay line, newest sample at the bottom of each history
  logic [TAPS*32-1:0] history_q [4];
  logic [3:0]         history_select_q;
  logic [3:0]         coef_select_q;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_history
    logic                   shift;
    logic                   clear;
    logic [(TAPS-1)*32-1:0] older;

    assign shift = issue_valid && issue_antenna == 2'(antenna);
    assign clear = history_clear[antenna] || !srst_n;
    assign older = clear ? '0 : history_q[antenna][(TAPS-1)*32-1:0];

    always_ff @(posedge clk) begin
      if (shift) begin
        history_q[antenna] <= {older, issue_data};
      end else if (clear) begin
        history_q[antenna] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      history_select_q[antenna] <= issue_antenna == 2'(antenna);
      coef_select_q[antenna] <= issue_antenna == 2'(antenna);
    end
  end

  // operand registers, with the coefficients recoded into radix-4 digits
  logic [TAPS*32-1:0] window;
  logic [TAPS*32-1:0] weight;
  logic [TAPS*48-1:0] digits;
  logic [TAPS*32-1:0] window_q;
  logic [TAPS*48-1:0] digits_q;

  always_comb begin
    window = '0;
    weight = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      window = window | (history_q[antenna] & {TAPS*32{history_select_q[antenna]}});
      weight = weight | (coef_q[antenna] & {TAPS*32{coef_select_q[antenna]}});
    end
  end

  for (genvar part = 0; part < 2 * TAPS; part++) begin : g_recode
    logic [16:0] bits;

    assign bits = {weight[part*16 +: 16], 1'b0};

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
      logic [2:0] group;

      assign group = bits[2*digit +: 3];
      assign digits[part*24+3*digit] = group[1] ^ group[0];
      assign digits[part*24+3*digit+1] = (group == 3'b011) || (group == 3'b100);
      assign digits[part*24+3*digit+2] = group[2];
    end
  end

  always_ff @(posedge clk) begin
    window_q <= window;
    digits_q <= digits;
  end

  // products, each left as a sum and a carry row
  logic [PRODUCTS*64-1:0] product;
  logic [PRODUCTS*64-1:0] product_q;
  logic [31:0]            direct_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [23:0] digits_i;
    logic [23:0] digits_q_part;

    assign sample_i = window_q[tap*32+16 +: 16];
    assign sample_q = window_q[tap*32 +: 16];
    assign digits_i = digits_q[(2*tap+1)*24 +: 24];
    assign digits_q_part = digits_q[(2*tap)*24 +: 24];

    wiq_corrector_product u_ii (
      .multiplicand (sample_i),
      .digits       (digits_i),
      .rows         (product[(4*tap)*64 +: 64])
    );

    wiq_corrector_product u_qq (
      .multiplicand (sample_q),
      .digits       (digits_q_part),
      .rows         (product[(4*tap+1)*64 +: 64])
    );

    wiq_corrector_product u_iq (
      .multiplicand (sample_i),
      .digits       (digits_q_part),
      .rows         (product[(4*tap+2)*64 +: 64])
    );

    wiq_corrector_product u_qi (
      .multiplicand (sample_q),
      .digits       (digits_i),
      .rows         (product[(4*tap+3)*64 +: 64])
    );
  end

  wiq_corrector_register #(
    .WIDTH (PRODUCTS * 64),
    .KNOWN ({PRODUCTS{PRODUCT_PLANE.known[63:0]}}),
    .VALUE ({PRODUCTS{PRODUCT_PLANE.value[63:0]}})
  ) u_product_register (
    .clk (clk),
    .d   (product),
    .q   (product_q)
  );

  always_ff @(posedge clk) begin
    direct_q <= window_q[31:0];
  end

  // rows of each output component
  logic [ROWS_IN*SUM_WIDTH-1:0] rows_re;
  logic [ROWS_IN*SUM_WIDTH-1:0] rows_im;

  // the subtracted product enters as its two rows inverted, the rest of
  // its negation being in the constant row
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_rows
    for (genvar row = 0; row < 2; row++) begin : g_row
      logic [31:0] inverted;

      assign inverted = ~product_q[(4*tap+3)*64+32*row +: 32];
      assign rows_re[(4*tap+row)*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-32){1'b0}}, product_q[(4*tap)*64+32*row +: 32]};
      assign rows_re[(4*tap+2+row)*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-32){1'b0}}, product_q[(4*tap+1)*64+32*row +: 32]};
      assign rows_im[(4*tap+row)*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-32){1'b0}}, product_q[(4*tap+2)*64+32*row +: 32]};
      assign rows_im[(4*tap+2+row)*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-32){1'b0}}, inverted};
    end
  end

  // the direct path enters with its sign bit flipped, so it needs no sign extension
  assign rows_re[4*TAPS*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-31){1'b0}}, direct_q[31:16] ^ 16'h8000, 15'h0000};
  assign rows_im[4*TAPS*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-31){1'b0}}, direct_q[15:0] ^ 16'h8000, 15'h0000};
  assign rows_re[(4*TAPS+1)*SUM_WIDTH +: SUM_WIDTH] = CONSTANT_RE;
  assign rows_im[(4*TAPS+1)*SUM_WIDTH +: SUM_WIDTH] = CONSTANT_IM;

  // carry-save reduction over three stages
  logic [ROWS_A*SUM_WIDTH-1:0] reduce_a_re;
  logic [ROWS_A*SUM_WIDTH-1:0] reduce_a_im;
  logic [ROWS_A*SUM_WIDTH-1:0] reduce_a_re_q;
  logic [ROWS_A*SUM_WIDTH-1:0] reduce_a_im_q;
  logic [ROWS_B*SUM_WIDTH-1:0] reduce_b_re;
  logic [ROWS_B*SUM_WIDTH-1:0] reduce_b_im;
  logic [ROWS_B*SUM_WIDTH-1:0] reduce_b_re_q;
  logic [ROWS_B*SUM_WIDTH-1:0] reduce_b_im_q;
  logic [2*SUM_WIDTH-1:0]      reduce_c_re;
  logic [2*SUM_WIDTH-1:0]      reduce_c_im;
  logic [2*SUM_WIDTH-1:0]      reduce_c_re_q;
  logic [2*SUM_WIDTH-1:0]      reduce_c_im_q;

  wiq_corrector_csa #(.WIDTH(SUM_WIDTH), .ROWS_IN(ROWS_IN), .ROWS_OUT(ROWS_A)) u_reduce_a_re (
    .rows_in  (rows_re),
    .rows_out (reduce_a_re)
  );

  wiq_corrector_csa #(.WIDTH(SUM_WIDTH), .ROWS_IN(ROWS_IN), .ROWS_OUT(ROWS_A)) u_reduce_a_im (
    .rows_in  (rows_im),
    .rows_out (reduce_a_im)
  );

  wiq_corrector_register #(
    .WIDTH (ROWS_A * SUM_WIDTH),
    .KNOWN (PLANE_RE_A.known[ROWS_A*SUM_WIDTH-1:0]),
    .VALUE (PLANE_RE_A.value[ROWS_A*SUM_WIDTH-1:0])
  ) u_reduce_a_re_register (
    .clk (clk),
    .d   (reduce_a_re),
    .q   (reduce_a_re_q)
  );

  wiq_corrector_register #(
    .WIDTH (ROWS_A * SUM_WIDTH),
    .KNOWN (PLANE_IM_A.known[ROWS_A*SUM_WIDTH-1:0]),
    .VALUE (PLANE_IM_A.value[ROWS_A*SUM_WIDTH-1:0])
  ) u_reduce_a_im_register (
    .clk (clk),
    .d   (reduce_a_im),
    .q   (reduce_a_im_q)
  );

  wiq_corrector_csa #(.WIDTH(SUM_WIDTH), .ROWS_IN(ROWS_A), .ROWS_OUT(ROWS_B)) u_reduce_b_re (
    .rows_in  (reduce_a_re_q),
    .rows_out (reduce_b_re)
  );

  wiq_corrector_csa #(.WIDTH(SUM_WIDTH), .ROWS_IN(ROWS_A), .ROWS_OUT(ROWS_B)) u_reduce_b_im (
    .rows_in  (reduce_a_im_q),
    .rows_out (reduce_b_im)
  );

  wiq_corrector_register #(
    .WIDTH (ROWS_B * SUM_WIDTH),
    .KNOWN (PLANE_RE_B.known[ROWS_B*SUM_WIDTH-1:0]),
    .VALUE (PLANE_RE_B.value[ROWS_B*SUM_WIDTH-1:0])
  ) u_reduce_b_re_register (
    .clk (clk),
    .d   (reduce_b_re),
    .q   (reduce_b_re_q)
  );

  wiq_corrector_register #(
    .WIDTH (ROWS_B * SUM_WIDTH),
    .KNOWN (PLANE_IM_B.known[ROWS_B*SUM_WIDTH-1:0]),
    .VALUE (PLANE_IM_B.value[ROWS_B*SUM_WIDTH-1:0])
  ) u_reduce_b_im_register (
    .clk (clk),
    .d   (reduce_b_im),
    .q   (reduce_b_im_q)
  );

  wiq_corrector_csa #(.WIDTH(SUM_WIDTH), .ROWS_IN(ROWS_B), .ROWS_OUT(2)) u_reduce_c_re (
    .rows_in  (reduce_b_re_q),
    .rows_out (reduce_c_re)
  );

  wiq_corrector_csa #(.WIDTH(SUM_WIDTH), .ROWS_IN(ROWS_B), .ROWS_OUT(2)) u_reduce_c_im (
    .rows_in  (reduce_b_im_q),
    .rows_out (reduce_c_im)
  );

  wiq_corrector_register #(
    .WIDTH (2 * SUM_WIDTH),
    .KNOWN (PLANE_RE_C.known[2*SUM_WIDTH-1:0]),
    .VALUE (PLANE_RE_C.value[2*SUM_WIDTH-1:0])
  ) u_reduce_c_re_register (
    .clk (clk),
    .d   (reduce_c_re),
    .q   (reduce_c_re_q)
  );

  wiq_corrector_register #(
    .WIDTH (2 * SUM_WIDTH),
    .KNOWN (PLANE_IM_C.known[2*SUM_WIDTH-1:0]),
    .VALUE (PLANE_IM_C.value[2*SUM_WIDTH-1:0])
  ) u_reduce_c_im_register (
    .clk (clk),
    .d   (reduce_c_im),
    .q   (reduce_c_im_q)
  );

  // carry-propagate add, keeping the bits above the rounding point
  logic [HIGH_WIDTH-1:0] high_re;
  logic [HIGH_WIDTH-1:0] high_im;
  logic [HIGH_WIDTH-1:0] high_re_q;
  logic [HIGH_WIDTH-1:0] high_im_q;

  assign high_re = HIGH_WIDTH'((reduce_c_re_q[SUM_WIDTH-1:0] + reduce_c_re_q[2*SUM_WIDTH-1:SUM_WIDTH]) >> 15);
  assign high_im = HIGH_WIDTH'((reduce_c_im_q[SUM_WIDTH-1:0] + reduce_c_im_q[2*SUM_WIDTH-1:SUM_WIDTH]) >> 15);

  always_ff @(posedge clk) begin
    high_re_q <= high_re;
    high_im_q <= high_im;
  end

  // saturation
  logic        fits_re;
  logic        fits_im;
  logic [15:0] limit_re;
  logic [15:0] limit_im;
  logic [31:0] result_q;

  assign fits_re = high_re_q[HIGH_WIDTH-1:15] == '0 || high_re_q[HIGH_WIDTH-1:15] == '1;
  assign fits_im = high_im_q[HIGH_WIDTH-1:15] == '0 || high_im_q[HIGH_WIDTH-1:15] == '1;
  assign limit_re = high_re_q[HIGH_WIDTH-1] ? 16'h8000 : 16'h7fff;
  assign limit_im = high_im_q[HIGH_WIDTH-1] ? 16'h8000 : 16'h7fff;

  always_ff @(posedge clk) begin
    result_q[31:16] <= fits_re ? high_re_q[15:0] : limit_re;
    result_q[15:0] <= fits_im ? high_im_q[15:0] : limit_im;
  end

  // transport towards the east edge, then the output register at the pins
  logic [31:0] transport_q;

  always_ff @(posedge clk) begin
    transport_q <= result_q;
    out_data <= transport_q;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_antenna <= '0;
    end else begin
      out_antenna <= antenna_q[ISSUE_TO_OUT-2];
    end
  end

  assign out_valid = valid_q[ISSUE_TO_OUT-1];

endmodule
