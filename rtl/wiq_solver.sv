module wiq_solver
  import wiq_pkg::*;
  import wiq_float_pkg::*;
(
  input  logic                                clk,
  input  logic                                srst_n,

  // inputs are held from start until done
  input  logic                                start,
  input  logic [(2*TAPS-1)*2*ACC_WIDTH-1:0]   corr_c,
  input  logic [TAPS*2*ACC_WIDTH-1:0]         corr_p,
  input  logic [ACC_WIDTH-1:0]                corr_ctt,
  input  logic [3:0]                          delta_shift,
  input  logic [3:0]                          mu_shift,
  input  logic [4:0]                          pivot_shift,
  input  logic [31:0]                         metric_level,
  input  logic [TAPS*32-1:0]                  coef_in,

  output logic                                done,
  output logic [1:0]                          outcome,
  output logic [31:0]                         metric,
  output logic [TAPS*32-1:0]                  coef_out,

  // entries in words of the residual buffer, read data in the third cycle
  output logic                                entry_read,
  output logic [7:0]                          entry_x_word,
  output logic [7:0]                          entry_y_word,
  output logic [7:0]                          entry_z_word,
  output logic                                entry_write,
  output logic [7:0]                          entry_write_word,
  output logic [63:0]                         entry_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                         entry_x_data,
  input  logic [63:0]                         entry_y_data,
  input  logic [63:0]                         entry_z_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // entry n is word n; the reciprocals of the pivots replace c after the normal equations are built,
  // and the metric's two temporaries sit in A before it is built
  localparam int B_BASE = TAPS * TAPS;
  localparam int CF_BASE = B_BASE + TAPS;
  localparam int INV_BASE = CF_BASE;
  localparam int PF_BASE = CF_BASE + 2 * TAPS - 1;
  localparam int CTT_INDEX = PF_BASE + TAPS;
  localparam int PP_INDEX = 0;
  localparam int C2_INDEX = 1;
  localparam int ENTRIES = CTT_INDEX + 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int LOADS = 3 * TAPS;

  // operation kinds; probe and read only fetch an entry for the sequencer
  localparam logic [2:0] KIND_MUL = 3'd0;
  localparam logic [2:0] KIND_LOAD = 3'd1;
  localparam logic [2:0] KIND_DIV = 3'd2;
  localparam logic [2:0] KIND_METRIC = 3'd3;
  localparam logic [2:0] KIND_MUL_ADD = 3'd4;
  localparam logic [2:0] KIND_MUL_SUB = 3'd5;
  localparam logic [2:0] KIND_PROBE = 3'd6;
  localparam logic [2:0] KIND_READ = 3'd7;

  // elimination steps for one pivot
  localparam logic [3:0] ELIM_NORM = 4'd0;
  localparam logic [3:0] ELIM_INVERSE = 4'd1;
  localparam logic [3:0] ELIM_FACTORS = 4'd2;
  localparam logic [3:0] ELIM_ROWS = 4'd3;
  localparam logic [3:0] ELIM_RIGHT = 4'd4;

  localparam logic [1:0] OUTCOME_COMMIT = 2'd0;
  localparam logic [1:0] OUTCOME_CONVERGED = 2'd1;
  localparam logic [1:0] OUTCOME_PIVOT = 2'd2;

  typedef struct packed {
    logic [2:0]             kind;
    logic [INDEX_WIDTH-1:0] dest;
    logic                   z_zero;
    logic                   swap;
  } op_tag_t;

  typedef struct packed {
    op_tag_t                tag;
    logic                   x_conj;
    logic                   y_conj;
    logic                   y_quotient;
    logic                   y_scale;
  } flight_t;

  typedef struct packed {
    op_tag_t                tag;
    logic [INDEX_WIDTH-1:0] x_index;
    logic                   x_conj;
    logic [INDEX_WIDTH-1:0] y_index;
    logic                   y_conj;
    logic                   y_quotient;
    logic                   y_scale;
  } op_t;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_LOAD,
    ST_METRIC,
    ST_DECIDE,
    ST_BUILD,
    ST_PIVOT,
    ST_CHECK,
    ST_ELIM,
    ST_BACK,
    ST_UPDATE,
    ST_DRAIN
  } state_t;

  state_t                  state;
  logic [3:0]              step;
  logic [4:0]              count;
  logic [2:0]              k;
  logic [2:0]              r;
  logic [2:0]              i;
  logic [2:0]              j;
  logic [2:0]              l;
  logic                    building_b;
  logic [TAPS*3-1:0]       row_order;

  logic [ENTRIES-1:0]      pending;
  logic [ENTRIES-1:0]      pending_clear;
  logic                    quotient_pending;
  logic                    divider_finish;
  logic                    metric_ready;

  function automatic logic [INDEX_WIDTH-1:0] a_index(input logic [2:0] row, input logic [2:0] column);
    return INDEX_WIDTH'(row * TAPS + column);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] cf_index(input logic [2:0] row, input logic [2:0] lag);
    return INDEX_WIDTH'(CF_BASE + TAPS - 1 + int'(row) - int'(lag));
  endfunction

  // selects by loop, so no index reaches past the end
  function automatic logic [2:0] row_of(input logic [TAPS*3-1:0] order, input logic [2:0] row);
    logic [2:0] value;
    value = '0;
    for (int n = 0; n < TAPS; n++) begin
      if (row == 3'(n)) begin
        value = order[n*3 +: 3];
      end
    end
    return value;
  endfunction

  function automatic logic pending_of(input logic [ENTRIES-1:0] bits, input logic [INDEX_WIDTH-1:0] index);
    logic value;
    value = 1'b0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (index == INDEX_WIDTH'(n)) begin
        value = bits[n];
      end
    end
    return value;
  endfunction

  // next operation, from the sequencer counters
  logic                    next_valid;
  op_t                     next_op;
  logic [2:0]              metric_term;

  assign metric_term = (step == 4'd1) ? 3'd0 : 3'(step - 4'd2);

  always_comb begin
    next_valid = 1'b0;
    next_op = '0;
    next_op.tag.kind = KIND_MUL;

    case (state)
      ST_LOAD: begin
        next_valid = 1'b1;
        next_op.tag.kind = KIND_LOAD;
        next_op.tag.dest = INDEX_WIDTH'(CF_BASE + count);
      end

      // c2, |c2|^2 to the divider, the |p|^2 terms, recip(c2), metric
      ST_METRIC: begin
        next_valid = 1'b1;
        if (step == 4'd0) begin
          next_op.tag.dest = INDEX_WIDTH'(C2_INDEX);
          next_op.x_index = INDEX_WIDTH'(CTT_INDEX);
          next_op.y_index = INDEX_WIDTH'(CTT_INDEX);
        end else if (step == 4'd2) begin
          next_op.tag.kind = KIND_DIV;
          next_op.x_index = INDEX_WIDTH'(C2_INDEX);
          next_op.y_index = INDEX_WIDTH'(C2_INDEX);
          next_op.y_conj = 1'b1;
        end else if (step == 4'(TAPS + 2)) begin
          next_op.tag.dest = INDEX_WIDTH'(C2_INDEX);
          next_op.tag.swap = 1'b1;
          next_op.x_index = INDEX_WIDTH'(C2_INDEX);
          next_op.y_quotient = 1'b1;
        end else if (step == 4'(TAPS + 3)) begin
          next_op.tag.kind = KIND_METRIC;
          next_op.x_index = INDEX_WIDTH'(PP_INDEX);
          next_op.y_index = INDEX_WIDTH'(C2_INDEX);
        end else begin
          next_op.tag.kind = KIND_MUL_ADD;
          next_op.tag.dest = INDEX_WIDTH'(PP_INDEX);
          next_op.tag.z_zero = (step == 4'd1);
          next_op.x_index = INDEX_WIDTH'(PF_BASE + metric_term);
          next_op.x_conj = 1'b1;
          next_op.y_index = INDEX_WIDTH'(PF_BASE + metric_term);
        end
      end

      // normal equations, then the loading on the diagonal
      ST_BUILD: begin
        next_valid = 1'b1;
        next_op.tag.kind = KIND_MUL_ADD;
        next_op.tag.z_zero = (l == 3'd0);
        if (l == 3'(TAPS)) begin
          next_op.tag.dest = a_index(i, i);
          next_op.x_index = INDEX_WIDTH'(CTT_INDEX);
          next_op.y_index = INDEX_WIDTH'(CTT_INDEX);
          next_op.y_scale = 1'b1;
        end else if (!building_b) begin
          next_op.tag.dest = a_index(i, j);
          next_op.x_index = cf_index(i, l);
          next_op.x_conj = 1'b1;
          next_op.y_index = cf_index(j, l);
        end else begin
          next_op.tag.dest = INDEX_WIDTH'(B_BASE + i);
          next_op.x_index = cf_index(i, l);
          next_op.x_conj = 1'b1;
          next_op.y_index = INDEX_WIDTH'(PF_BASE + l);
        end
      end

      ST_PIVOT: begin
        next_valid = 1'b1;
        next_op.tag.kind = KIND_PROBE;
        next_op.tag.dest = INDEX_WIDTH'(r);
        next_op.x_index = a_index(row_of(row_order, r), k);
      end

      // reciprocal of the pivot, factors, row updates
      ST_ELIM: begin
        next_valid = 1'b1;
        case (step)
          ELIM_NORM: begin
            next_op.tag.kind = KIND_DIV;
            next_op.x_index = a_index(row_of(row_order, k), k);
            next_op.y_index = a_index(row_of(row_order, k), k);
            next_op.y_conj = 1'b1;
          end
          ELIM_INVERSE: begin
            next_op.tag.dest = INDEX_WIDTH'(INV_BASE + k);
            next_op.tag.swap = 1'b1;
            next_op.x_index = a_index(row_of(row_order, k), k);
            next_op.y_quotient = 1'b1;
          end
          ELIM_FACTORS: begin
            next_op.tag.dest = a_index(row_of(row_order, r), k);
            next_op.x_index = a_index(row_of(row_order, r), k);
            next_op.y_index = INDEX_WIDTH'(INV_BASE + k);
          end
          ELIM_ROWS: begin
            next_op.tag.kind = KIND_MUL_SUB;
            next_op.tag.dest = a_index(row_of(row_order, r), j);
            next_op.x_index = a_index(row_of(row_order, r), k);
            next_op.y_index = a_index(row_of(row_order, k), j);
          end
          default: begin
            next_op.tag.kind = KIND_MUL_SUB;
            next_op.tag.dest = INDEX_WIDTH'(B_BASE + row_of(row_order, r));
            next_op.x_index = a_index(row_of(row_order, r), k);
            next_op.y_index = INDEX_WIDTH'(B_BASE + row_of(row_order, k));
          end
        endcase
      end

      // back substitution, g[k] kept where b[k] was
      ST_BACK: begin
        next_valid = 1'b1;
        next_op.tag.dest = INDEX_WIDTH'(B_BASE + row_of(row_order, k));
        if (j == 3'(TAPS)) begin
          next_op.x_index = INDEX_WIDTH'(B_BASE + row_of(row_order, k));
          next_op.y_index = INDEX_WIDTH'(INV_BASE + k);
        end else begin
          next_op.tag.kind = KIND_MUL_SUB;
          next_op.x_index = a_index(row_of(row_order, k), j);
          next_op.y_index = INDEX_WIDTH'(B_BASE + row_of(row_order, j));
        end
      end

      ST_UPDATE: begin
        next_valid = 1'b1;
        next_op.tag.kind = KIND_READ;
        next_op.tag.dest = INDEX_WIDTH'(count);
        next_op.x_index = INDEX_WIDTH'(B_BASE + row_of(row_order, count[2:0]));
      end

      default: begin
      end
    endcase
  end

  // issue phase: an operation leaves the op register only in every second
  // cycle and reads in the next, and every result is written in an issue
  // phase cycle, so a read and a write never meet
  logic                    issue_phase;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      issue_phase <= 1'b0;
    end else begin
      issue_phase <= !issue_phase;
    end
  end

  // operation register; an operation waits here until its operands and destination are written
  logic                    op_valid;
  op_t                     op;
  logic                    x_used;
  logic                    y_used;
  logic                    dest_used;
  logic                    accumulate;
  logic [ENTRIES-1:0]      pending_now;
  logic                    quotient_now;
  logic [1:0]              accumulate_issued;
  logic                    write_clash;
  logic                    stall;
  logic                    issue_fire;
  logic                    take;

  assign x_used = (op.tag.kind != KIND_LOAD);
  assign y_used = (op.tag.kind != KIND_LOAD) && (op.tag.kind != KIND_PROBE) && (op.tag.kind != KIND_READ);
  assign accumulate = (op.tag.kind == KIND_MUL_ADD) || (op.tag.kind == KIND_MUL_SUB);
  assign dest_used = (op.tag.kind == KIND_MUL) || (op.tag.kind == KIND_LOAD) || accumulate;

  // a word whose write is requested in this cycle may be read from the next,
  // because the buffer takes requests in order and the write reaches the
  // array one edge before the read
  assign pending_now = pending & ~pending_clear;
  assign quotient_now = quotient_pending && !divider_finish;

  // a product is written 10 cycles after issue and a sum 14, so a product
  // issued two slots after a sum would take its write cycle
  assign write_clash = ((op.tag.kind == KIND_MUL) || (op.tag.kind == KIND_LOAD)) && accumulate_issued[1];

  assign stall = (x_used && pending_of(pending_now, op.x_index))
              || (y_used && (op.y_quotient ? quotient_now : pending_of(pending_now, op.y_index)))
              || (dest_used && pending_of(pending_now, op.tag.dest))
              || write_clash;
  assign issue_fire = op_valid && issue_phase && !stall;
  assign take = next_valid && (!op_valid || issue_fire);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      op_valid <= 1'b0;
      accumulate_issued <= '0;
    end else begin
      if (!op_valid || issue_fire) begin
        op_valid <= next_valid;
      end
      if (issue_phase) begin
        accumulate_issued <= {accumulate_issued[0], issue_fire && accumulate};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      op <= next_op;
    end
  end

  // read request, then three cycles to the data
  logic [3:0]              flight_valid;
  flight_t                 flight [4];
  logic                    operand_valid;
  flight_t                 operand;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      flight_valid <= '0;
      entry_read <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[2:0], issue_fire};
      entry_read <= issue_fire && x_used;
    end
  end

  always_ff @(posedge clk) begin
    entry_x_word <= 8'(op.x_index);
    entry_y_word <= 8'(op.y_index);
    entry_z_word <= 8'(op.tag.dest);
    flight[0] <= '{tag: op.tag, x_conj: op.x_conj, y_conj: op.y_conj, y_quotient: op.y_quotient, y_scale: op.y_scale};
    for (int n = 1; n < 4; n++) begin
      flight[n] <= flight[n-1];
    end
  end

  assign operand_valid = flight_valid[3];
  assign operand = flight[3];

  // operands
  float_t                        x_entry;
  float_t                        y_entry;
  float_t                        z_entry;
  logic signed [MANT_WIDTH-1:0]  x_re;
  logic signed [MANT_WIDTH-1:0]  x_im;
  logic signed [EXP_WIDTH:0]     x_e;
  logic signed [MANT_WIDTH:0]    y_re;
  logic signed [MANT_WIDTH:0]    y_im;
  logic signed [EXP_WIDTH+1:0]   y_e;
  logic [MANT_WIDTH-1:0]         quotient;
  logic signed [EXP_WIDTH+1:0]   quotient_e;
  logic signed [EXP_WIDTH+1:0]   scale_e;

  assign x_entry = float_t'(entry_x_data[$bits(float_t)-1:0]);
  assign y_entry = float_t'(entry_y_data[$bits(float_t)-1:0]);
  assign z_entry = float_t'(entry_z_data[$bits(float_t)-1:0]);

  // x takes the normalized conjugate, which drops a bit of re when im is -2^23
  always_comb begin
    x_re = x_entry.re;
    x_im = x_entry.im;
    x_e = (EXP_WIDTH+1)'(x_entry.e);
    if (operand.x_conj) begin
      if (x_entry.im == {1'b1, {(MANT_WIDTH-1){1'b0}}}) begin
        x_re = x_entry.re >>> 1;
        x_im = {2'b01, {(MANT_WIDTH-2){1'b0}}};
        x_e = (EXP_WIDTH+1)'(x_entry.e + 1);
      end else begin
        x_im = -x_entry.im;
      end
    end
  end

  // y takes the exact conjugate, the quotient as (0, q), or c_tt scaled by 2^-delta_shift
  assign scale_e = operand.y_scale ? (EXP_WIDTH+2)'({delta_shift, 1'b0}) : '0;

  always_comb begin
    y_re = (MANT_WIDTH+1)'(y_entry.re);
    y_im = (MANT_WIDTH+1)'(y_entry.im);
    y_e = (EXP_WIDTH+2)'(y_entry.e) - scale_e;
    if (operand.y_quotient) begin
      y_re = '0;
      y_im = {1'b0, quotient};
      y_e = quotient_e;
    end else if (operand.y_conj) begin
      y_im = -(MANT_WIDTH+1)'(y_entry.im);
    end
  end

  // multiplier
  logic                            mul_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  op_tag_t                         m1_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                            load;
  logic [INDEX_WIDTH-1:0]          load_slot;
  logic signed [PRODUCT_WIDTH-1:0] load_re;
  logic signed [PRODUCT_WIDTH-1:0] load_im;
  logic                            mul_active;
  logic                            p_valid;
  op_tag_t                         p_tag;
  float_t                          p_value;

  assign mul_valid = operand_valid && (operand.tag.kind != KIND_PROBE) && (operand.tag.kind != KIND_READ);
  assign load = (m1_tag.kind == KIND_LOAD);
  assign load_slot = m1_tag.dest - INDEX_WIDTH'(CF_BASE);

  always_comb begin
    load_re = PRODUCT_WIDTH'({1'b0, corr_ctt});
    load_im = '0;
    for (int n = 0; n < 2 * TAPS - 1; n++) begin
      if (load_slot == INDEX_WIDTH'(n)) begin
        load_re = PRODUCT_WIDTH'($signed(corr_c[n*2*ACC_WIDTH+ACC_WIDTH +: ACC_WIDTH]));
        load_im = PRODUCT_WIDTH'($signed(corr_c[n*2*ACC_WIDTH +: ACC_WIDTH]));
      end
    end
    for (int n = 0; n < TAPS; n++) begin
      if (load_slot == INDEX_WIDTH'(2 * TAPS - 1 + n)) begin
        load_re = PRODUCT_WIDTH'($signed(corr_p[n*2*ACC_WIDTH+ACC_WIDTH +: ACC_WIDTH]));
        load_im = PRODUCT_WIDTH'($signed(corr_p[n*2*ACC_WIDTH +: ACC_WIDTH]));
      end
    end
  end

  wiq_float_mul #(
    .TAG_WIDTH ($bits(op_tag_t))
  ) u_mul (
    .clk       (clk),
    .srst_n    (srst_n),
    .in_valid  (mul_valid),
    .in_tag    (operand.tag),
    .x_re      (x_re),
    .x_im      (x_im),
    .x_e       (x_e),
    .y_re      (y_re),
    .y_im      (y_im),
    .y_e       (y_e),
    .m1_tag    (m1_tag),
    .load      (load),
    .load_re   (load_re),
    .load_im   (load_im),
    .active    (mul_active),
    .out_valid (p_valid),
    .out_tag   (p_tag),
    .out_value (p_value)
  );

  // the accumulator, read at issue, is carried to the adder in two-cycle
  // steps; its word stays pending from issue to write, so it cannot change on
  // the way. the first term of a sum reads a word never written, so z is
  // cleared here before any arithmetic sees it
  float_t                          z_carry [3];

  always_ff @(posedge clk) begin
    if (issue_phase) begin
      if (operand_valid && ((operand.tag.kind == KIND_MUL_ADD) || (operand.tag.kind == KIND_MUL_SUB))
          && !operand.tag.z_zero) begin
        z_carry[0] <= z_entry;
      end else begin
        z_carry[0] <= '0;
      end
      z_carry[1] <= z_carry[0];
      z_carry[2] <= z_carry[1];
    end
  end

  // adder
  logic                            add_valid;
  logic                            add_active;
  logic                            s_valid;
  logic [INDEX_WIDTH-1:0]          s_dest;
  float_t                          s_value;

  assign add_valid = p_valid && ((p_tag.kind == KIND_MUL_ADD) || (p_tag.kind == KIND_MUL_SUB));

  wiq_float_add #(
    .TAG_WIDTH (INDEX_WIDTH)
  ) u_add (
    .clk       (clk),
    .srst_n    (srst_n),
    .in_valid  (add_valid),
    .in_tag    (p_tag.dest),
    .subtract  (p_tag.kind == KIND_MUL_SUB),
    .z_zero    (p_tag.z_zero),
    .z         (z_carry[2]),
    .p         (p_value),
    .active    (add_active),
    .out_valid (s_valid),
    .out_tag   (s_dest),
    .out_value (s_value)
  );

  // reciprocal
  logic                            divider_start;
  logic                            divider_busy;

  assign divider_start = p_valid && (p_tag.kind == KIND_DIV);

  wiq_reciprocal u_reciprocal (
    .clk        (clk),
    .srst_n     (srst_n),
    .start      (divider_start),
    .divisor    (p_value.re[MANT_WIDTH-2:0]),
    .divisor_e  (p_value.e),
    .busy       (divider_busy),
    .finish     (divider_finish),
    .quotient   (quotient),
    .quotient_e (quotient_e)
  );

  // entry writes, products and sums in turn
  logic                            product_write;
  float_t                          product_value;
  logic [ENTRIES-1:0]              pending_set;

  assign product_write = p_valid && ((p_tag.kind == KIND_MUL) || (p_tag.kind == KIND_LOAD));

  // a reciprocal is formed as a (0, q) = (-im q, re q), so its parts are swapped back here
  always_comb begin
    product_value = p_value;
    if (p_tag.swap) begin
      product_value.re = p_value.im;
      product_value.im = p_value.re;
    end
  end

  assign entry_write = product_write || s_valid;
  assign entry_write_word = 8'(s_valid ? s_dest : p_tag.dest);
  assign entry_write_data = 64'(s_valid ? s_value : product_value);

  always_comb begin
    for (int n = 0; n < ENTRIES; n++) begin
      pending_set[n] = issue_fire && dest_used && (op.tag.dest == INDEX_WIDTH'(n));
      pending_clear[n] = (product_write && (p_tag.dest == INDEX_WIDTH'(n)))
                      || (s_valid && (s_dest == INDEX_WIDTH'(n)));
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending <= '0;
      quotient_pending <= 1'b0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
      if (issue_fire && (op.tag.kind == KIND_DIV)) begin
        quotient_pending <= 1'b1;
      end else if (divider_finish) begin
        quotient_pending <= 1'b0;
      end
    end
  end

  // metric, |p|^2 / c_tt^2 with 24 fraction bits
  logic                         ratio_valid;
  logic signed [MANT_WIDTH-1:0] ratio_re;
  logic signed [EXP_WIDTH+1:0] metric_shift;
  logic [31:0]                 metric_value;
  logic [55:0]                 metric_wide;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ratio_valid <= 1'b0;
    end else begin
      ratio_valid <= p_valid && (p_tag.kind == KIND_METRIC);
    end
  end

  always_ff @(posedge clk) begin
    ratio_re <= p_value.re;
    metric_shift <= (EXP_WIDTH+2)'(p_value.e) + (EXP_WIDTH+2)'(24);
  end

  assign metric_wide = 56'(ratio_re[MANT_WIDTH-2:0]) << metric_shift[5:0];

  always_comb begin
    if (ratio_re[MANT_WIDTH-1] || (ratio_re == '0)) begin
      metric_value = '0;
    end else if (metric_shift >= 0) begin
      if ((metric_shift > 31) || (metric_wide[55:32] != '0)) begin
        metric_value = '1;
      end else begin
        metric_value = metric_wide[31:0];
      end
    end else if (metric_shift < -(EXP_WIDTH+2)'(MANT_WIDTH - 1)) begin
      metric_value = '0;
    end else begin
      metric_value = 32'(ratio_re[MANT_WIDTH-2:0] >> (-metric_shift));
    end
  end

  always_ff @(posedge clk) begin
    if (ratio_valid) begin
      metric <= metric_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      metric_ready <= 1'b0;
    end else if (start && (state == ST_IDLE)) begin
      metric_ready <= 1'b0;
    end else if (ratio_valid) begin
      metric_ready <= 1'b1;
    end
  end

  // pivot search: size is zero first, then exponent, then the larger part
  logic                        probe_valid;
  logic [2:0]                  probe_row;
  logic                        probe_zero;
  logic signed [EXP_WIDTH-1:0] probe_e;
  logic [MANT_WIDTH-1:0]       probe_magnitude;
  logic [MANT_WIDTH-1:0]       magnitude_re;
  logic [MANT_WIDTH-1:0]       magnitude_im;
  logic                        probe_larger;
  logic                        best_zero;
  logic signed [EXP_WIDTH-1:0] best_e;
  logic [MANT_WIDTH-1:0]       best_magnitude;
  logic [2:0]                  best_row;
  logic signed [EXP_WIDTH-1:0] first_e;
  logic [MANT_WIDTH-1:0]       first_magnitude;
  logic signed [EXP_WIDTH+1:0] raised_e;
  logic                        pivot_small;

  assign magnitude_re = x_entry.re[MANT_WIDTH-1] ? MANT_WIDTH'(-x_entry.re) : MANT_WIDTH'(x_entry.re);
  assign magnitude_im = x_entry.im[MANT_WIDTH-1] ? MANT_WIDTH'(-x_entry.im) : MANT_WIDTH'(x_entry.im);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= operand_valid && (operand.tag.kind == KIND_PROBE);
    end
  end

  always_ff @(posedge clk) begin
    probe_row <= operand.tag.dest[2:0];
    probe_zero <= (x_entry.re == '0) && (x_entry.im == '0);
    probe_e <= x_entry.e;
    probe_magnitude <= (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
  end

  assign probe_larger = !probe_zero
                     && (best_zero || (probe_e > best_e) || ((probe_e == best_e) && (probe_magnitude > best_magnitude)));

  // the first row with the largest size wins
  always_ff @(posedge clk) begin
    if (probe_valid && ((probe_row == k) || probe_larger)) begin
      best_zero <= probe_zero;
      best_e <= probe_e;
      best_magnitude <= probe_magnitude;
      best_row <= probe_row;
    end
    if ((state == ST_CHECK) && (k == 3'd0)) begin
      first_e <= best_e;
      first_magnitude <= best_magnitude;
    end
  end

  assign raised_e = (EXP_WIDTH+2)'(best_e) + (EXP_WIDTH+2)'({1'b0, pivot_shift});
  assign pivot_small = (raised_e < (EXP_WIDTH+2)'(first_e))
                    || ((raised_e == (EXP_WIDTH+2)'(first_e)) && (best_magnitude < first_magnitude));

  // coefficient update: step mu g clamped to 2^20, then w - step saturated
  function automatic logic signed [MANT_WIDTH:0] step_of(input logic signed [MANT_WIDTH-1:0] v,
                                                         input logic signed [EXP_WIDTH+1:0] shift);
    logic signed [MANT_WIDTH+20:0] wide;
    if (shift > 20) begin
      if (v > 0) begin
        return 25'sd1048576;
      end else if (v < 0) begin
        return -25'sd1048576;
      end
      return '0;
    end else if (shift >= 0) begin
      wide = (MANT_WIDTH+21)'(v) <<< shift[4:0];
      if (wide > 45'sd1048576) begin
        return 25'sd1048576;
      end else if (wide < -45'sd1048576) begin
        return -25'sd1048576;
      end
      return (MANT_WIDTH+1)'(wide);
    end else if (shift < -(EXP_WIDTH+2)'(MANT_WIDTH - 1)) begin
      return v[MANT_WIDTH-1] ? -25'sd1 : 25'sd0;
    end
    return (MANT_WIDTH+1)'(v >>> (-shift));
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] w, input logic signed [MANT_WIDTH:0] step_value);
    logic signed [MANT_WIDTH+1:0] difference;
    difference = (MANT_WIDTH+2)'($signed(w)) - (MANT_WIDTH+2)'(step_value);
    if (difference > 26'sd32767) begin
      return 16'h7fff;
    end else if (difference < -26'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  logic                        read_valid;
  logic [2:0]                  read_tap;
  logic signed [MANT_WIDTH-1:0] read_re;
  logic signed [MANT_WIDTH-1:0] read_im;
  logic signed [EXP_WIDTH+1:0] read_shift;
  logic                        step_valid;
  logic [2:0]                  step_tap;
  logic signed [MANT_WIDTH:0]  step_re;
  logic signed [MANT_WIDTH:0]  step_im;
  logic [31:0]                 step_old;
  logic [31:0]                 read_old;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      read_valid <= operand_valid && (operand.tag.kind == KIND_READ);
      step_valid <= read_valid;
    end
  end

  always_comb begin
    read_old = '0;
    for (int n = 0; n < TAPS; n++) begin
      if (read_tap == 3'(n)) begin
        read_old = coef_in[n*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_tap <= operand.tag.dest[2:0];
    read_re <= x_entry.re;
    read_im <= x_entry.im;
    read_shift <= (EXP_WIDTH+2)'(x_entry.e) + (EXP_WIDTH+2)'(15) - (EXP_WIDTH+2)'({1'b0, mu_shift});
    step_tap <= read_tap;
    step_re <= step_of(read_re, read_shift);
    step_im <= step_of(read_im, read_shift);
    step_old <= read_old;
    if (start && (state == ST_IDLE)) begin
      coef_out <= coef_in;
    end else if (step_valid) begin
      for (int n = 0; n < TAPS; n++) begin
        if (step_tap == 3'(n)) begin
          coef_out[n*32 +: 32] <= {saturate(step_old[31:16], step_re), saturate(step_old[15:0], step_im)};
        end
      end
    end
  end

  // sequencer
  logic                        quiet;

  assign quiet = !op_valid && (flight_valid == '0) && !mul_active && !add_active && !divider_busy
              && !probe_valid && !read_valid && !step_valid && !ratio_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= ST_IDLE;
      done <= 1'b0;
      outcome <= OUTCOME_COMMIT;
    end else begin
      done <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_LOAD;
            outcome <= OUTCOME_COMMIT;
          end
        end

        ST_LOAD: begin
          if (take && (count == 5'd0)) begin
            state <= ST_METRIC;
          end
        end

        ST_METRIC: begin
          if (take && (step == 4'(TAPS + 3))) begin
            state <= ST_DECIDE;
          end
        end

        ST_DECIDE: begin
          if (metric_ready) begin
            if (metric < metric_level) begin
              outcome <= OUTCOME_CONVERGED;
              state <= ST_DRAIN;
            end else begin
              state <= ST_BUILD;
            end
          end
        end

        ST_BUILD: begin
          if (take && (l == 3'(TAPS)) && (i == 3'(TAPS - 1))) begin
            state <= ST_PIVOT;
          end
        end

        ST_PIVOT: begin
          if (take && (r == 3'(TAPS - 1))) begin
            state <= ST_CHECK;
          end
        end

        ST_CHECK: begin
          if (!op_valid && (flight_valid == '0) && !probe_valid) begin
            if (best_zero || ((k != 3'd0) && pivot_small)) begin
              outcome <= OUTCOME_PIVOT;
              state <= ST_DRAIN;
            end else begin
              state <= ST_ELIM;
            end
          end
        end

        ST_ELIM: begin
          if (take) begin
            if ((step == ELIM_INVERSE) && (k == 3'(TAPS - 1))) begin
              state <= ST_BACK;
            end else if ((step == ELIM_RIGHT) && (r == 3'(TAPS - 1))) begin
              state <= ST_PIVOT;
            end
          end
        end

        ST_BACK: begin
          if (take && (j == 3'(TAPS)) && (k == 3'd0)) begin
            state <= ST_UPDATE;
          end
        end

        ST_UPDATE: begin
          if (take && (count == 5'(TAPS - 1))) begin
            state <= ST_DRAIN;
          end
        end

        // drain, and any unused code
        default: begin
          if (quiet) begin
            done <= 1'b1;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // loop counters
  always_ff @(posedge clk) begin
    case (state)
      ST_IDLE: begin
        count <= 5'(LOADS - 1);
        step <= 4'd0;
        for (int n = 0; n < TAPS; n++) begin
          row_order[n*3 +: 3] <= 3'(n);
        end
      end

      ST_LOAD: begin
        if (take) begin
          count <= count - 5'd1;
        end
      end

      ST_METRIC: begin
        if (take) begin
          step <= step + 4'd1;
        end
        l <= 3'd0;
        i <= 3'd0;
        j <= 3'd0;
        building_b <= 1'b0;
      end

      ST_BUILD: begin
        if (take) begin
          if (l == 3'(TAPS)) begin
            i <= i + 3'd1;
          end else if (!building_b) begin
            if (j == 3'(TAPS - 1)) begin
              j <= 3'd0;
              if (i == 3'(TAPS - 1)) begin
                i <= 3'd0;
                building_b <= 1'b1;
              end else begin
                i <= i + 3'd1;
              end
            end else begin
              j <= j + 3'd1;
            end
          end else begin
            if (i == 3'(TAPS - 1)) begin
              i <= 3'd0;
              building_b <= 1'b0;
              l <= l + 3'd1;
            end else begin
              i <= i + 3'd1;
            end
          end
        end
        k <= 3'd0;
        r <= 3'd0;
      end

      ST_PIVOT: begin
        if (take && (r != 3'(TAPS - 1))) begin
          r <= r + 3'd1;
        end
        step <= ELIM_NORM;
      end

      ST_CHECK: begin
        if (!op_valid && (flight_valid == '0) && !probe_valid) begin
          for (int n = 0; n < TAPS; n++) begin
            if (k == 3'(n)) begin
              row_order[n*3 +: 3] <= row_of(row_order, best_row);
            end
            if (best_row == 3'(n)) begin
              row_order[n*3 +: 3] <= row_of(row_order, k);
            end
          end
        end
      end

      ST_ELIM: begin
        if (take) begin
          case (step)
            ELIM_NORM: begin
              step <= ELIM_INVERSE;
            end
            ELIM_INVERSE: begin
              step <= ELIM_FACTORS;
              r <= k + 3'd1;
              j <= 3'(TAPS);
            end
            ELIM_FACTORS: begin
              if (r == 3'(TAPS - 1)) begin
                step <= ELIM_ROWS;
                r <= k + 3'd1;
                j <= k + 3'd1;
              end else begin
                r <= r + 3'd1;
              end
            end
            ELIM_ROWS: begin
              if (r == 3'(TAPS - 1)) begin
                r <= k + 3'd1;
                if (j == 3'(TAPS - 1)) begin
                  step <= ELIM_RIGHT;
                end else begin
                  j <= j + 3'd1;
                end
              end else begin
                r <= r + 3'd1;
              end
            end
            default: begin
              if (r == 3'(TAPS - 1)) begin
                k <= k + 3'd1;
                r <= k + 3'd1;
              end else begin
                r <= r + 3'd1;
              end
            end
          endcase
        end
      end

      ST_BACK: begin
        if (take) begin
          if (j == 3'(TAPS)) begin
            k <= k - 3'd1;
            j <= k;
          end else begin
            j <= j + 3'd1;
          end
        end
        count <= 5'd0;
      end

      ST_UPDATE: begin
        if (take) begin
          count <= count + 5'd1;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
