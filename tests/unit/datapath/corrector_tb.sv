`timescale 1ns/1ps

module corrector_tb;
  import wiq_pkg::*;

  logic                 clk = 1'b0;
  logic                 srst_n = 1'b0;
  logic                 issue_valid = 1'b0;
  logic [1:0]           issue_antenna = '0;
  logic [31:0]          issue_data = '0;
  logic [3:0]           history_clear = '0;
  logic                 cfg_we = 1'b0;
  logic [1:0]           cfg_antenna = '0;
  logic [2:0]           cfg_tap = '0;
  logic [31:0]          cfg_data = '0;
  logic                 commit_we = 1'b0;
  logic [1:0]           commit_antenna = '0;
  logic [TAPS*32-1:0]   commit_data = '0;
  logic [4*TAPS*32-1:0] coef_all;
  logic                 out_valid;
  logic [1:0]           out_antenna;
  logic [31:0]          out_data;

  wiq_corrector dut (
    .clk            (clk),
    .srst_n         (srst_n),
    .issue_valid    (issue_valid),
    .issue_antenna  (issue_antenna),
    .issue_data     (issue_data),
    .history_clear  (history_clear),
    .cfg_we         (cfg_we),
    .cfg_antenna    (cfg_antenna),
    .cfg_tap        (cfg_tap),
    .cfg_data       (cfg_data),
    .commit_we      (commit_we),
    .commit_antenna (commit_antenna),
    .commit_data    (commit_data),
    .coef_all       (coef_all),
    .out_valid      (out_valid),
    .out_antenna    (out_antenna),
    .out_data       (out_data)
  );

  always #0.5 clk = ~clk;

  // expected outputs, indexed by the cycle in which the bench drives the
  // issue inputs, which stand for the issue register after its edge
  logic [31:0] expect_data [int];
  logic [1:0]  expect_antenna [int];
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;
  int          saturated = 0;

  // reference state
  logic [31:0] model_coef [4][TAPS];
  logic [31:0] model_history [4][TAPS];

  function automatic logic [15:0] saturate(longint value);
    longint rounded;
    rounded = (value + 64'sd16384) >>> 15;
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [31:0] model_issue(logic [1:0] antenna, logic [31:0] sample);
    longint sum_re;
    longint sum_im;
    longint xi;
    longint xq;
    longint wi;
    longint wq;
    for (int tap = TAPS - 1; tap > 0; tap--) begin
      model_history[antenna][tap] = model_history[antenna][tap-1];
    end
    model_history[antenna][0] = sample;
    sum_re = longint'($signed(sample[31:16])) <<< 15;
    sum_im = longint'($signed(sample[15:0])) <<< 15;
    for (int tap = 0; tap < TAPS; tap++) begin
      xi = $signed(model_history[antenna][tap][31:16]);
      xq = $signed(model_history[antenna][tap][15:0]);
      wi = $signed(model_coef[antenna][tap][31:16]);
      wq = $signed(model_coef[antenna][tap][15:0]);
      sum_re = sum_re + wi * xi + wq * xq;
      sum_im = sum_im + wq * xi - wi * xq;
    end
    if (((sum_re + 16384) >>> 15) != $signed(saturate(sum_re)) || ((sum_im + 16384) >>> 15) != $signed(saturate(sum_im))) begin
      saturated++;
    end
    return {saturate(sum_re), saturate(sum_im)};
  endfunction

  // output check, one cycle at a time
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (srst_n) begin
      if (expect_data.exists(cycle - ISSUE_TO_OUT)) begin
        checked++;
        if (!out_valid || out_antenna !== expect_antenna[cycle-ISSUE_TO_OUT] || out_data !== expect_data[cycle-ISSUE_TO_OUT]) begin
          errors++;
          if (errors < 10) begin
            $display("mismatch at cycle %0d: valid %b antenna %0d data %h, expected antenna %0d data %h", cycle, out_valid, out_antenna, out_data, expect_antenna[cycle-ISSUE_TO_OUT], expect_data[cycle-ISSUE_TO_OUT]);
          end
        end
        expect_data.delete(cycle - ISSUE_TO_OUT);
      end else if (out_valid) begin
        errors++;
        $display("unexpected output at cycle %0d", cycle);
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      issue_valid = 1'b0;
      history_clear = '0;
      cfg_we = 1'b0;
      commit_we = 1'b0;
    end
  endtask

  task automatic issue(logic [1:0] antenna, logic [31:0] sample, logic [31:0] expected, logic use_expected);
    @(negedge clk);
    history_clear = '0;
    cfg_we = 1'b0;
    commit_we = 1'b0;
    issue_valid = 1'b1;
    issue_antenna = antenna;
    issue_data = sample;
    expect_antenna[cycle] = antenna;
    expect_data[cycle] = model_issue(antenna, sample);
    if (use_expected && expected !== expect_data[cycle]) begin
      errors++;
      $display("vector and bench reference differ: antenna %0d sample %h vector %h bench %h", antenna, sample, expected, expect_data[cycle]);
      expect_data[cycle] = expected;
    end
  endtask

  // a lane that drops out as its last sample issues: the sample goes
  // through with a history that is otherwise cleared
  task automatic issue_clearing(logic [1:0] antenna, logic [31:0] sample);
    for (int tap = 0; tap < TAPS; tap++) begin
      model_history[antenna][tap] = '0;
    end
    issue(antenna, sample, '0, 1'b0);
    history_clear = 4'b0001 << antenna;
  endtask

  task automatic write_tap(logic [1:0] antenna, int tap, logic [31:0] value);
    @(negedge clk);
    issue_valid = 1'b0;
    history_clear = '0;
    commit_we = 1'b0;
    cfg_we = 1'b1;
    cfg_antenna = antenna;
    cfg_tap = 3'(tap);
    cfg_data = value;
    if (tap < TAPS) begin
      model_coef[antenna][tap] = value;
    end
  endtask

  task automatic clear(logic [1:0] antenna);
    @(negedge clk);
    issue_valid = 1'b0;
    cfg_we = 1'b0;
    commit_we = 1'b0;
    history_clear = 4'b0001 << antenna;
    for (int tap = 0; tap < TAPS; tap++) begin
      model_history[antenna][tap] = '0;
    end
  endtask

  // vectors from the reference model
  task automatic run_vectors(string path);
    int    file;
    int    count;
    int    antenna;
    int    tap;
    string line;
    string kind;
    logic [31:0] first;
    logic [31:0] second;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      count = $sscanf(line, "%s", kind);
      if (kind == "W") begin
        count = $sscanf(line, "%s %d %d %h", kind, antenna, tap, first);
        if (count != 4) begin
          $display("BENCH FAIL unparsed line: %s", line);
          $finish;
        end
        write_tap(2'(antenna), tap, first);
        idle(2);
      end else if (kind == "Z") begin
        count = $sscanf(line, "%s %d", kind, antenna);
        if (count != 2) begin
          $display("BENCH FAIL unparsed line: %s", line);
          $finish;
        end
        clear(2'(antenna));
        idle(1);
      end else if (kind == "S") begin
        count = $sscanf(line, "%s %d %h %h", kind, antenna, first, second);
        if (count != 4) begin
          $display("BENCH FAIL unparsed line: %s", line);
          $finish;
        end
        issue(2'(antenna), first, second, 1'b1);
      end else begin
        $display("BENCH FAIL unparsed line: %s", line);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // extremes, small values and a spread of magnitudes, so that both the
  // saturating and the exact outputs are common
  function automatic logic [15:0] random_part();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(-$urandom_range(0, 3));
      3: return 16'($urandom());
      default: return 16'($signed(16'($urandom())) >>> $urandom_range(1, 12));
    endcase
  endfunction

  // random traffic with bubbles, clears, tap writes and commits
  task automatic run_random(int samples);
    int done;
    done = 0;
    while (done < samples) begin
      case ($urandom_range(0, 19))
        0: begin
          write_tap(2'($urandom_range(0, 3)), $urandom_range(0, 7), {random_part(), random_part()});
          idle(1);
        end
        1: begin
          @(negedge clk);
          issue_valid = 1'b0;
          cfg_we = 1'b0;
          history_clear = '0;
          commit_we = 1'b1;
          commit_antenna = 2'($urandom_range(0, 3));
          for (int tap = 0; tap < TAPS; tap++) begin
            commit_data[tap*32 +: 32] = {random_part(), random_part()};
            model_coef[commit_antenna][tap] = commit_data[tap*32 +: 32];
          end
          idle(1);
        end
        2: begin
          clear(2'($urandom_range(0, 3)));
          idle(1);
        end
        3: idle($urandom_range(1, 3));
        4: begin
          issue_clearing(2'($urandom_range(0, 3)), {random_part(), random_part()});
          done++;
        end
        default: begin
          issue(2'($urandom_range(0, 3)), {random_part(), random_part()}, '0, 1'b0);
          done++;
        end
      endcase
    end
  endtask

  // commit and a tap write on the same tap in one cycle: the commit wins
  task automatic run_collision();
    @(negedge clk);
    issue_valid = 1'b0;
    history_clear = '0;
    cfg_we = 1'b1;
    cfg_antenna = 2'd2;
    cfg_tap = 3'd1;
    cfg_data = 32'h1234_5678;
    commit_we = 1'b1;
    commit_antenna = 2'd2;
    for (int tap = 0; tap < TAPS; tap++) begin
      commit_data[tap*32 +: 32] = 32'h0100_0200 + 32'(tap);
      model_coef[2][tap] = commit_data[tap*32 +: 32];
    end
    idle(1);
    for (int tap = 0; tap < TAPS; tap++) begin
      if (coef_all[(2*TAPS+tap)*32 +: 32] !== model_coef[2][tap]) begin
        errors++;
        $display("coefficient readback antenna 2 tap %0d: %h, expected %h", tap, coef_all[(2*TAPS+tap)*32 +: 32], model_coef[2][tap]);
      end
    end
  endtask

  string path;

  initial begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        model_coef[antenna][tap] = '0;
        model_history[antenna][tap] = '0;
      end
    end
    idle(4);
    srst_n = 1'b1;
    idle(2);

    // zero taps give the sample back unchanged
    for (int index = 0; index < 40; index++) begin
      issue(2'(index % 4), {random_part(), random_part()}, '0, 1'b0);
    end
    idle(2);

    if ($value$plusargs("vectors=%s", path)) begin
      // the vectors start from empty histories
      for (int antenna = 0; antenna < 4; antenna++) begin
        clear(2'(antenna));
      end
      idle(1);
      run_vectors(path);
    end else begin
      run_collision();
      run_random(6000);
    end
    idle(ISSUE_TO_OUT + 4);

    if (expect_data.size() != 0) begin
      errors++;
      $display("%0d expected outputs never appeared", expect_data.size());
    end
    $display("corrector TAPS %0d: %0d outputs checked, %0d saturated, %0d errors", TAPS, checked, saturated, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
