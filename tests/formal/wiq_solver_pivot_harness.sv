module wiq_solver_pivot_harness
  import wiq_pkg::*;
(
  input  logic                                clk,
  input  logic                                srst_n,
  input  logic                                start,
  input  logic [(2*TAPS-1)*2*ACC_WIDTH-1:0]   corr_c,
  input  logic [TAPS*2*ACC_WIDTH-1:0]         corr_p,
  input  logic [ACC_WIDTH-1:0]                corr_ctt,
  input  logic [3:0]                          delta_shift,
  input  logic [3:0]                          mu_shift,
  input  logic [4:0]                          pivot_shift,
  input  logic [31:0]                         metric_level,
  input  logic [TAPS*32-1:0]                  coef_in,

  // what the three SRAMs return, free in every cycle
  input  logic [3*64-1:0]                     array_data,

  output logic                                done,
  output logic [1:0]                          outcome,
  output logic [31:0]                         metric,
  output logic [TAPS*32-1:0]                  coef_out
);

  logic        entry_read;
  logic [7:0]  entry_x_word;
  logic [7:0]  entry_y_word;
  logic [7:0]  entry_z_word;
  logic        entry_write;
  logic [7:0]  entry_write_word;
  logic [63:0] entry_write_data;
  logic [63:0] entry_x_data;
  logic [63:0] entry_y_data;
  logic [63:0] entry_z_data;

  wiq_solver u_solver (
    .clk              (clk),
    .srst_n           (srst_n),
    .start            (start),
    .corr_c           (corr_c),
    .corr_p           (corr_p),
    .corr_ctt         (corr_ctt),
    .delta_shift      (delta_shift),
    .mu_shift         (mu_shift),
    .pivot_shift      (pivot_shift),
    .metric_level     (metric_level),
    .coef_in          (coef_in),
    .done             (done),
    .outcome          (outcome),
    .metric           (metric),
    .coef_out         (coef_out),
    .entry_read       (entry_read),
    .entry_x_word     (entry_x_word),
    .entry_y_word     (entry_y_word),
    .entry_z_word     (entry_z_word),
    .entry_write      (entry_write),
    .entry_write_word (entry_write_word),
    .entry_write_data (entry_write_data),
    .entry_x_data     (entry_x_data),
    .entry_y_data     (entry_y_data),
    .entry_z_data     (entry_z_data)
  );

  // SRAMs 0 to 2 with the buffer's timing: a request is registered, reaches
  // the array on the next edge, and its data leaves the read register in the
  // third cycle and stays there until the next read. What the array returns
  // is a free input, which covers every content the SRAMs can hold, their
  // unknown words included
  logic        request_read;
  logic        array_read;
  logic [3*64-1:0] read_q;

  always_ff @(posedge clk) begin
    request_read <= entry_read;
    array_read <= request_read;
  end

  always_ff @(posedge clk) begin
    if (array_read) begin
      read_q <= array_data;
    end
  end

  assign entry_x_data = read_q[63:0];
  assign entry_y_data = read_q[127:64];
  assign entry_z_data = read_q[191:128];

endmodule
