module wiq_solver
  import wiq_pkg::*;
  import estimator_bench_pkg::*;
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

  output logic                                done,
  output logic [1:0]                          outcome,
  output logic [31:0]                         metric,
  output logic [TAPS*32-1:0]                  coef_out,

  // the stand-in keeps no entries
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

  assign entry_read = 1'b0;
  assign entry_x_word = '0;
  assign entry_y_word = '0;
  assign entry_z_word = '0;
  assign entry_write = 1'b0;
  assign entry_write_word = '0;
  assign entry_write_data = '0;

  // answers after a fixed delay; each tap moves by (k+1) in both parts
  int   remaining;
  logic busy;
  logic [(2*TAPS-1)*2*ACC_WIDTH+TAPS*2*ACC_WIDTH+ACC_WIDTH+13+32+TAPS*32-1:0] held;
  logic [(2*TAPS-1)*2*ACC_WIDTH+TAPS*2*ACC_WIDTH+ACC_WIDTH+13+32+TAPS*32-1:0] inputs;

  assign inputs = {corr_c, corr_p, corr_ctt, delta_shift, mu_shift, pivot_shift, metric_level, coef_in};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        remaining <= solver_delay;
        held <= inputs;
        solver_starts <= solver_starts + 1;
      end else if (busy) begin
        if (inputs !== held) begin
          $error("solver inputs changed between start and done");
        end
        if (remaining == 0) begin
          busy <= 1'b0;
          done <= 1'b1;
          outcome <= (solver_plan.size() > 0) ? 2'(solver_plan.pop_front()) : 2'd0;
          metric <= 32'h1000 + 32'(solver_starts);
          for (int k = 0; k < TAPS; k++) begin
            coef_out[k*32 +: 32] <= coef_in[k*32 +: 32] + 32'h00010001 * 32'(k + 1);
          end
        end else begin
          remaining <= remaining - 1;
        end
      end
    end
  end

endmodule
