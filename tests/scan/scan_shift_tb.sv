`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;

  // every clock runs at the shift period, low at the start of a cycle
  logic shift_clk = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  wasaga_iqc dut (
    .core_clk      (shift_clk),
    .ctl_clk       (shift_clk),
    .core_rst_n    (1'b1),
    .ctl_rst_n     (1'b1),
    .rx_fclk0      (shift_clk),
    .rx_data0      (8'h00),
    .rx_frame0     (1'b0),
    .rx_fclk1      (shift_clk),
    .rx_data1      (8'h00),
    .rx_frame1     (1'b0),
    .rx_fclk2      (shift_clk),
    .rx_data2      (8'h00),
    .rx_frame2     (1'b0),
    .rx_fclk3      (shift_clk),
    .rx_data3      (8'h00),
    .rx_frame3     (1'b0),
    .tx_data       (32'h0),
    .tx_valid      (1'b0),
    .out_data      (),
    .out_antenna   (),
    .out_valid     (),
    .s_axi_awaddr  (12'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain table from the netlist trace: length and output inversion
  int length [CHAINS];
  bit invert [CHAINS];

  initial begin
    string path;
    string clock;
    int file;
    int chain;
    int flops;
    int odd;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %s %d %d", chain, clock, flops, odd) != 4 || chain != line) begin
        $fatal(1, "%s has no line for chain %0d", path, line);
      end
      length[chain] = flops;
      invert[chain] = odd[0];
    end
    $fclose(file);
  end

  // the bit applied to a chain in a cycle: zeros to flush, one walking 1,
  // zeros, then a pseudo-random run of twice the chain length and more
  function automatic int walk_cycle(int chain);
    return length[chain] + 16;
  endfunction

  function automatic int random_start(int chain);
    return 2 * length[chain] + 32;
  endfunction

  function automatic int random_end(int chain);
    return random_start(chain) + 2 * length[chain] + 64;
  endfunction

  bit pattern [CHAINS][$];

  task automatic make_patterns(int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr = 31'h1234567 + 31'(chain * 7919);
      pattern[chain] = {};
      for (int cycle = 0; cycle < cycles; cycle++) begin
        bit value = 1'b0;
        if (cycle == walk_cycle(chain)) begin
          value = 1'b1;
        end else if (cycle >= random_start(chain) && cycle < random_end(chain)) begin
          value = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
        pattern[chain].push_back(value);
      end
    end
  endtask

  int errors [CHAINS];
  int delay [CHAINS];

  initial begin
    int cycles;
    int failed;
    int source;
    logic seen;
    bit good;
    cycles = 0;
    failed = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has a length of %0d", chain, length[chain]);
      end
      cycles = (random_end(chain) + length[chain] + 16 > cycles) ? random_end(chain) + length[chain] + 16 : cycles;
      errors[chain] = 0;
      delay[chain] = -1;
    end
    make_patterns(cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // inputs change at the start of a cycle, 2.5 ns ahead of the rising edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4) shift_clk = 1'b1;
      #(PERIOD / 2) shift_clk = 1'b0;
      #(PERIOD / 5);

      // strobe after the falling edge: a chain of N flops shows a bit N clock pulses after it was applied
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain] ^ invert[chain];
        source = cycle - length[chain] + 1;
        if (delay[chain] < 0 && cycle >= walk_cycle(chain) && seen === 1'b1) begin
          delay[chain] = cycle - walk_cycle(chain) + 1;
        end
        if (source >= 0 && seen !== pattern[chain][source]) begin
          if (errors[chain] < 4) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[chain][source] ^ invert[chain]);
          end
          errors[chain]++;
        end
      end
      #(PERIOD - PERIOD / 4 - PERIOD / 2 - PERIOD / 5);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      good = errors[chain] == 0 && delay[chain] == length[chain];
      $display("CHAIN %0d flops %0d delay %0d wrong bits %0d %s", chain, length[chain], delay[chain], errors[chain],
               good ? "PASS" : "FAIL");
      failed += good ? 0 : 1;
    end
    $display("%0d cycles of %.1f ns", cycles, PERIOD);
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
