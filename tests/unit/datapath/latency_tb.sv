`timescale 1ns/1ps

module latency_tb;

  // the specification's limit, FIFO read to output register
  localparam int LIMIT = 11;

  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic [7:0]  lane_data [4];
  logic [3:0]  lane_frame = '0;
  logic [31:0] out_data;
  logic [1:0]  out_antenna;
  logic        out_valid;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic [12:0] scan_out;

  wasaga_iqc dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .rx_fclk0      (lane_clk[0]),
    .rx_data0      (lane_data[0]),
    .rx_frame0     (lane_frame[0]),
    .rx_fclk1      (lane_clk[1]),
    .rx_data1      (lane_data[1]),
    .rx_frame1     (lane_frame[1]),
    .rx_fclk2      (lane_clk[2]),
    .rx_data2      (lane_data[2]),
    .rx_frame2     (lane_frame[2]),
    .rx_fclk3      (lane_clk[3]),
    .rx_data3      (lane_data[3]),
    .rx_frame3     (lane_frame[3]),
    .tx_data       (32'h0),
    .tx_valid      (1'b0),
    .out_data      (out_data),
    .out_antenna   (out_antenna),
    .out_valid     (out_valid),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       (13'h0),
    .scan_out      (scan_out)
  );

  // ctl_clk rises with every second core_clk edge
  always #0.44445 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    ctl_clk <= ~ctl_clk;
  end

  // four lanes a little apart in rate, each sample tagged with its lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    real quarter;
    int  seq = 0;

    initial begin
      logic [31:0] word;
      quarter = (2.0345 + 0.013 * lane) / 4.0;
      lane_data[lane] = '0;
      #(0.3 * lane);
      forever begin
        word = {2'(lane), 14'(seq), 16'(seq * 7 + lane)};
        seq++;
        lane_data[lane] = word[31:24];
        lane_frame[lane] = 1'b1;
        #(quarter) lane_clk[lane] = 1'b1;
        #(quarter) lane_data[lane] = word[23:16];
        #(quarter) lane_clk[lane] = 1'b0;
        #(quarter) lane_data[lane] = word[15:8];
        lane_frame[lane] = 1'b0;
        #(quarter) lane_clk[lane] = 1'b1;
        #(quarter) lane_data[lane] = word[7:0];
        #(quarter) lane_clk[lane] = 1'b0;
        #(quarter);
      end
    end
  end

  // measurement through the hierarchy: every read against every output
  int          cycle = 0;
  int          reads [$];
  logic [31:0] read_data [$];
  logic [1:0]  read_lane [$];
  int          measured = 0;
  int          longest = 0;
  int          shortest = 1000;
  int          errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n && dut.core_srst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.lane_rd_en[lane]) begin
          reads.push_back(cycle);
          read_data.push_back(dut.lane_rd_data[32*lane +: 32]);
          read_lane.push_back(2'(lane));
        end
      end
      if (dut.out_valid) begin
        if (reads.size() == 0) begin
          errors++;
          $display("output without a read at cycle %0d", cycle);
        end else begin
          int latency;
          latency = cycle - reads.pop_front();
          measured++;
          longest = latency > longest ? latency : longest;
          shortest = latency < shortest ? latency : shortest;
          if (dut.out_antenna !== read_lane.pop_front() || dut.out_data !== read_data.pop_front()) begin
            errors++;
            $display("output at cycle %0d is not the sample read", cycle);
          end
        end
      end
    end
  end

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    @(posedge ctl_clk);
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= value;
    wvalid <= 1'b1;
    do @(posedge ctl_clk); while (!(awready && wready));
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    do @(posedge ctl_clk); while (!bvalid);
  endtask

  // the RTL's assertions hold from reset on. From a random start the first
  // edges can still carry a request that the register file takes before
  // its synchronous reset, so they are checked from the fourth edge
  initial begin
    $assertoff;
    repeat (4) @(posedge core_clk);
    $asserton;
  end

  initial begin
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // every lane enabled, all taps zero from reset
    write_register(12'h004, 32'h0000_000f);
    repeat (3000) @(posedge core_clk);

    if (measured == 0) begin
      errors++;
      $display("no read reached the output");
    end else begin
      $display("corrector latency %0d cycles (limit %0d), %0d samples, shortest %0d", longest, LIMIT, measured, shortest);
    end
    if (longest > LIMIT || longest != shortest) begin
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
