module wiq_corrector_register #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] KNOWN = '0,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // a bit that the reduction always leaves at one value gets no flop
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (KNOWN[index]) begin : g_constant
      assign q[index] = VALUE[index];
    end else begin : g_flop
      logic bit_q;

      always_ff @(posedge clk) begin
        bit_q <= d[index];
      end

      assign q[index] = bit_q;
    end
  end

endmodule
