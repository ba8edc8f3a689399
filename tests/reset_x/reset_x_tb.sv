`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTL_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;

  // every input but the clocks and resets is held at a known level
  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n;
  logic        ctl_rst_n;
  logic [3:0]  lane_clk = 4'b0;

  logic [31:0] out_data;
  logic [1:0]  out_antenna;
  logic        out_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [12:0] scan_out;

  wasaga_iqc dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .rx_fclk0      (lane_clk[0]),
    .rx_data0      (8'h00),
    .rx_frame0     (1'b0),
    .rx_fclk1      (lane_clk[1]),
    .rx_data1      (8'h00),
    .rx_frame1     (1'b0),
    .rx_fclk2      (lane_clk[2]),
    .rx_data2      (8'h00),
    .rx_frame2     (1'b0),
    .rx_fclk3      (lane_clk[3]),
    .rx_data3      (8'h00),
    .rx_frame3     (1'b0),
    .tx_data       (32'h0),
    .tx_valid      (1'b0),
    .out_data      (out_data),
    .out_antenna   (out_antenna),
    .out_valid     (out_valid),
    .s_axi_awaddr  (12'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b0),
    .scan_in       (13'h0),
    .scan_out      (scan_out)
  );

  // clocks: ctl_clk rises with every second core_clk edge
  always #0.4445 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    ctl_clk <= 1'b1;
    @(posedge core_clk);
    ctl_clk <= 1'b0;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.3 * lane);
      forever #1.01725 lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // scan_out is left out: in the functional mode a stitched netlist drives it
  // from the last flop of each chain, which may be a data flop without reset
  logic [9:0] control;
  assign control = {out_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                    s_axi_bresp, s_axi_rresp};

  // both resets for their minimum lengths from an unknown start, then watch the control outputs
  int unknown;

  initial begin
    unknown = 0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
        ctl_rst_n <= 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 8) begin
          $display("unknown control output at %0.2f ns: out_valid %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                   $realtime, out_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                   s_axi_bresp, s_axi_rresp);
        end
      end
    end

    if (unknown != 0) begin
      $display("RESET X FAIL: %0d of %0d cycles with an unknown control output after reset", unknown, WATCH_CYCLES);
      $error("unknown control output after reset");
    end else begin
      $display("RESET X PASS: every control output known in %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("RESET X FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
