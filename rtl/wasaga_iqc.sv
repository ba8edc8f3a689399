module wasaga_iqc (
  // clocks and resets
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,

  // receive lanes
  input  logic        rx_fclk0,
  input  logic [7:0]  rx_data0,
  input  logic        rx_frame0,
  input  logic        rx_fclk1,
  input  logic [7:0]  rx_data1,
  input  logic        rx_frame1,
  input  logic        rx_fclk2,
  input  logic [7:0]  rx_data2,
  input  logic        rx_frame2,
  input  logic        rx_fclk3,
  input  logic [7:0]  rx_data3,
  input  logic        rx_frame3,

  // transmit reference
  input  logic [31:0] tx_data,
  input  logic        tx_valid,

  // corrected output
  output logic [31:0] out_data,
  output logic [1:0]  out_antenna,
  output logic        out_valid,

  // register access
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // scan, stitched in the layout
  input  logic        scan_en,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  import wiq_pkg::*;

  // resets
  logic core_arst_n;
  logic core_srst_n;
  logic ctl_arst_n;
  logic ctl_srst_n;

  wiq_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .arst_n  (core_arst_n),
    .srst_n  (core_srst_n)
  );

  wiq_reset_sync u_ctl_reset (
    .clk     (ctl_clk),
    .rst_n   (ctl_rst_n),
    .scan_en (scan_en),
    .arst_n  (ctl_arst_n),
    .srst_n  (ctl_srst_n)
  );

  // lanes
  logic [3:0]   lane_fclk;
  logic [31:0]  lane_pins;
  logic [3:0]   lane_frame;
  logic [3:0]   lane_enable;
  logic [3:0]   lane_reset;
  logic [3:0]   lane_avail;
  logic [3:0]   lane_rd_en;
  logic [127:0] lane_rd_data;
  logic [3:0]   lane_rd_mark;
  logic [3:0]   lane_ready;
  logic [3:0]   lane_locked;
  logic [3:0]   lane_overflow_event;
  logic [3:0]   lane_frame_error_event;

  assign lane_fclk  = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign lane_pins  = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign lane_frame = {rx_frame3, rx_frame2, rx_frame1, rx_frame0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    wiq_lane u_lane (
      .rx_fclk           (lane_fclk[lane]),
      .rx_data           (lane_pins[8*lane +: 8]),
      .rx_frame          (lane_frame[lane]),
      .core_clk          (core_clk),
      .core_arst_n       (core_arst_n),
      .core_srst_n       (core_srst_n),
      .scan_en           (scan_en),
      .lane_enable       (lane_enable[lane]),
      .lane_reset        (lane_reset[lane]),
      .rd_avail          (lane_avail[lane]),
      .rd_en             (lane_rd_en[lane]),
      .rd_data           (lane_rd_data[32*lane +: 32]),
      .rd_mark           (lane_rd_mark[lane]),
      .ready             (lane_ready[lane]),
      .locked            (lane_locked[lane]),
      .overflow_event    (lane_overflow_event[lane]),
      .frame_error_event (lane_frame_error_event[lane])
    );
  end

  // scheduler
  logic        issue_valid;
  logic [1:0]  issue_antenna;
  logic [31:0] issue_data;
  logic        issue_mark;

  wiq_scheduler u_scheduler (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .lane_avail    (lane_avail),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_data  (lane_rd_data),
    .lane_rd_mark  (lane_rd_mark),
    .issue_valid   (issue_valid),
    .issue_antenna (issue_antenna),
    .issue_data    (issue_data),
    .issue_mark    (issue_mark)
  );

  // corrector
  logic                  cfg_we;
  logic [1:0]            cfg_antenna;
  logic [2:0]            cfg_tap;
  logic [31:0]           cfg_data;
  logic                  commit_we;
  logic [1:0]            commit_antenna;
  logic [TAPS*32-1:0]    commit_data;
  logic [4*TAPS*32-1:0]  coef_all;

  wiq_corrector u_corrector (
    .clk            (core_clk),
    .srst_n         (core_srst_n),
    .issue_valid    (issue_valid),
    .issue_antenna  (issue_antenna),
    .issue_data     (issue_data),
    .history_clear  (~lane_ready),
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

  // transmit reference at the pins
  logic        tx_valid_q;
  logic [31:0] tx_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_data_q <= tx_data;
  end

  // estimation loop
  est_config_t est_config;
  est_status_t est_status;
  logic        clear_updates;
  logic [3:0]  clear_discards;

  wiq_estimator u_estimator (
    .clk            (core_clk),
    .srst_n         (core_srst_n),
    .scan_en        (scan_en),
    .est_config     (est_config),
    .est_status     (est_status),
    .clear_updates  (clear_updates),
    .clear_discards (clear_discards),
    .lane_ready     (lane_ready),
    .x_valid        (issue_valid),
    .x_antenna      (issue_antenna),
    .x_data         (issue_data),
    .x_mark         (issue_mark),
    .e_valid        (out_valid),
    .e_antenna      (out_antenna),
    .e_data         (out_data),
    .tx_valid       (tx_valid_q),
    .tx_data        (tx_data_q),
    .coef_all       (coef_all),
    .commit_we      (commit_we),
    .commit_antenna (commit_antenna),
    .commit_data    (commit_data)
  );

  // register access
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  wiq_axi_slave u_axi (
    .clk           (ctl_clk),
    .arst_n        (ctl_arst_n),
    .srst_n        (ctl_srst_n),
    .core_arst_n   (core_arst_n),
    .core_srst_n   (core_srst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  wiq_regfile u_regfile (
    .clk                    (core_clk),
    .srst_n                 (core_srst_n),
    .req                    (req),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .req_wstrb              (req_wstrb),
    .ack                    (ack),
    .ack_rdata              (ack_rdata),
    .ack_error              (ack_error),
    .lane_enable            (lane_enable),
    .lane_reset             (lane_reset),
    .lane_ready             (lane_ready),
    .lane_locked            (lane_locked),
    .lane_overflow_event    (lane_overflow_event),
    .lane_frame_error_event (lane_frame_error_event),
    .est_config             (est_config),
    .est_status             (est_status),
    .clear_updates          (clear_updates),
    .clear_discards         (clear_discards),
    .cfg_we                 (cfg_we),
    .cfg_antenna            (cfg_antenna),
    .cfg_tap                (cfg_tap),
    .cfg_data               (cfg_data),
    .coef_all               (coef_all)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // corrector latency: lane_rd_en is sampled on the edge that reads the
  // FIFO and out_valid one edge after the edge that loads it, so a read
  // shows ISSUE_TO_OUT + 1 samples later. each delay is split in two to
  // keep every history under the simulator's warning threshold
  //
  // only reads after the end of a reset are judged, since the state before
  // the first reset is arbitrary. these two registers are read by the
  // assertions alone, so synthesis removes them, and the start value of the
  // first keeps the assertions off until a reset has been seen
  logic       reset_seen_q = 1'b0;
  logic [3:0] reset_age_q;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      reset_seen_q <= 1'b1;
      reset_age_q <= '0;
    end else if (reset_age_q != 4'(ISSUE_TO_OUT + 1)) begin
      reset_age_q <= reset_age_q + 4'd1;
    end
  end

  wire reads_after_reset = reset_seen_q && reset_age_q == 4'(ISSUE_TO_OUT + 1);

  property read_gives_output;
    @(posedge core_clk)
    reads_after_reset |-> out_valid == $past($past(|lane_rd_en, ISSUE_TO_OUT / 2), ISSUE_TO_OUT + 1 - ISSUE_TO_OUT / 2);
  endproperty

  property output_keeps_antenna;
    @(posedge core_clk)
    reads_after_reset && out_valid |-> out_antenna == $past($past({lane_rd_en[3] | lane_rd_en[2], lane_rd_en[3] | lane_rd_en[1]}, ISSUE_TO_OUT / 2), ISSUE_TO_OUT + 1 - ISSUE_TO_OUT / 2);
  endproperty

  property zero_taps_give_sample;
    @(posedge core_clk)
    reads_after_reset && out_valid && coef_all[out_antenna*TAPS*32 +: TAPS*32] == '0 && $past($past(coef_all[{lane_rd_en[3] | lane_rd_en[2], lane_rd_en[3] | lane_rd_en[1]}*TAPS*32 +: TAPS*32] == '0, ISSUE_TO_OUT / 2), ISSUE_TO_OUT + 1 - ISSUE_TO_OUT / 2)
    |-> out_data == $past($past((lane_rd_data[31:0] & {32{lane_rd_en[0]}}) | (lane_rd_data[63:32] & {32{lane_rd_en[1]}}) | (lane_rd_data[95:64] & {32{lane_rd_en[2]}}) | (lane_rd_data[127:96] & {32{lane_rd_en[3]}}), ISSUE_TO_OUT / 2), ISSUE_TO_OUT + 1 - ISSUE_TO_OUT / 2);
  endproperty

  assert property (read_gives_output);
  assert property (output_keeps_antenna);
  assert property (zero_taps_give_sample);
  cover property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1) out_valid && coef_all[out_antenna*TAPS*32 +: TAPS*32] == '0);

endmodule
