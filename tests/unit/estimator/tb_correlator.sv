`timescale 1ns/1ps

module tb_correlator;

  import wiq_pkg::*;

  logic clk = 1'b0;
  logic srst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [1:0]  pass = 2'd1;
  logic        pass_start = 1'b0;
  logic        pass_done;
  logic        stream_valid = 1'b0;
  logic        stream_high = 1'b0;
  logic        stream_last = 1'b0;
  logic [63:0] reference_word = '0;
  logic [63:0] raw_word = '0;
  logic [63:0] residual_word = '0;
  logic [(2*TAPS-1)*2*ACC_WIDTH-1:0] corr_c;
  logic [TAPS*2*ACC_WIDTH-1:0]       corr_p;
  logic [ACC_WIDTH-1:0]              corr_ctt;

  wiq_correlator dut (
    .clk            (clk),
    .srst_n         (srst_n),
    .pass           (pass),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .stream_valid   (stream_valid),
    .stream_high    (stream_high),
    .stream_last    (stream_last),
    .reference_word (reference_word),
    .raw_word       (raw_word),
    .residual_word  (residual_word),
    .corr_c         (corr_c),
    .corr_p         (corr_p),
    .corr_ctt       (corr_ctt)
  );

  logic [31:0] t [BLOCK_SAMPLES];
  logic [31:0] x [BLOCK_SAMPLES];
  logic [31:0] e [BLOCK_SAMPLES];
  logic [2*ACC_WIDTH-1:0] expect_c [2*TAPS-1];
  logic [2*ACC_WIDTH-1:0] expect_p [TAPS];
  logic [ACC_WIDTH-1:0]   expect_ctt;
  int errors = 0;

  task automatic load_case(input string path);
    int    fd;
    int    samples;
    int    index;
    string line;
    string kind;
    logic [47:0] re;
    logic [47:0] im;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    samples = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if (line[0] == "C" || line[0] == "P") begin
        if ($sscanf(line, "%s %d %h %h", kind, index, re, im) != 4) begin
          $fatal(1, "unparsed line: %s", line);
        end
        if (kind == "C") begin
          expect_c[index + TAPS - 1] = {re, im};
        end else begin
          expect_p[index] = {re, im};
        end
      end else if (line[0] == "T") begin
        if ($sscanf(line, "%s %h", kind, re) != 2) begin
          $fatal(1, "unparsed line: %s", line);
        end
        expect_ctt = re;
      end else begin
        if ($sscanf(line, "%h %h %h", t[samples], x[samples], e[samples]) != 3) begin
          $fatal(1, "unparsed line: %s", line);
        end
        samples++;
      end
    end
    $fclose(fd);
    if (samples != BLOCK_SAMPLES) begin
      $fatal(1, "%s holds %0d samples", path, samples);
    end
  endtask

  // words of two samples, fed as the buffers deliver them
  task automatic run_pass(input logic [1:0] number);
    @(negedge clk);
    pass = number;
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    repeat (3) @(negedge clk);
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      stream_valid = 1'b1;
      stream_high = n[0];
      stream_last = (n == BLOCK_SAMPLES - 1);
      reference_word = {t[n | 1], t[n & ~1]};
      raw_word = {x[n | 1], x[n & ~1]};
      residual_word = {e[n | 1], e[n & ~1]};
      @(negedge clk);
    end
    stream_valid = 1'b0;
    stream_last = 1'b0;
    reference_word = 'x;
    raw_word = 'x;
    residual_word = 'x;
    fork
      begin
        @(posedge pass_done);
      end
      begin
        repeat (40) @(posedge clk);
        $error("pass %0d gave no pass_done", number);
        errors++;
      end
    join_any
    disable fork;
    @(posedge clk);
  endtask

  task automatic run_block();
    run_pass(2'd1);
    run_pass(2'd2);
    run_pass(2'd3);
    @(negedge clk);
  endtask

  // reference sums for blocks that the bench makes itself
  task automatic expect_from_samples();
    longint re;
    longint im;
    logic signed [15:0] ti;
    logic signed [15:0] tq;
    logic signed [15:0] xi;
    logic signed [15:0] xq;

    for (int m = -(TAPS-1); m < TAPS; m++) begin
      re = 0;
      im = 0;
      for (int n = 0; n < BLOCK_SAMPLES; n++) begin
        if (n - m >= 0 && n - m < BLOCK_SAMPLES) begin
          ti = t[n][31:16];
          tq = t[n][15:0];
          xi = x[n-m][31:16];
          xq = x[n-m][15:0];
          re += ti * xi + tq * xq;
          im += tq * xi - ti * xq;
        end
      end
      expect_c[m + TAPS - 1] = {re[47:0], im[47:0]};
    end
    for (int l = 0; l < TAPS; l++) begin
      re = 0;
      im = 0;
      for (int n = l; n < BLOCK_SAMPLES; n++) begin
        ti = t[n-l][31:16];
        tq = t[n-l][15:0];
        xi = e[n][31:16];
        xq = e[n][15:0];
        re += ti * xi - tq * xq;
        im += ti * xq + tq * xi;
      end
      expect_p[l] = {re[47:0], im[47:0]};
    end
    re = 0;
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      ti = t[n][31:16];
      tq = t[n][15:0];
      re += ti * ti + tq * tq;
    end
    expect_ctt = re[47:0];
  endtask

  // every sample at the most negative value, where the sum of two products
  // reaches 2^31; the other case draws samples from the extremes
  task automatic make_case(input string name);
    logic [15:0] extremes [4] = '{16'h8000, 16'h7fff, 16'h0000, 16'hffff};
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      if (name == "negative") begin
        t[n] = 32'h80008000;
        x[n] = 32'h80008000;
        e[n] = 32'h80008000;
      end else begin
        t[n] = {extremes[$urandom_range(3)], extremes[$urandom_range(3)]};
        x[n] = {extremes[$urandom_range(3)], extremes[$urandom_range(3)]};
        e[n] = {extremes[$urandom_range(3)], extremes[$urandom_range(3)]};
      end
    end
    expect_from_samples();
  endtask

  string path;

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case given");
    end

    repeat (4) @(negedge clk);
    srst_n = 1'b1;

    // a block of other data first, so that stale state would show
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      t[n] = $urandom;
      x[n] = $urandom;
      e[n] = $urandom;
    end
    run_block();

    if (path == "negative" || path == "extremes") begin
      make_case(path);
    end else begin
      load_case(path);
    end
    run_block();

    for (int i = 0; i < 2*TAPS-1; i++) begin
      if (corr_c[i*2*ACC_WIDTH +: 2*ACC_WIDTH] !== expect_c[i]) begin
        $error("c[%0d] %h, expected %h", i - TAPS + 1, corr_c[i*2*ACC_WIDTH +: 2*ACC_WIDTH], expect_c[i]);
        errors++;
      end
    end
    for (int l = 0; l < TAPS; l++) begin
      if (corr_p[l*2*ACC_WIDTH +: 2*ACC_WIDTH] !== expect_p[l]) begin
        $error("p[%0d] %h, expected %h", l, corr_p[l*2*ACC_WIDTH +: 2*ACC_WIDTH], expect_p[l]);
        errors++;
      end
    end
    if (corr_ctt !== expect_ctt) begin
      $error("c_tt %h, expected %h", corr_ctt, expect_ctt);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS correlator taps %0d %s", TAPS, path);
    end else begin
      $display("BENCH FAIL correlator taps %0d %s: %0d errors", TAPS, path, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
