`timescale 1ns / 1ps

module wiq_solver_tb;
  import wiq_pkg::*;

  localparam int C_TERMS = 2 * TAPS - 1;
  localparam int FIELDS = 5 + 2 * C_TERMS + 2 * TAPS + TAPS + 2 + TAPS;

  // solve budget: an update must stay under 14,000 cycles from the last captured
  // word to the commit. Three correlation passes of 2,100 cycles, the solver's
  // start cycle and the commit cycle leave 13,999 - 6,300 - 2 = 7,697 for the solve
  localparam int UPDATE_LIMIT = 13999;
  localparam int PASS_CYCLES = 2100;
  localparam int BUDGET = UPDATE_LIMIT - 3 * PASS_CYCLES - 2;
  localparam int TIMEOUT = 4 * BUDGET;

  localparam int READ_LATENCY = 3;

  // a read never shares a cycle with a write, so the cycle after the write is
  // the earliest that any dependent read can be issued
  localparam int EARLIEST_GAP = 1;

  localparam int FILL_EVERY = 8;
  localparam int WORDS = 256;

  localparam int PAIR_INVERSE = 0;
  localparam int PAIR_PROBE = 1;
  localparam int PAIR_UPDATE = 2;
  localparam int PAIR_KINDS = 3;

  typedef enum int {
    WRITER_LOAD,
    WRITER_PRODUCT,
    WRITER_RECIPROCAL,
    WRITER_SUM
  } writer_t;

  typedef struct {
    int          cycle;
    logic [7:0]  word [3];
  } read_t;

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

  logic                              entry_read;
  logic [7:0]                        entry_x_word;
  logic [7:0]                        entry_y_word;
  logic [7:0]                        entry_z_word;
  logic                              entry_write;
  logic [7:0]                        entry_write_word;
  logic [63:0]                       entry_write_data;
  logic [63:0]                       entry_x_data;
  logic [63:0]                       entry_y_data;
  logic [63:0]                       entry_z_data;

  logic                              entry_mode = 1'b0;
  logic                              capture_valid = 1'b0;
  logic [10:0]                       capture_index = '0;
  logic [31:0]                       capture_data = '0;
  logic [63:0]                       stream_data;

  always #1 clk = ~clk;

  wiq_solver dut (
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

  // the residual buffer, whose clock gate stays open through the solve
  wiq_buffer u_buffer (
    .clk              (clk),
    .ram_clk          (clk),
    .srst_n           (srst_n),
    .write_valid      (capture_valid),
    .write_index      (capture_index),
    .write_data       (capture_data),
    .read_request     (1'b0),
    .read_word        (10'd0),
    .read_data        (stream_data),
    .entry_mode       (entry_mode),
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

  // The ports do not say which operation a request serves, which of x, y
  // and z are taken from its data, or which step issued it. These come from
  // the solver: the operation issued in the cycle before a request, the
  // operation whose data arrive, and the sequencer state. They are the
  // bench's only hooks into the design.
  logic       issued;
  logic [2:0] issued_kind;
  logic [7:0] issued_dest;
  logic       issued_z_zero;
  logic       issued_swap;
  logic       issued_quotient;
  logic       issued_in_elimination;
  logic       operands_arrive;
  logic [2:0] arriving_kind;
  logic       arriving_z_zero;
  logic       arriving_quotient;
  logic       accumulator_taken;

  assign issued = dut.flight_valid[0];
  assign issued_kind = dut.flight[0].tag.kind;
  assign issued_dest = 8'(dut.flight[0].tag.dest);
  assign issued_z_zero = dut.flight[0].tag.z_zero;
  assign issued_swap = dut.flight[0].tag.swap;
  assign issued_quotient = dut.flight[0].y_quotient;
  assign issued_in_elimination = (dut.state == dut.ST_ELIM);
  assign operands_arrive = dut.operand_valid;
  assign arriving_kind = dut.operand.tag.kind;
  assign arriving_z_zero = dut.operand.tag.z_zero;
  assign arriving_quotient = dut.operand.y_quotient;
  assign accumulator_taken = operands_arrive && (is_kind(arriving_kind, dut.KIND_MUL_ADD) || is_kind(arriving_kind, dut.KIND_MUL_SUB))
                          && !arriving_z_zero;

  // SRAMs 0 to 2 hold the entries, and SRAM 3 stays idle
  logic [3:0]  sram_enable;
  logic [3:0]  sram_write;
  logic [7:0]  sram_address [4];
  logic [63:0] sram_data [4];

  assign sram_enable = {u_buffer.g_ram[3].u_sram.u_ram.ce_in, u_buffer.g_ram[2].u_sram.u_ram.ce_in,
                        u_buffer.g_ram[1].u_sram.u_ram.ce_in, u_buffer.g_ram[0].u_sram.u_ram.ce_in};
  assign sram_write = {u_buffer.g_ram[3].u_sram.u_ram.we_in, u_buffer.g_ram[2].u_sram.u_ram.we_in,
                       u_buffer.g_ram[1].u_sram.u_ram.we_in, u_buffer.g_ram[0].u_sram.u_ram.we_in};
  assign sram_address[0] = u_buffer.g_ram[0].u_sram.u_ram.addr_in;
  assign sram_address[1] = u_buffer.g_ram[1].u_sram.u_ram.addr_in;
  assign sram_address[2] = u_buffer.g_ram[2].u_sram.u_ram.addr_in;
  assign sram_address[3] = u_buffer.g_ram[3].u_sram.u_ram.addr_in;
  assign sram_data[0] = u_buffer.g_ram[0].u_sram.u_ram.wd_in;
  assign sram_data[1] = u_buffer.g_ram[1].u_sram.u_ram.wd_in;
  assign sram_data[2] = u_buffer.g_ram[2].u_sram.u_ram.wd_in;
  assign sram_data[3] = u_buffer.g_ram[3].u_sram.u_ram.wd_in;

  // solve window, shadow copy of the entries and the dependent pairs
  int          now = 0;
  bit          solving = 1'b0;
  int          solve_start = 0;
  int          solve_cycles = 0;
  int          errors = 0;

  logic [63:0] shadow [WORDS];
  bit          written [WORDS];
  int          write_cycle [WORDS];
  writer_t     writer [WORDS];
  bit          in_flight [WORDS];
  writer_t     in_flight_writer [WORDS];
  bit          accumulator_due [WORDS];
  int          last_word;
  read_t       reads [$];

  int          sram_reads;
  int          sram_writes;
  int          sram_idles;
  int          port_reads;
  int          port_writes;

  int          pairs_seen [PAIR_KINDS] = '{0, 0, 0};
  int          pairs_earliest [PAIR_KINDS] = '{0, 0, 0};
  string       pair_names [PAIR_KINDS] = '{"inverse then factors", "probe after write", "update read after back substitution"};

  function automatic bit is_kind(input logic [2:0] kind, input logic [2:0] code);
    return kind === code;
  endfunction

  task automatic clear_solve();
    for (int word = 0; word < WORDS; word++) begin
      written[word] = 1'b0;
      in_flight[word] = 1'b0;
      accumulator_due[word] = 1'b0;
    end
    last_word = -1;
    reads.delete();
    sram_reads = 0;
    sram_writes = 0;
    sram_idles = 0;
    port_reads = 0;
    port_writes = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", now, message);
  endtask

  task automatic count_pair(input int kind, input int gap);
    pairs_seen[kind]++;
    if (gap == EARLIEST_GAP) begin
      pairs_earliest[kind]++;
    end
  endtask

  // the operation issued with this request: its x and y must not wait for a
  // result still on its way, and its destination must not have one
  task automatic take_read();
    read_t   request;
    bit      uses_y;
    bit      writes;
    writer_t result;

    request.cycle = now;
    request.word[0] = entry_x_word;
    request.word[1] = entry_y_word;
    request.word[2] = entry_z_word;
    reads.push_back(request);
    if ((issued !== 1'b1) || is_kind(issued_kind, dut.KIND_LOAD)) begin
      return;
    end

    uses_y = !is_kind(issued_kind, dut.KIND_PROBE) && !is_kind(issued_kind, dut.KIND_READ) && !issued_quotient;
    if (in_flight[request.word[0]]) begin
      fail($sformatf("x reads word %0d while its result is in flight", request.word[0]));
    end
    if (uses_y && in_flight[request.word[1]]) begin
      fail($sformatf("y reads word %0d while its result is in flight", request.word[1]));
    end

    // pairs: the read that follows the write it depends on
    if (uses_y && written[request.word[1]] && (writer[request.word[1]] == WRITER_RECIPROCAL)
        && is_kind(issued_kind, dut.KIND_MUL) && issued_in_elimination) begin
      count_pair(PAIR_INVERSE, now - write_cycle[request.word[1]]);
    end
    if (is_kind(issued_kind, dut.KIND_PROBE) && written[request.word[0]]) begin
      count_pair(PAIR_PROBE, now - write_cycle[request.word[0]]);
    end
    if (is_kind(issued_kind, dut.KIND_READ) && written[request.word[0]] && (request.word[0] == last_word)
        && (writer[request.word[0]] == WRITER_PRODUCT)) begin
      count_pair(PAIR_UPDATE, now - write_cycle[request.word[0]]);
    end

    writes = 1'b1;
    if (is_kind(issued_kind, dut.KIND_MUL)) begin
      result = issued_swap ? WRITER_RECIPROCAL : WRITER_PRODUCT;
    end else if (is_kind(issued_kind, dut.KIND_MUL_ADD) || is_kind(issued_kind, dut.KIND_MUL_SUB)) begin
      result = WRITER_SUM;
    end else begin
      writes = 1'b0;
    end
    if (writes) begin
      take_destination(issued_dest, result);
      accumulator_due[issued_dest] = (result == WRITER_SUM) && !issued_z_zero;
    end
  endtask

  // input loads issue without a request
  task automatic take_load();
    if ((issued === 1'b1) && is_kind(issued_kind, dut.KIND_LOAD)) begin
      take_destination(issued_dest, WRITER_LOAD);
    end
  endtask

  task automatic take_destination(input logic [7:0] word, input writer_t result);
    if (in_flight[word]) begin
      fail($sformatf("destination word %0d issued again while its result is in flight", word));
    end
    in_flight[word] = 1'b1;
    in_flight_writer[word] = result;
    accumulator_due[word] = 1'b0;
  endtask

  // data in use is that of the request three cycles before, and must be the
  // shadow's, written in this solve and not written again since the request
  task automatic check_operand(input string name, input int cycle, input logic [7:0] word, input logic [63:0] data);
    if (!written[word]) begin
      fail($sformatf("stale value: %s uses word %0d, not written in this solve", name, word));
    end else if (write_cycle[word] > cycle) begin
      fail($sformatf("stale value: %s uses word %0d, written in cycle %0d after its request in cycle %0d",
                     name, word, write_cycle[word], cycle));
    end else if (data !== shadow[word]) begin
      fail($sformatf("stale value: %s uses word %0d as %016h, shadow %016h", name, word, data, shadow[word]));
    end
  endtask

  task automatic check_uses();
    bit    x_taken;
    bit    y_taken;
    read_t request;

    while ((reads.size() > 0) && (reads[0].cycle < now - READ_LATENCY)) begin
      void'(reads.pop_front());
    end
    x_taken = (operands_arrive === 1'b1) && !is_kind(arriving_kind, dut.KIND_LOAD);
    y_taken = x_taken && !is_kind(arriving_kind, dut.KIND_PROBE) && !is_kind(arriving_kind, dut.KIND_READ)
           && !arriving_quotient;
    if (!x_taken && (accumulator_taken !== 1'b1)) begin
      return;
    end
    if ((reads.size() == 0) || (reads[0].cycle != now - READ_LATENCY)) begin
      fail("read data taken with no request three cycles before");
      return;
    end
    request = reads.pop_front();
    if (x_taken) begin
      check_operand("x", request.cycle, request.word[0], entry_x_data);
    end
    if (y_taken) begin
      check_operand("y", request.cycle, request.word[1], entry_y_data);
    end
    if (accumulator_taken === 1'b1) begin
      check_operand("z", request.cycle, request.word[2], entry_z_data);
      if (!accumulator_due[request.word[2]]) begin
        fail($sformatf("z uses word %0d, which no sum in flight waits for", request.word[2]));
      end
      accumulator_due[request.word[2]] = 1'b0;
    end
  endtask

  task automatic take_write();
    logic [7:0] word;
    word = entry_write_word;
    if ($isunknown(entry_write_data) || (entry_write_data[63:59] !== 5'd0)) begin
      fail($sformatf("write data %016h to word %0d is unknown or has bits 63:59 set", entry_write_data, word));
    end
    shadow[word] = entry_write_data;
    written[word] = 1'b1;
    write_cycle[word] = now;
    if (!in_flight[word]) begin
      fail($sformatf("write to word %0d with no operation behind it", word));
    end
    writer[word] = in_flight_writer[word];
    in_flight[word] = 1'b0;
    last_word = word;
  endtask

  // SRAMs 0 to 2 see the same enable and write, and the same row and data on a write
  task automatic count_sram();
    for (int ram = 1; ram < 3; ram++) begin
      if ((sram_enable[ram] !== sram_enable[0]) || (sram_write[ram] !== sram_write[0])
          || ((sram_enable[0] === 1'b1) && (sram_write[0] === 1'b1)
              && ((sram_address[ram] !== sram_address[0]) || (sram_data[ram] !== sram_data[0])))) begin
        fail($sformatf("SRAM %0d not accessed alike with SRAM 0", ram));
      end
    end
    if (sram_enable[3] !== 1'b0) begin
      fail("SRAM 3 enabled during the solve");
    end
    if (sram_enable[0] !== 1'b1) begin
      sram_idles++;
    end else if (sram_write[0] === 1'b1) begin
      sram_writes++;
    end else begin
      sram_reads++;
    end
  endtask

  always @(posedge clk) begin
    now <= now + 1;

    if (!srst_n) begin
      solving <= 1'b0;
    end else begin
      if (solving) begin
        if ((entry_read === 1'b1) && (entry_write === 1'b1)) begin
          fail("entry_read and entry_write in one cycle");
        end
        check_uses();

        // the accumulator register takes SRAM 2's data only for a later term
        // of a sum, so the unknown of a word never written stays out of it
        if ($isunknown(dut.z_carry[0])) begin
          fail("the accumulator register holds an unknown");
        end
        if (entry_write === 1'b1) begin
          take_write();
          port_writes++;
        end
        if (entry_read === 1'b1) begin
          take_read();
          port_reads++;
        end else if ((issued === 1'b1) && !is_kind(issued_kind, dut.KIND_LOAD)) begin
          fail("operation issued with no request");
        end
        take_load();
        count_sram();
        if (done === 1'b1) begin
          solve_cycles <= now - solve_start;
          solving <= 1'b0;
          foreach (in_flight[word]) begin
            if (in_flight[word]) begin
              fail($sformatf("done with the result for word %0d not written", word));
            end
          end
          if ((port_reads != sram_reads) || (port_writes != sram_writes)) begin
            fail($sformatf("%0d reads and %0d writes at the ports, %0d and %0d at the SRAMs",
                           port_reads, port_writes, sram_reads, sram_writes));
          end
        end
      end else begin
        if ((entry_read !== 1'b0) || (entry_write !== 1'b0)) begin
          fail("entry request while the solver is idle");
        end
        if (start === 1'b1) begin
          solving <= 1'b1;
          solve_start <= now;
          clear_solve();
        end
      end
    end
  end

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

  // a captured block through the buffer's own write port, so entries left
  // from an earlier solve are overwritten as in the loop
  task automatic capture_block();
    for (int sample = 0; sample < 2 * 1024; sample++) begin
      @(negedge clk);
      capture_valid <= 1'b1;
      capture_index <= 11'(sample);
      capture_data <= $urandom;
    end
    @(negedge clk);
    capture_valid <= 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    string        path;
    string        line;
    int           file;
    int           cases;
    int           passed;
    int           field_count;
    int           waited;
    int           case_errors;
    int           most_cycles [3];
    int           outcome_cases [3];
    int           longest_reads;
    int           longest_writes;
    int           longest_idles;
    int           longest_cycles;
    logic [63:0]  fields [FIELDS];
    logic [1:0]   expected_outcome;
    logic [31:0]  expected_metric;
    logic [TAPS*32-1:0] expected_coef;
    int           index;
    bit           good;
    string        pair_summary;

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
    longest_cycles = -1;
    longest_reads = 0;
    longest_writes = 0;
    longest_idles = 0;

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

      if ((cases % FILL_EVERY) == FILL_EVERY - 1) begin
        capture_block();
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

      @(negedge clk);
      entry_mode <= 1'b1;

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
      case_errors = errors;
      @(negedge clk);
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      waited = 1;
      while (!done && (waited < TIMEOUT)) begin
        @(negedge clk);
        waited++;

        // the second case sees start again while busy, which must be ignored
        if ((cases == 1) && (waited == 40)) begin
          start <= 1'b1;
        end else begin
          start <= 1'b0;
        end
      end
      @(negedge clk);
      entry_mode <= 1'b0;

      // a solver that never finishes is reset, so the next case starts clean
      good = 1'b1;
      if (!done && (waited >= TIMEOUT)) begin
        $error("case %0d: no done after %0d cycles", cases, TIMEOUT);
        good = 1'b0;
        srst_n <= 1'b0;
        repeat (2) @(negedge clk);
        srst_n <= 1'b1;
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
        if (solve_cycles > BUDGET) begin
          $error("case %0d: %0d cycles from start to done, over the budget of %0d", cases, solve_cycles, BUDGET);
          good = 1'b0;
        end
        if (expected_outcome < 3) begin
          outcome_cases[expected_outcome]++;
          if (solve_cycles > most_cycles[expected_outcome]) begin
            most_cycles[expected_outcome] = solve_cycles;
          end
        end
        if (solve_cycles > longest_cycles) begin
          longest_cycles = solve_cycles;
          longest_reads = sram_reads;
          longest_writes = sram_writes;
          longest_idles = sram_idles;
        end
      end
      if (errors != case_errors) begin
        $error("case %0d: %0d bench checks failed during the solve", cases, errors - case_errors);
        good = 1'b0;
      end
      if (good) begin
        passed++;
      end
      cases++;
    end
    $fclose(file);

    pair_summary = "";
    for (int kind = 0; kind < PAIR_KINDS; kind++) begin
      pair_summary = {pair_summary, $sformatf(", %s %0d of %0d", pair_names[kind], pairs_earliest[kind], pairs_seen[kind])};
      if (pairs_earliest[kind] == 0) begin
        $error("pair %s never seen at the earliest cycle (%0d seen)", pair_names[kind], pairs_seen[kind]);
        errors++;
      end
    end

    $display("solver TAPS=%0d: %0d of %0d cases pass", TAPS, passed, cases);
    $display("SOLVER TAPS=%0d solve cycles: commit %0d (%0d cases), converged %0d (%0d), pivot %0d (%0d), budget %0d; SRAM cycles of the longest solve: read %0d, write %0d, idle %0d; dependent pairs at the earliest cycle%s",
             TAPS, most_cycles[0], outcome_cases[0], most_cycles[1], outcome_cases[1], most_cycles[2], outcome_cases[2],
             BUDGET, longest_reads, longest_writes, longest_idles, pair_summary);
    if ((cases == 0) || (passed != cases) || (errors != 0)) begin
      $display("BENCH FAIL");
      $fatal(1, "solver TAPS=%0d: %0d failing cases, %0d bench check failures", TAPS, cases - passed, errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
