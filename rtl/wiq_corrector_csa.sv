module wiq_corrector_csa #(
  parameter int WIDTH = 32,
  parameter int ROWS_IN = 16,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN*WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT*WIDTH-1:0] rows_out
);

  // each level turns every three rows into a sum and a carry row
  function automatic int reduce(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_after(int levels);
    int count;
    count = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      count = reduce(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS_IN;
    levels = 0;
    while (count > ROWS_OUT) begin
      count = reduce(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // the caller picks ROWS_OUT from the sequence, so the widths below match
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT*WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      assign rows = rows_in;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;
      localparam int REST = PREVIOUS % 3;
      logic [PREVIOUS*WIDTH-1:0] previous;

      assign previous = g_level[level-1].rows;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = previous[3*group*WIDTH +: WIDTH];
        assign second = previous[(3*group+1)*WIDTH +: WIDTH];
        assign third = previous[(3*group+2)*WIDTH +: WIDTH];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign rows[2*group*WIDTH +: WIDTH] = first ^ second ^ third;
        assign rows[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
      end

      // rows left over pass to the next level
      for (genvar rest = 0; rest < REST; rest++) begin : g_rest
        assign rows[(2*GROUPS+rest)*WIDTH +: WIDTH] = previous[(3*GROUPS+rest)*WIDTH +: WIDTH];
      end
    end
  end

  assign rows_out = g_level[LEVELS].rows;

endmodule
