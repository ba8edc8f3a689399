module wiq_correlator
  import wiq_pkg::*;
(
  input  logic                              clk,
  input  logic                              srst_n,

  // pass 1: c[0..T-1] and c_tt, pass 2: c[-1..-(T-1)], pass 3: p[0..T-1]
  input  logic [1:0]                        pass,
  input  logic                              pass_start,
  output logic                              pass_done,

  // buffer words, one sample of each taken a cycle
  input  logic                              stream_valid,
  input  logic                              stream_high,
  input  logic                              stream_last,
  input  logic [63:0]                       reference_word,
  input  logic [63:0]                       raw_word,
  input  logic [63:0]                       residual_word,

  output logic [(2*TAPS-1)*2*ACC_WIDTH-1:0] corr_c,
  output logic [TAPS*2*ACC_WIDTH-1:0]       corr_p,
  output logic [ACC_WIDTH-1:0]              corr_ctt
);

  // pass settings from flops; a pass changes at least five cycles ahead of
  // its first sample
  logic conj_q;
  logic swap_q;
  logic residual_q;

  always_ff @(posedge clk) begin
    conj_q     <= (pass != 2'd3);
    swap_q     <= (pass != 2'd1);
    residual_q <= (pass == 2'd3);
  end

  // sample registers
  logic [31:0] reference_q;
  logic [31:0] signal_q;
  logic [63:0] signal_word;

  assign signal_word = residual_q ? residual_word : raw_word;

  always_ff @(posedge clk) begin
    reference_q <= stream_high ? reference_word[63:32] : reference_word[31:0];
    signal_q    <= stream_high ? signal_word[63:32] : signal_word[31:0];
  end

  // stage valids
  logic valid_sample_q;
  logic valid_operand_q;
  logic valid_product_q;
  logic last_sample_q;
  logic last_operand_q;
  logic last_product_q;
  logic last_term_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_sample_q  <= 1'b0;
      valid_operand_q <= 1'b0;
      valid_product_q <= 1'b0;
      last_sample_q   <= 1'b0;
      last_operand_q  <= 1'b0;
      last_product_q  <= 1'b0;
      last_term_q     <= 1'b0;
      pass_done       <= 1'b0;
    end else begin
      valid_sample_q  <= stream_valid;
      valid_operand_q <= valid_sample_q;
      valid_product_q <= valid_operand_q;
      last_sample_q   <= stream_valid & stream_last;
      last_operand_q  <= last_sample_q;
      last_product_q  <= last_operand_q;
      last_term_q     <= last_product_q;
      pass_done       <= last_term_q;
    end
  end

  // delay line of the lagged stream, zero outside the block
  logic [31:0] shared;
  logic [31:0] lagged;
  logic [31:0] delay_q [TAPS];

  assign shared = swap_q ? signal_q : reference_q;
  assign lagged = swap_q ? reference_q : signal_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int k = 0; k < TAPS; k++) begin
        delay_q[k] <= '0;
      end
    end else begin
      delay_q[0] <= valid_sample_q ? lagged : 32'd0;
      for (int k = 1; k < TAPS; k++) begin
        delay_q[k] <= delay_q[k-1];
      end
    end
  end

  // lanes
  logic signed [ACC_WIDTH-1:0] acc_re [TAPS];
  logic signed [ACC_WIDTH-1:0] acc_im [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_lane
    wiq_correlator_lane u_lane (
      .clk        (clk),
      .conj       (conj_q),
      .swap       (swap_q),
      .shared     (shared),
      .delayed    (delay_q[k]),
      .clear      (pass_start),
      .valid      (valid_operand_q),
      .acc_re     (acc_re[k]),
      .acc_im     (acc_im[k])
    );
  end

  // reference power
  logic [15:0] power_i_q;
  logic [15:0] power_q_q;
  logic [32:0] rows_power [2];
  logic [32:0] rows_power_q [2];
  logic [32:0] power_term_q;
  logic [ACC_WIDTH-1:0] power_acc_q;

  always_ff @(posedge clk) begin
    power_i_q <= reference_q[31:16];
    power_q_q <= reference_q[15:0];
  end

  wiq_correlator_product u_power (
    .first_multiplicand  (power_i_q),
    .first_multiplier    (power_i_q),
    .first_negative      (1'b0),
    .second_multiplicand (power_q_q),
    .second_multiplier   (power_q_q),
    .second_negative     (1'b0),
    .sum_row             (rows_power[0]),
    .carry_row           (rows_power[1])
  );

  // the sum of two squares is at most 2^31, so it stays positive in 33 bits
  always_ff @(posedge clk) begin
    rows_power_q <= rows_power;
    power_term_q <= (valid_product_q && pass == 2'd1) ? rows_power_q[0] + rows_power_q[1] : 33'd0;
  end

  always_ff @(posedge clk) begin
    if (pass_start && pass == 2'd1) begin
      power_acc_q <= '0;
    end else begin
      power_acc_q <= power_acc_q + ACC_WIDTH'(power_term_q);
    end
  end

  // results of the first two passes
  logic [2*ACC_WIDTH-1:0] lag_q [TAPS];
  logic [2*ACC_WIDTH-1:0] lead_q [1:TAPS-1];

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (pass_done && pass == 2'd1) begin
        lag_q[k] <= {acc_re[k], acc_im[k]};
      end
    end
    for (int k = 1; k < TAPS; k++) begin
      if (pass_done && pass == 2'd2) begin
        lead_q[k] <= {acc_re[k], acc_im[k]};
      end
    end
  end

  // c[m] at index m + T - 1, p[l] stays in the lane accumulators
  for (genvar k = 0; k < TAPS; k++) begin : g_result
    assign corr_c[(TAPS-1+k)*2*ACC_WIDTH +: 2*ACC_WIDTH] = lag_q[k];
    if (k > 0) begin : g_lead
      assign corr_c[(TAPS-1-k)*2*ACC_WIDTH +: 2*ACC_WIDTH] = lead_q[k];
    end
    assign corr_p[k*2*ACC_WIDTH +: 2*ACC_WIDTH] = {acc_re[k], acc_im[k]};
  end

  assign corr_ctt = power_acc_q;

endmodule
