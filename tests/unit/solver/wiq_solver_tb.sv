`timescale 1ns / 1ps

module wiq_solver_tb;
  import wiq_pkg::*;

  localparam int C_TERMS = 2 * TAPS - 1;
  localparam int FIELDS = 5 + 2 * C_TERMS + 2 * TAPS + TAPS + 2 + TAPS;
  localparam int TIMEOUT = 5000;
  localparam int BUDGET = 1500;

  logic                              clk = 1'b0;
  logic                              srst_n = 1'b0;
  logic                              start = 1'b0;
  logic [C_TERMS*2*ACC_WIDTH-1:0]    corr_c = '0;
  logic [TAPS*2*ACC_WIDTH-1:0]       corr_p = '0;
  logic [ACC_WIDTH-1:0]              corr_ctt = '0;
  logic [3:0]                        delta_shift = '0;
  logic [3:0]                        mu_shift = '0;
  logic [4:0]                        pivot_shift = '0;
  logic [31:0]                       metric_level = '0;
  logic [TAPS*32-1:0]                coef_in = '0;
  logic                              done;
  logic [1:0]                        outcome;
  logic [31:0]                       metric;
  logic [TAPS*32-1:0]                coef_out;

  always #1 clk = ~clk;

  wiq_solver dut (
    .clk          (clk),
    .srst_n       (srst_n),
    .start        (start),
    .corr_c       (corr_c),
    .corr_p       (corr_p),
    .corr_ctt     (corr_ctt),
    .delta_shift  (delta_shift),
    .mu_shift     (mu_shift),
    .pivot_shift  (pivot_shift),
    .metric_level (metric_level),
    .coef_in      (coef_in),
    .done         (done),
    .outcome      (outcome),
    .metric       (metric),
    .coef_out     (coef_out)
  );

  // string atohex stops at 32 bits
  function automatic logic [63:0] hex_value(input string word);
    logic [63:0] value;
    value = '0;
    for (int n = 0; n < word.len(); n++) begin
      byte character;
      character = word.getc(n);
      if ((character >= "0") && (character <= "9")) begin
        value = {value[59:0], 4'(character - "0")};
      end else if ((character >= "a") && (character <= "f")) begin
        value = {value[59:0], 4'(character - "a" + 10)};
      end else if ((character >= "A") && (character <= "F")) begin
        value = {value[59:0], 4'(character - "A" + 10)};
      end else begin
        $error("bad hex field %s", word);
      end
    end
    return value;
  endfunction

  // whitespace-separated hex fields of one line
  function automatic int split_fields(input string line, ref logic [63:0] fields [FIELDS]);
    int count;
    string word;
    count = 0;
    word = "";
    for (int n = 0; n <= line.len(); n++) begin
      byte character;
      character = (n < line.len()) ? line.getc(n) : 8'h20;
      if ((character == 8'h20) || (character == 8'h09) || (character == 8'h0a) || (character == 8'h0d)) begin
        if (word.len() > 0) begin
          if (count < FIELDS) begin
            fields[count] = hex_value(word);
          end
          count++;
          word = "";
        end
      end else begin
        word = {word, string'(character)};
      end
    end
    return count;
  endfunction

  initial begin
    string        path;
    string        line;
    int           file;
    int           cases;
    int           passed;
    int           field_count;
    int           cycles;
    int           most_cycles [3];
    int           outcome_cases [3];
    logic [63:0]  fields [FIELDS];
    logic [1:0]   expected_outcome;
    logic [31:0]  expected_metric;
    logic [TAPS*32-1:0] expected_coef;
    int           index;
    bit           good;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cases = 0;
    passed = 0;
    most_cycles = '{0, 0, 0};
    outcome_cases = '{0, 0, 0};

    repeat (4) @(posedge clk);
    srst_n <= 1'b1;
    repeat (2) @(posedge clk);

    while ($fgets(line, file) > 0) begin
      if ((line.len() == 0) || (line.getc(0) == "#") || (line.getc(0) == 8'h0a)) begin
        continue;
      end
      field_count = split_fields(line, fields);
      if (field_count != FIELDS) begin
        $error("case %0d: %0d fields, expected %0d", cases, field_count, FIELDS);
        cases++;
        continue;
      end

      // inputs
      delta_shift <= fields[0][3:0];
      mu_shift <= fields[1][3:0];
      pivot_shift <= fields[2][4:0];
      metric_level <= fields[3][31:0];
      corr_ctt <= fields[4][ACC_WIDTH-1:0];
      index = 5;
      for (int m = 0; m < C_TERMS; m++) begin
        corr_c[m*2*ACC_WIDTH+ACC_WIDTH +: ACC_WIDTH] <= fields[index][ACC_WIDTH-1:0];
        corr_c[m*2*ACC_WIDTH +: ACC_WIDTH] <= fields[index+1][ACC_WIDTH-1:0];
        index += 2;
      end
      for (int n = 0; n < TAPS; n++) begin
        corr_p[n*2*ACC_WIDTH+ACC_WIDTH +: ACC_WIDTH] <= fields[index][ACC_WIDTH-1:0];
        corr_p[n*2*ACC_WIDTH +: ACC_WIDTH] <= fields[index+1][ACC_WIDTH-1:0];
        index += 2;
      end
      for (int n = 0; n < TAPS; n++) begin
        coef_in[n*32 +: 32] <= fields[index][31:0];
        index++;
      end
      expected_outcome = fields[index][1:0];
      expected_metric = fields[index+1][31:0];
      index += 2;
      for (int n = 0; n < TAPS; n++) begin
        expected_coef[n*32 +: 32] = fields[index][31:0];
        index++;
      end

      // the first case is cut by a reset halfway and started again
      if (cases == 0) begin
        @(negedge clk);
        start <= 1'b1;
        @(negedge clk);
        start <= 1'b0;
        repeat (150) @(negedge clk);
        srst_n <= 1'b0;
        repeat (2) @(negedge clk);
        srst_n <= 1'b1;
      end

      // run; inputs change and done is sampled on the falling edge, away from the design's edge
      @(negedge clk);
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      cycles = 1;
      while (!done && (cycles < TIMEOUT)) begin
        @(negedge clk);
        cycles++;

        // the second case sees start again while busy, which must be ignored
        if ((cases == 1) && (cycles == 40)) begin
          start <= 1'b1;
        end else begin
          start <= 1'b0;
        end
      end

      good = 1'b1;
      if (!done) begin
        $error("case %0d: no done after %0d cycles", cases, TIMEOUT);
        good = 1'b0;
      end else begin
        if (outcome !== expected_outcome) begin
          $error("case %0d: outcome %0d, expected %0d", cases, outcome, expected_outcome);
          good = 1'b0;
        end
        if (metric !== expected_metric) begin
          $error("case %0d: metric %08h, expected %08h", cases, metric, expected_metric);
          good = 1'b0;
        end
        for (int n = 0; n < TAPS; n++) begin
          if (coef_out[n*32 +: 32] !== expected_coef[n*32 +: 32]) begin
            $error("case %0d: tap %0d %08h, expected %08h", cases, n, coef_out[n*32 +: 32], expected_coef[n*32 +: 32]);
            good = 1'b0;
          end
        end
        if (cycles >= BUDGET) begin
          $error("case %0d: %0d cycles from start to done, budget %0d", cases, cycles, BUDGET);
          good = 1'b0;
        end
        if (expected_outcome < 3) begin
          outcome_cases[expected_outcome]++;
          if (cycles > most_cycles[expected_outcome]) begin
            most_cycles[expected_outcome] = cycles;
          end
        end
      end
      if (good) begin
        passed++;
      end
      cases++;
    end
    $fclose(file);

    $display("solver TAPS=%0d: %0d of %0d cases pass", TAPS, passed, cases);
    $display("solver TAPS=%0d: start to done, most cycles: commit %0d (%0d cases), converged %0d (%0d), pivot %0d (%0d)",
             TAPS, most_cycles[0], outcome_cases[0], most_cycles[1], outcome_cases[1], most_cycles[2], outcome_cases[2]);
    if ((cases == 0) || (passed != cases)) begin
      $display("BENCH FAIL");
      $fatal(1, "solver TAPS=%0d: %0d failing cases", TAPS, cases - passed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
