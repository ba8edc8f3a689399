`timescale 1ns/1ps

module wasaga_iqc_tb;

  localparam int MAX_TAPS = 6;
  localparam int BLOCK = 2048;
  localparam int LEAD = 8;
  localparam int MAX_SLOTS = 12;
  localparam int MAX_BLOCKS = 12;
  localparam int MAX_RUNS = 6;
  localparam int RESYNC_WINDOW = 16;

  typedef logic [MAX_TAPS-1:0][31:0] taps_t;

  typedef struct packed {
    logic [31:0] value;
    logic [15:0] epoch;
  } sent_t;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_LANE_CTRL    = 12'h004;
  localparam logic [11:0] REG_LANE_STATUS  = 12'h008;
  localparam logic [11:0] REG_LANE_FAULT   = 12'h00C;
  localparam logic [11:0] REG_EST_CTRL     = 12'h010;
  localparam logic [11:0] REG_EST_CONFIG   = 12'h014;
  localparam logic [11:0] REG_EST_LIMITS   = 12'h018;
  localparam logic [11:0] REG_CTT_FLOOR    = 12'h01C;
  localparam logic [11:0] REG_METRIC_LEVEL = 12'h020;
  localparam logic [11:0] REG_LANE_TIMEOUT = 12'h024;
  localparam logic [11:0] REG_EST_STATUS   = 12'h030;
  localparam logic [11:0] REG_EST_METRIC   = 12'h034;
  localparam logic [11:0] REG_EST_UPDATES  = 12'h038;
  localparam logic [11:0] REG_EST_DISCARDS = 12'h03C;
  localparam logic [11:0] REG_EST_CYCLES   = 12'h040;
  localparam logic [11:0] REG_COEF         = 12'h100;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [7:0] REVISION = 8'h04;

  // outcome codes of the vector files
  localparam int OUTCOME_COMMIT = 0;
  localparam int OUTCOME_CONVERGED = 1;
  localparam int OUTCOME_PIVOT = 2;
  localparam int OUTCOME_CTT = 3;
  localparam int OUTCOME_TXGAP = 4;
  localparam int OUTCOME_LANESTOP = 5;
  localparam int OUTCOME_LANEDISABLE = 6;
  // the bench's own, for a block that it faults
  localparam int OUTCOME_LANEFAULT = 7;

  // lane faults that the bench makes
  localparam int FAULT_NONE = 0;
  localparam int FAULT_OVERFLOW = 1;
  localparam int FAULT_FRAME_ERROR = 2;

  localparam real NOMINAL_LANE_NS = 2.0345;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTL_RESET_CYCLES = 4;

  // ports
  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic [3:0]  lane_clk = 4'b0;
  logic [7:0]  lane_data [4] = '{default: 8'h00};
  logic [3:0]  lane_frame = 4'b0;
  logic [31:0] tx_data = 32'h0;
  logic        tx_valid = 1'b0;
  wire  [31:0] out_data;
  wire  [1:0]  out_antenna;
  wire         out_valid;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'h0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [12:0] scan_in = 13'h0;
  wire  [12:0] scan_out;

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
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .out_data      (out_data),
    .out_antenna   (out_antenna),
    .out_valid     (out_valid),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run bookkeeping
  longint cycle = 0;
  string  test_name = "workload";
  int     errors = 0;
  int     taps = 4;
  int     update_max = -1;
  real    watchdog_ns = 20000.0;
  bit     judge = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (%0.3f ns, cycle %0d)", message, $realtime, cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (update_max >= 0) begin
      $display("FIGURE update_cycles %0d", update_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    end
  end

  // clocks, with ctl_clk rising on every second core_clk rising edge
  real     core_period = 0.8889;
  real     core_high = 0.444;
  real     core_low = 0.445;
  bit      core_stop = 1'b0;

  initial begin : clocks
    int period_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = int'(core_period * 1000.0);
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low);
      wait (!core_stop);
      cycle = cycle + 1;
      core_clk = 1'b1;
      ctl_clk = cycle[0];
      #(core_high);
      core_clk = 1'b0;
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // lane drivers
  real         lane_period [4] = '{default: NOMINAL_LANE_NS};
  real         lane_jitter [4] = '{default: 0.0};
  bit          lane_run [4] = '{default: 1'b1};
  bit          lane_fill [4] = '{default: 1'b1};
  bit          lane_paused [4] = '{default: 1'b0};
  bit          lane_live [4] = '{default: 1'b0};
  bit          lane_corrupt [4] = '{default: 1'b0};
  int          lane_misframe [4] = '{default: 0};
  // script entries: idle cycle, sample not expected at the output, pause after, sample
  logic [34:0] lane_script [4][$];
  logic [31:0] lane_seed [4] = '{32'h1f2e3d4c, 32'h5a6b7c8d, 32'h9e0f1a2b, 32'h3c4d5e6f};
  longint      lane_count [4] = '{default: 0};
  logic [15:0] lane_epoch [4] = '{default: 16'h0};
  int          lane_stuck [4] = '{default: 0};
  bit          lane_strict [4] = '{default: 1'b0};
  logic [3:0]  lane_enable_now = 4'h0;
  logic [3:0]  lane_reset_now = 4'h0;

  // expected samples of each antenna, in the order sent
  sent_t       sent_q [4][$];

  // every sample of one lane as sent and as seen at the output, with its cycle
  typedef struct packed {
    logic [31:0] value;
    longint      at;
  } stamp_t;

  int          watch_lane = -1;
  stamp_t      watch_sent [$];
  stamp_t      watch_seen [$];

  function automatic logic [31:0] next_fill(input int l);
    logic [31:0] s;
    s = lane_seed[l];
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    lane_seed[l] = s;
    return s;
  endfunction

  task automatic lane_quarter(input int l);
    real quarter;
    quarter = lane_period[l] / 4.0;
    if (lane_jitter[l] > 0.0) begin
      quarter = quarter * (1.0 + lane_jitter[l] * (real'($urandom_range(2000)) / 1000.0 - 1.0));
    end
    #(quarter);
  endtask

  task automatic lane_halt(input int l);
    while (!lane_run[l]) begin
      @(posedge core_clk);
    end
  endtask

  task automatic lane_cycle(input int l, input logic [7:0] rise_byte, input logic [7:0] fall_byte,
                            input logic rise_frame, input logic fall_frame);
    lane_halt(l);
    lane_data[l] = rise_byte;
    lane_frame[l] = rise_frame;
    lane_quarter(l);
    lane_clk[l] = 1'b1;
    lane_quarter(l);
    lane_halt(l);
    lane_data[l] = fall_byte;
    lane_frame[l] = fall_frame;
    lane_quarter(l);
    lane_clk[l] = 1'b0;
    lane_quarter(l);
  endtask

  task automatic lane_driver(input int l);
    logic [34:0] entry;
    logic [31:0] value;
    logic        pause_after;
    logic        corrupt;
    forever begin
      // a lane keeps its own time while core_clk is stopped
      while (lane_paused[l] || !lane_run[l] || (lane_script[l].size() == 0 && !lane_fill[l])) begin
        if (core_stop) begin
          #(0.2);
        end else begin
          @(posedge core_clk or posedge core_stop);
        end
      end
      if (lane_script[l].size() > 0) begin
        entry = lane_script[l].pop_front();
      end else begin
        entry = {3'b000, next_fill(l)};
      end
      if (entry[34]) begin
        lane_cycle(l, 8'h00, 8'h00, 1'b0, 1'b0);
        continue;
      end
      value = entry[31:0];
      pause_after = entry[32];
      corrupt = lane_corrupt[l] || lane_misframe[l] > 0;
      lane_corrupt[l] = 1'b0;
      if (lane_misframe[l] > 0) begin
        lane_misframe[l]--;
      end
      if (lane_live[l] && !corrupt && !entry[33]) begin
        sent_q[l].push_back('{value: value, epoch: lane_epoch[l]});
      end
      lane_count[l]++;

      // a corrupted sample carries frame 1, 0 in its first cycle
      lane_cycle(l, value[31:24], value[23:16], 1'b1, !corrupt);
      lane_cycle(l, value[15:8], value[7:0], 1'b0, 1'b0);
      if (l == watch_lane) begin
        watch_sent.push_back('{value: value, at: cycle});
      end
      if (pause_after) begin
        lane_paused[l] = 1'b1;
      end
    end
  endtask

  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial lane_driver(l);
  end

  // transmit reference
  logic [31:0] tx_script [$];
  bit          tx_nominal = 1'b0;
  real         tx_phase = 0.0;
  longint      tx_beats = 0;
  longint      tx_last_cycle = 0;
  longint      tx_hold_beat = -1;
  int          tx_hold_cycles = 0;
  int          tx_hold_left = 0;
  logic [31:0] tx_noise = 32'h2468ace1;

  always @(posedge core_clk) begin : tx_driver
    logic beat;
    beat = 1'b0;
    if (tx_hold_left > 0) begin
      tx_hold_left = tx_hold_left - 1;
    end else if (tx_script.size() > 0) begin
      if (tx_nominal) begin
        tx_phase = tx_phase + 245.76 / 1125.0;
        if (tx_phase >= 1.0) begin
          tx_phase = tx_phase - 1.0;
          beat = 1'b1;
        end
      end else begin
        beat = 1'b1;
      end
    end
    tx_noise = {tx_noise[30:0], tx_noise[31] ^ tx_noise[21] ^ tx_noise[1] ^ tx_noise[0]};
    if (beat) begin
      tx_data <= tx_script.pop_front();
      tx_valid <= 1'b1;
      tx_beats = tx_beats + 1;
      tx_last_cycle = cycle + 1;
      if (tx_beats == tx_hold_beat) begin
        tx_hold_left = tx_hold_cycles;
      end
    end else begin
      tx_data <= tx_noise;
      tx_valid <= 1'b0;
    end
  end

  // axi master, driving 100 ps after each ctl_clk edge and sampling at the edge
  localparam real DRIVE_NS = 0.1;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input bit at_once = 1'b0);
    int   guard;
    logic aw_taken;
    logic w_taken;
    logic b_taken;
    resp = 2'bxx;
    if (!at_once) begin
      @(posedge ctl_clk);
      #(DRIVE_NS);
    end
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    guard = 0;
    forever begin
      @(posedge ctl_clk);
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      b_taken = !s_axi_awvalid && !s_axi_wvalid && s_axi_bvalid === 1'b1;
      if (b_taken) begin
        resp = s_axi_bresp;
      end
      #(DRIVE_NS);
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (b_taken) begin
        s_axi_bready = 1'b0;
        break;
      end
      guard++;
      if (guard > 4000) begin
        fail($sformatf("write of %08h to %03h got no response", data, addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input bit at_once = 1'b0);
    int   guard;
    logic ar_taken;
    logic r_taken;
    data = 32'hx;
    resp = 2'bxx;
    if (!at_once) begin
      @(posedge ctl_clk);
      #(DRIVE_NS);
    end
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    guard = 0;
    forever begin
      @(posedge ctl_clk);
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      r_taken = !s_axi_arvalid && s_axi_rvalid === 1'b1;
      if (r_taken) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
      end
      #(DRIVE_NS);
      if (ar_taken) begin
        s_axi_arvalid = 1'b0;
      end
      if (r_taken) begin
        s_axi_rready = 1'b0;
        break;
      end
      guard++;
      if (guard > 4000) begin
        fail($sformatf("read of %03h got no response", addr));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== OKAY) begin
      fail($sformatf("write of %08h to %03h answered %0d, expected OKAY", data, addr, resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) begin
      fail($sformatf("read of %03h answered %0d, expected OKAY", addr, resp));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  function automatic logic [11:0] coef_address(input int a, input int k);
    return REG_COEF + 12'(32 * a + 4 * k);
  endfunction

  // statistics registers, cleared by a write
  function automatic string statistic_name(input logic [11:0] addr);
    return (addr == REG_EST_UPDATES) ? "EST_UPDATES" : "EST_DISCARDS";
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // what a write with these strobes leaves of a statistics register
  function automatic logic [31:0] cleared(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb);
    if (addr == REG_EST_UPDATES) begin
      return (strb != 4'h0) ? 32'h0 : value;
    end
    return value & ~strobe_mask(strb);
  endfunction

  // the written data is ignored, so it is random
  task automatic clear_statistic(input logic [11:0] addr, input logic [3:0] strb, input string what);
    logic [1:0] resp;
    axi_write(addr, $urandom(), strb, resp);
    if (resp !== OKAY) begin
      fail($sformatf("%s: write with strobes %04b to %s answered %0d, expected OKAY", what, strb,
                     statistic_name(addr), resp));
    end
  endtask

  task automatic statistic_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: %s reads %08h, expected %08h", what, statistic_name(addr), data, expected));
    end
  endtask

  // ready outputs stay low while either reset port is asserted
  always @(posedge ctl_clk) begin
    if (judge && (!core_rst_n || !ctl_rst_n)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail($sformatf("AXI ready high during reset (aw %b w %b ar %b)", s_axi_awready, s_axi_wready,
                       s_axi_arready));
      end
    end
  end

  // corrector arithmetic
  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] correct(input logic [31:0] x, input taps_t history, input taps_t w);
    longint sum_re;
    longint sum_im;
    longint wi;
    longint wq;
    longint si;
    longint sq;
    logic [31:0] s;
    sum_re = longint'($signed(x[31:16])) * 32768;
    sum_im = longint'($signed(x[15:0])) * 32768;
    for (int k = 0; k < taps; k++) begin
      s = (k == 0) ? x : history[k-1];
      wi = longint'($signed(w[k][31:16]));
      wq = longint'($signed(w[k][15:0]));
      si = longint'($signed(s[31:16]));
      sq = longint'($signed(s[15:0]));
      sum_re = sum_re + wi * si + wq * sq;
      sum_im = sum_im + wq * si - wi * sq;
    end
    return {sat16((sum_re + 16384) >>> 15), sat16((sum_im + 16384) >>> 15)};
  endfunction

  // output checking state, per antenna
  taps_t   history [4];
  taps_t   coef [4];
  taps_t   coef_next [4];
  bit      coef_pending [4] = '{default: 1'b0};
  longint  new_run_start [4] = '{default: -1};
  bit      commit_seen [4] = '{default: 1'b0};
  longint  commit_cycle [4] = '{default: 0};
  bit      synced [4] = '{default: 1'b0};
  bit      purge_due [4] = '{default: 1'b0};
  bit      unjudged [4] = '{default: 1'b0};
  longint  purge_cycle [4] = '{default: 0};
  int      skip_allow [4] = '{default: 0};
  int      exact_left [4] = '{default: 0};
  int      exact_drop [4] = '{default: 0};
  int      exact_skip [4] = '{default: 0};
  longint  outputs [4] = '{default: 0};
  longint  output_count = 0;
  longint  quiet_from = 0;
  bit      in_core_reset = 1'b0;

  // block capture seen at the ports
  bit          cap_on = 1'b0;
  int          cap_antenna = 0;
  longint      cap_resume = 0;
  int          cap_n = 0;
  logic [31:0] cap_x0 = 32'h0;
  logic [31:0] cap_e [BLOCK];
  longint      cap_end = 0;
  bit          cap_commit = 1'b0;
  taps_t       cap_w_new;

  initial begin
    for (int a = 0; a < 4; a++) begin
      history[a] = '0;
      coef[a] = '0;
      coef_next[a] = '0;
    end
    cap_w_new = '0;
    for (int n = 0; n < BLOCK; n++) begin
      cap_e[n] = 32'h0;
    end
  end

  // with samples dropped, saturated outputs can fit more than one sample, so every fitting
  // sequence is followed until the others fail
  localparam int MAX_TRACKS = 8;
  int      track_count [4] = '{default: 0};
  int      track_offset [4][MAX_TRACKS];
  taps_t   track_history [4][MAX_TRACKS];

  function automatic void match_tolerant(input int a, input logic [31:0] y);
    int          count;
    int          offset [MAX_TRACKS];
    taps_t       tracked [MAX_TRACKS];
    int          consumed;
    bit          known;
    logic [31:0] x;
    if (track_count[a] == 0) begin
      track_count[a] = 1;
      track_offset[a][0] = 0;
      track_history[a][0] = history[a];
    end
    count = 0;
    for (int t = 0; t < track_count[a]; t++) begin
      for (int j = 0; j <= skip_allow[a]; j++) begin
        if (track_offset[a][t] + j >= sent_q[a].size()) begin
          break;
        end
        x = sent_q[a][track_offset[a][t] + j].value;
        if (correct(x, track_history[a][t], coef[a]) == y ||
            (coef_pending[a] && correct(x, track_history[a][t], coef_next[a]) == y)) begin
          known = 1'b0;
          for (int u = 0; u < count; u++) begin
            if (offset[u] == track_offset[a][t] + j + 1 && tracked[u] == {track_history[a][t][MAX_TAPS-2:0], x}) begin
              known = 1'b1;
            end
          end
          if (!known && count < MAX_TRACKS) begin
            offset[count] = track_offset[a][t] + j + 1;
            tracked[count] = {track_history[a][t][MAX_TAPS-2:0], x};
            count++;
          end
        end
      end
    end
    if (count == 0) begin
      x = sent_q[a].size() > 0 ? sent_q[a][track_offset[a][0]].value : 32'h0;
      fail($sformatf("antenna %0d: output %08h fits none of the next %0d samples (%0d sequences followed)",
                     a, y, skip_allow[a] + 1, track_count[a]));
      track_count[a] = 0;
      unjudged[a] = 1'b1;
      return;
    end
    consumed = offset[0];
    for (int t = 1; t < count; t++) begin
      if (offset[t] < consumed) begin
        consumed = offset[t];
      end
    end
    for (int j = 0; j < consumed; j++) begin
      void'(sent_q[a].pop_front());
    end
    for (int t = 0; t < count; t++) begin
      track_offset[a][t] = offset[t] - consumed;
      track_history[a][t] = tracked[t];
    end
    track_count[a] = count;
    history[a] = tracked[0];
    if (count == 1 && skip_allow[a] == 0 && offset[0] == consumed) begin
      track_count[a] = 0;
    end
  endfunction

  function automatic void purge(input int a);
    unjudged[a] = 1'b0;
    track_count[a] = 0;
    for (int i = sent_q[a].size() - 1; i >= 0; i--) begin
      if (!lane_live[a] || sent_q[a][i].epoch != lane_epoch[a]) begin
        sent_q[a].delete(i);
      end
    end
    history[a] = '0;
    synced[a] = 1'b0;
    purge_due[a] = 1'b0;
  endfunction

  function automatic void take_output(input int a, input logic [31:0] y);
    int          found;
    logic [31:0] x;
    logic [31:0] expect_old;
    logic [31:0] expect_new;
    taps_t       h;

    found = -1;
    x = 32'h0;
    outputs[a]++;
    output_count++;
    if (purge_due[a] && cycle >= purge_cycle[a]) begin
      purge(a);
    end
    if (unjudged[a]) begin
      return;
    end
    if (!synced[a]) begin
      // the history is zero after a release, and every sample that fits starts a sequence
      h = '0;
      track_count[a] = 0;
      for (int j = 0; j < sent_q[a].size() && j < (lane_strict[a] ? 1 : RESYNC_WINDOW); j++) begin
        x = sent_q[a][j].value;
        if (sent_q[a][j].epoch == lane_epoch[a] &&
            (correct(x, h, coef[a]) == y || (coef_pending[a] && correct(x, h, coef_next[a]) == y)) &&
            track_count[a] < MAX_TRACKS) begin
          if (found < 0) begin
            found = j;
          end
          track_offset[a][track_count[a]] = j + 1;
          track_history[a][track_count[a]] = {h[MAX_TAPS-2:0], x};
          track_count[a]++;
        end
      end
      if (found < 0) begin
        fail($sformatf("antenna %0d: output %08h matches none of the first %0d samples sent since its lane was released (%0d queued)",
                       a, y, lane_strict[a] ? 1 : RESYNC_WINDOW, sent_q[a].size()));
        unjudged[a] = 1'b1;
        lane_strict[a] = 1'b0;
        return;
      end
      synced[a] = 1'b1;
      lane_strict[a] = 1'b0;
      for (int j = 0; j <= found; j++) begin
        void'(sent_q[a].pop_front());
      end
      for (int t = 0; t < track_count[a]; t++) begin
        track_offset[a][t] = track_offset[a][t] - found - 1;
      end
      history[a] = track_history[a][0];
      if (track_count[a] == 1) begin
        track_count[a] = 0;
      end
      return;
    end else if (skip_allow[a] > 0 || track_count[a] > 0) begin
      match_tolerant(a, y);
      return;
    end else begin
      if (sent_q[a].size() == 0) begin
        fail($sformatf("antenna %0d: output %08h with no sample outstanding", a, y));
        return;
      end
      x = sent_q[a][0].value;
      expect_old = correct(x, history[a], coef[a]);
      expect_new = coef_pending[a] ? correct(x, history[a], coef_next[a]) : expect_old;
      if (y == expect_old || y == expect_new) begin
        found = 0;
      end else begin
        fail($sformatf("antenna %0d: output %08h, expected %08h for sample %08h (history %08h %08h, coefficient 0 %08h)",
                       a, y, correct(x, history[a], coef[a]), x, history[a][0], history[a][1], coef[a][0]));
        unjudged[a] = 1'b1;
        return;
      end
    end

    // which coefficients this output used; the update time ends at the first output of the antenna from
    // which on every output matches the new coefficients
    if (coef_pending[a]) begin
      expect_old = correct(x, history[a], coef[a]);
      expect_new = correct(x, history[a], coef_next[a]);
      if (y == expect_new) begin
        if (new_run_start[a] < 0) begin
          new_run_start[a] = cycle;
        end
        if (y != expect_old) begin
          coef[a] = coef_next[a];
          coef_pending[a] = 1'b0;
          commit_seen[a] = 1'b1;
          commit_cycle[a] = new_run_start[a];
        end
      end else begin
        new_run_start[a] = -1;
      end
    end

    if (cap_on && a == cap_antenna && cycle > cap_resume && cap_n < BLOCK) begin
      if (cap_n == 0 && x != cap_x0) begin
        fail($sformatf("antenna %0d: first sample after the capture start is %08h, expected x[0] %08h",
                       a, x, cap_x0));
      end
      cap_e[cap_n] = y;
      cap_n++;
      if (cap_n == BLOCK) begin
        cap_end = cycle;
        if (cap_commit) begin
          coef_next[a] = cap_w_new;
          coef_pending[a] = 1'b1;
          new_run_start[a] = -1;
        end
      end
    end

    for (int j = 0; j <= found; j++) begin
      void'(sent_q[a].pop_front());
    end
    history[a] = {history[a][MAX_TAPS-2:0], x};

    // after the samples that a full FIFO held, the next ones must be missing
    if (exact_left[a] > 0) begin
      exact_left[a]--;
      if (exact_left[a] == 0) begin
        for (int j = 0; j < exact_drop[a] && sent_q[a].size() > 0; j++) begin
          void'(sent_q[a].pop_front());
        end
        skip_allow[a] = exact_skip[a];
      end
    end
  endfunction

  always @(posedge core_clk) begin : output_check
    if (judge) begin
      if (in_core_reset) begin
        if (cycle >= quiet_from && out_valid !== 1'b0) begin
          fail("out_valid high while core_rst_n is asserted");
        end
      end else if (out_valid === 1'b1) begin
        take_output(int'(out_antenna), out_data);
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown after reset");
      end
    end
  end

  always @(posedge core_clk) begin : watch_output
    if (watch_lane >= 0 && out_valid === 1'b1 && int'(out_antenna) == watch_lane) begin
      watch_seen.push_back('{value: out_data, at: cycle});
    end
  end

  // resets
  task automatic clear_expectations();
    for (int a = 0; a < 4; a++) begin
      lane_live[a] = 1'b0;
      lane_epoch[a]++;
      purge(a);
      coef[a] = '0;
      coef_next[a] = '0;
      coef_pending[a] = 1'b0;
      new_run_start[a] = -1;
    end
    lane_enable_now = 4'h0;
    lane_reset_now = 4'h0;
    cap_on = 1'b0;
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    quiet_from = cycle + 3;
    clear_expectations();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    assert_core_reset();
    core_wait(cycles);
    release_core_reset();
  endtask

  task automatic ctl_reset(input int cycles);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    repeat (cycles) @(posedge ctl_clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
  endtask

  // lane control with the bench's view of which samples can appear
  task automatic lane_control(input logic [3:0] enable, input logic [3:0] reset_bits, input bit at_once = 1'b0);
    logic [3:0] old_hold;
    logic [3:0] new_hold;
    logic [1:0] resp;
    old_hold = ~lane_enable_now | lane_reset_now;
    new_hold = ~enable | reset_bits;
    for (int l = 0; l < 4; l++) begin
      // an output whose history overlaps the clear at the hold is not specified, so the outputs
      // of a lane from the write to its purge are not judged
      if (!old_hold[l] && new_hold[l]) begin
        lane_live[l] = 1'b0;
        unjudged[l] = 1'b1;
      end
      // a hold shorter than the corrector pipeline keeps its purge, which then spares the samples sent since
      // the release
      if (old_hold[l] && !new_hold[l]) begin
        lane_epoch[l]++;
        lane_live[l] = 1'b1;
        if (!purge_due[l] || cycle >= purge_cycle[l]) begin
          purge(l);
        end
      end
    end
    axi_write(REG_LANE_CTRL, {24'h0, reset_bits, enable}, 4'hF, resp, at_once);
    expect_response(resp, OKAY, "LANE_CTRL write");
    for (int l = 0; l < 4; l++) begin
      if (!old_hold[l] && new_hold[l]) begin
        purge_due[l] = 1'b1;
        purge_cycle[l] = cycle + 14;
      end
    end
    lane_enable_now = enable;
    lane_reset_now = reset_bits;
  endtask

  task automatic wait_lanes_ready(input logic [3:0] mask);
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      core_wait(20);
      reg_read(REG_LANE_STATUS, status);
      guard++;
    end while (((status[3:0] & status[7:4] & mask) != mask) && guard < 400);
    if (guard >= 400) begin
      fail($sformatf("lanes %04b not ready and locked, LANE_STATUS %08h", mask, status));
    end
  endtask

  // lanes released with their clocks stopped, then idle cycles, two samples to lock on, which are never
  // written, and the scripted samples; the first output of each must be the first scripted sample
  task automatic release_aligned(input logic [3:0] mask, input int samples, input bit pause);
    lane_control(lane_enable_now & ~mask, lane_reset_now);
    for (int l = 0; l < 4; l++) begin
      if (mask[l]) begin
        lane_fill[l] = 1'b0;
      end
    end
    core_wait(20);
    lane_control(lane_enable_now | mask, lane_reset_now);
    for (int l = 0; l < 4; l++) begin
      if (mask[l]) begin
        lane_strict[l] = 1'b1;
        repeat (12) lane_script[l].push_back({3'b100, 32'h0});
        repeat (2) lane_script[l].push_back({3'b010, next_fill(l)});
        for (int n = 0; n < samples; n++) begin
          lane_script[l].push_back({2'b00, (pause && n == samples - 1), next_fill(l)});
        end
        lane_fill[l] = !pause;
      end
    end
  endtask

  // stuck samples: how many complete samples a lane keeps while its clock is stopped
  task automatic measure_stuck(input logic [3:0] mask);
    for (int l = 0; l < 4; l++) begin
      if (mask[l]) begin
        lane_script[l].push_back({1'b1, next_fill(l)});
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (mask[l]) begin
        while (!lane_paused[l]) begin
          @(posedge core_clk);
        end
      end
    end
    core_wait(60);
    for (int l = 0; l < 4; l++) begin
      if (mask[l]) begin
        lane_stuck[l] = sent_q[l].size();
        $display("lane %0d keeps %0d complete samples while its clock is stopped", l, lane_stuck[l]);
        if (lane_stuck[l] > 3) begin
          fail($sformatf("lane %0d keeps %0d samples while its clock is stopped", l, lane_stuck[l]));
        end
        lane_paused[l] = 1'b0;
      end
    end
  endtask

  task automatic write_coef(input int a, input int k, input logic [31:0] value);
    coef_next[a] = coef[a];
    coef_next[a][k] = value;
    coef_pending[a] = 1'b1;
    new_run_start[a] = -1;
    reg_write(coef_address(a, k), value);
    core_wait(16);
    coef[a] = coef_next[a];
    coef_pending[a] = 1'b0;
  endtask

  task automatic random_coefficients(input int scale);
    logic [31:0] value;
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < taps; k++) begin
        value[31:16] = 16'($signed($urandom_range(2 * scale)) - scale);
        value[15:0] = 16'($signed($urandom_range(2 * scale)) - scale);
        write_coef(a, k, value);
      end
    end
  endtask

  task automatic check_coefficients(input string what);
    logic [31:0] data;
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < taps; k++) begin
        reg_read(coef_address(a, k), data);
        if (data !== coef[a][k]) begin
          fail($sformatf("%s: COEF %0d,%0d reads %08h, expected %08h", what, a, k, data, coef[a][k]));
        end
      end
    end
  endtask

  // vector files
  int          slot_antenna [MAX_SLOTS];
  logic [31:0] slot_tx [MAX_SLOTS][BLOCK];
  logic [31:0] slot_pre [MAX_SLOTS][LEAD];
  logic [31:0] slot_x [MAX_SLOTS][BLOCK];
  int          slots_loaded = 0;

  int          run_count = 0;
  int          run_mask [MAX_RUNS];
  int          run_first [MAX_RUNS];
  int          run_cycle [MAX_RUNS];
  int          run_iterations [MAX_RUNS];
  int          run_offset [MAX_RUNS];
  logic [31:0] run_level [MAX_RUNS];
  int          run_delta [MAX_RUNS];
  int          run_mu [MAX_RUNS];
  int          run_pivot [MAX_RUNS];
  logic [31:0] run_floor [MAX_RUNS];
  int          run_blocks [MAX_RUNS];
  int          run_block_first [MAX_RUNS];
  logic [3:0]  run_init_mask [MAX_RUNS];
  taps_t       run_init [MAX_RUNS][4];

  int          block_count = 0;
  int          block_slot [MAX_BLOCKS];
  int          block_antenna [MAX_BLOCKS];
  int          block_outcome [MAX_BLOCKS];
  logic [31:0] block_metric [MAX_BLOCKS];
  int          block_gap [MAX_BLOCKS];
  taps_t       block_w_in [MAX_BLOCKS];
  taps_t       block_w_new [MAX_BLOCKS];
  real         block_image [MAX_BLOCKS];

  function automatic int open_vectors(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    return fd;
  endfunction

  function automatic string next_token(input int fd);
    string token;
    string rest;
    int code;
    forever begin
      code = $fscanf(fd, "%s", token);
      if (code != 1) begin
        return "";
      end
      if (token.len() > 0 && token[0] == "#") begin
        code = $fgets(rest, fd);
        continue;
      end
      return token;
    end
  endfunction

  function automatic logic [31:0] next_hex(input int fd);
    logic [31:0] value;
    if ($fscanf(fd, "%h", value) != 1) begin
      fail("vector file ends inside a record");
      return 32'h0;
    end
    return value;
  endfunction

  function automatic int next_int(input int fd);
    int value;
    if ($fscanf(fd, "%d", value) != 1) begin
      fail("vector file ends inside a record");
      return 0;
    end
    return value;
  endfunction

  task automatic load_streams(input string name);
    int fd;
    int slot;
    string token;
    fd = open_vectors({"tests/cases/bench/streams/", name, ".txt"});
    if (fd == 0) begin
      return;
    end
    slots_loaded = 0;
    slot = 0;
    forever begin
      token = next_token(fd);
      if (token == "" || token == "END") begin
        break;
      end
      if (token == "SLOT") begin
        slot = next_int(fd);
        slot_antenna[slot] = next_int(fd);
        for (int n = 0; n < BLOCK; n++) begin
          if (n % 16 == 0) begin
            token = next_token(fd);
          end
          slot_tx[slot][n] = next_hex(fd);
        end
        for (int n = 0; n < LEAD; n++) begin
          if (n % 16 == 0) begin
            token = next_token(fd);
          end
          slot_pre[slot][n] = next_hex(fd);
        end
        for (int n = 0; n < BLOCK; n++) begin
          if (n % 16 == 0) begin
            token = next_token(fd);
          end
          slot_x[slot][n] = next_hex(fd);
        end
        slots_loaded++;
      end else begin
        fail($sformatf("unexpected %s in the streams of %s", token, name));
        break;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_results(input string name);
    int fd;
    string token;
    fd = open_vectors($sformatf("tests/cases/bench/taps%0d/%s.txt", taps, name));
    if (fd == 0) begin
      return;
    end
    run_count = 0;
    block_count = 0;
    forever begin
      token = next_token(fd);
      if (token == "") begin
        break;
      end
      if (token == "RUN") begin
        run_mask[run_count] = int'(next_hex(fd));
        run_first[run_count] = next_int(fd);
        run_cycle[run_count] = next_int(fd);
        run_iterations[run_count] = next_int(fd);
        run_offset[run_count] = next_int(fd);
        run_level[run_count] = next_hex(fd);
        run_delta[run_count] = next_int(fd);
        run_mu[run_count] = next_int(fd);
        run_pivot[run_count] = next_int(fd);
        run_floor[run_count] = next_hex(fd);
        run_blocks[run_count] = 0;
        run_block_first[run_count] = block_count;
        run_init_mask[run_count] = 4'h0;
        run_count++;
      end else if (token == "INIT") begin
        int a;
        a = next_int(fd);
        run_init_mask[run_count-1][a] = 1'b1;
        run_init[run_count-1][a] = '0;
        for (int k = 0; k < taps; k++) begin
          run_init[run_count-1][a][k] = next_hex(fd);
        end
      end else if (token == "BLOCK") begin
        block_slot[block_count] = next_int(fd);
        block_antenna[block_count] = next_int(fd);
        block_outcome[block_count] = next_int(fd);
        block_metric[block_count] = next_hex(fd);
        block_gap[block_count] = next_int(fd);
        block_w_in[block_count] = '0;
        block_w_new[block_count] = '0;
        token = next_token(fd);
        for (int k = 0; k < taps; k++) begin
          block_w_in[block_count][k] = next_hex(fd);
        end
        token = next_token(fd);
        for (int k = 0; k < taps; k++) begin
          block_w_new[block_count][k] = next_hex(fd);
        end
        block_count++;
        run_blocks[run_count-1]++;
      end else if (token != "END") begin
        fail($sformatf("unexpected %s in the results of %s", token, name));
        break;
      end
    end
    $fclose(fd);
  endtask

  // the bench's arithmetic against the model's corrector
  task automatic check_arithmetic();
    int fd;
    int cases;
    string token;
    taps_t w;
    taps_t h;
    logic [31:0] x;
    logic [31:0] y;
    fd = open_vectors($sformatf("tests/cases/bench/taps%0d/corrector.txt", taps));
    if (fd == 0) begin
      return;
    end
    cases = 0;
    forever begin
      token = next_token(fd);
      if (token != "C") begin
        break;
      end
      w = '0;
      h = '0;
      for (int k = 0; k < taps; k++) begin
        w[k] = next_hex(fd);
      end
      x = next_hex(fd);
      for (int k = 1; k < taps; k++) begin
        h[k-1] = next_hex(fd);
      end
      y = next_hex(fd);
      if (correct(x, h, w) !== y) begin
        fail($sformatf("bench corrector gives %08h for sample %08h, the model %08h", correct(x, h, w), x, y));
      end
      cases++;
    end
    $fclose(fd);
    if (cases < 100) begin
      fail($sformatf("only %0d corrector cases read", cases));
    end
  endtask

  // estimation blocks
  typedef struct packed {
    logic        busy;
    logic [1:0]  antenna;
    logic [2:0]  phase;
    logic [7:0]  iteration;
    logic [3:0]  converged;
    logic [3:0]  limit_reached;
  } status_t;

  function automatic status_t decode_status(input logic [31:0] data);
    status_t s;
    s.busy = data[0];
    s.antenna = data[2:1];
    s.phase = data[5:3];
    s.iteration = data[15:8];
    s.converged = data[19:16];
    s.limit_reached = data[23:20];
    return s;
  endfunction

  task automatic read_status(output status_t s);
    logic [31:0] data;
    reg_read(REG_EST_STATUS, data);
    s = decode_status(data);
  endtask

  task automatic wait_armed(input int a, input int iteration, input logic [3:0] converged = 4'h0,
                            input logic [3:0] limit = 4'h0);
    status_t s;
    longint start;
    start = cycle;
    forever begin
      read_status(s);
      if (s.busy && s.phase == 3'd1) begin
        break;
      end
      if (cycle - start > 40000) begin
        fail($sformatf("antenna %0d never armed (EST_STATUS busy %b phase %0d antenna %0d)", a, s.busy,
                       s.phase, s.antenna));
        return;
      end
    end
    if (s.antenna != 2'(a)) begin
      fail($sformatf("loop armed on antenna %0d, expected %0d", s.antenna, a));
    end
    if (s.iteration != 8'(iteration)) begin
      fail($sformatf("antenna %0d armed at iteration %0d, expected %0d", a, s.iteration, iteration));
    end
    if (s.converged != converged || s.limit_reached != limit) begin
      fail($sformatf("antenna %0d armed at iteration %0d with converged %04b and limit %04b, expected %04b and %04b", a,
                     iteration, s.converged, s.limit_reached, converged, limit));
    end
  endtask

  task automatic wait_block_done();
    status_t s;
    longint start;
    start = cycle;
    forever begin
      read_status(s);
      if (!s.busy || s.phase == 3'd1) begin
        break;
      end
      if (cycle - start > 30000) begin
        fail($sformatf("block never finished (EST_STATUS phase %0d)", s.phase));
        return;
      end
    end
  endtask

  // image power seen at the output over the captured block, |p|^2 / c_tt^2
  function automatic real image_power(input int slot);
    real ctt;
    real total;
    real p_re;
    real p_im;
    real ti;
    real tq;
    real ei;
    real eq;
    ctt = 0.0;
    for (int n = 0; n < BLOCK; n++) begin
      ti = real'($signed(slot_tx[slot][n][31:16]));
      tq = real'($signed(slot_tx[slot][n][15:0]));
      ctt = ctt + ti * ti + tq * tq;
    end
    total = 0.0;
    for (int l = 0; l < taps; l++) begin
      p_re = 0.0;
      p_im = 0.0;
      for (int n = l; n < BLOCK; n++) begin
        ti = real'($signed(slot_tx[slot][n-l][31:16]));
        tq = real'($signed(slot_tx[slot][n-l][15:0]));
        ei = real'($signed(cap_e[n][31:16]));
        eq = real'($signed(cap_e[n][15:0]));
        p_re = p_re + ti * ei - tq * eq;
        p_im = p_im + ti * eq + tq * ei;
      end
      total = total + p_re * p_re + p_im * p_im;
    end
    if (ctt == 0.0) begin
      return 0.0;
    end
    return total / (ctt * ctt);
  endfunction

  // statistics cleared early in a block's capture, long before its outcome is counted. The strobes take the
  // field of the block's own cause and one more field in turn, so a field is cleared both with and without a
  // count to follow
  bit clear_in_blocks = 1'b0;
  bit clear_updates_always = 1'b0;
  int clear_turn = 0;

  task automatic clear_in_block(input int b, input int outcome, inout logic [31:0] updates_before,
                                inout logic [31:0] discards_before);
    logic [3:0] strb;
    string      what;
    what = $sformatf("block %0d clear", b);
    strb = 4'b0001 << ((clear_turn + 1) % 4);
    case (outcome)
      OUTCOME_CTT: strb[0] = 1'b1;
      OUTCOME_TXGAP: strb[1] = 1'b1;
      OUTCOME_PIVOT: strb[2] = 1'b1;
      OUTCOME_LANESTOP, OUTCOME_LANEDISABLE: strb[3] = 1'b1;
      default: begin
      end
    endcase
    if (outcome == OUTCOME_COMMIT || clear_updates_always) begin
      clear_statistic(REG_EST_UPDATES, 4'b0001 << (clear_turn % 4), what);
      updates_before = 32'h0;
      statistic_expect(REG_EST_UPDATES, updates_before, what);
    end
    clear_statistic(REG_EST_DISCARDS, strb, what);
    discards_before = cleared(REG_EST_DISCARDS, discards_before, strb);
    statistic_expect(REG_EST_DISCARDS, discards_before, what);
    clear_turn++;
  endtask

  // a fault of one lane: its clock at 0.7 ns fills its FIFO until samples are dropped, or one sample carries a
  // broken frame
  int fault_plan [MAX_BLOCKS] = '{default: FAULT_NONE};

  task automatic start_fault(input int l, input int kind);
    if (kind == FAULT_OVERFLOW) begin
      skip_allow[l] = 16;
      lane_period[l] = 0.7;
    end else begin
      if (skip_allow[l] < 8) begin
        skip_allow[l] = 8;
      end
      lane_corrupt[l] = 1'b1;
    end
  endtask

  task automatic end_fault(input int l, input int kind, input string what);
    lane_period[l] = NOMINAL_LANE_NS;
    core_wait(300);
    reg_expect(REG_LANE_FAULT, (kind == FAULT_OVERFLOW) ? (32'h1 << l) : (32'h10 << l), what);
    reg_write(REG_LANE_FAULT, 32'h0000_00FF);
    skip_allow[l] = 0;
  endtask

  task automatic run_block(input int b, input int iteration, input int tx_offset, input bit last, input int run,
                           input logic [3:0] converged, input logic [3:0] limit);
    int          slot;
    int          a;
    int          outcome;
    int          stuck;
    int          tx_count;
    longint      tx_start;
    longint      block_end;
    logic [31:0] updates_before;
    logic [31:0] discards_before;
    logic [31:0] data;
    logic [31:0] expected;
    int          update_cycles;
    real         metric_real;

    slot = block_slot[b];
    a = block_antenna[b];
    outcome = block_outcome[b];
    if (fault_plan[b] != FAULT_NONE) begin
      outcome = OUTCOME_LANEFAULT;
    end
    if (slot >= slots_loaded || slot_antenna[slot] != a) begin
      fail($sformatf("block %0d: slot %0d does not hold antenna %0d", b, slot, a));
      return;
    end
    for (int k = 0; k < taps; k++) begin
      if (coef[a][k] !== block_w_in[b][k]) begin
        fail($sformatf("block %0d: antenna %0d tap %0d is %08h in the bench, %08h in the model", b, a, k,
                       coef[a][k], block_w_in[b][k]));
      end
    end

    wait_armed(a, iteration, converged, limit);
    reg_read(REG_EST_UPDATES, updates_before);
    reg_read(REG_EST_DISCARDS, discards_before);

    // the lead-in gives the history, and the clock stops once x[0] is in the lane
    stuck = lane_stuck[a];
    for (int n = 0; n < LEAD; n++) begin
      lane_script[a].push_back({1'b0, slot_pre[slot][n]});
    end
    for (int n = 0; n < stuck; n++) begin
      lane_script[a].push_back({1'b0, slot_x[slot][n]});
    end
    lane_script[a][lane_script[a].size()-1][32] = 1'b1;
    while (!lane_paused[a]) begin
      @(posedge core_clk);
    end
    core_wait(40);

    // a gap discard stops the transmit beats halfway, unless the block gives the gap to insert instead
    tx_count = (outcome == OUTCOME_TXGAP && block_gap[b] == 0) ? BLOCK / 2 : BLOCK;
    tx_start = tx_beats;
    tx_hold_beat = -1;
    if (block_gap[b] > 0) begin
      tx_hold_beat = tx_start + BLOCK / 2;
      tx_hold_cycles = block_gap[b] - 1;
    end
    for (int n = 0; n < tx_count; n++) begin
      tx_script.push_back(slot_tx[slot][n]);
    end
    while (tx_beats < tx_start + tx_offset + 1) begin
      @(posedge core_clk);
    end
    core_wait(12);

    cap_antenna = a;
    cap_n = 0;
    cap_x0 = slot_x[slot][0];
    cap_commit = (outcome == OUTCOME_COMMIT);
    cap_w_new = block_w_new[b];
    cap_resume = cycle;
    commit_seen[a] = 1'b0;
    cap_on = 1'b1;
    for (int n = stuck; n < BLOCK; n++) begin
      lane_script[a].push_back({1'b0, slot_x[slot][n]});
    end
    lane_paused[a] = 1'b0;

    if (last) begin
      reg_write(REG_EST_CTRL, 32'((run_mask[run] << 8) | (run_first[run] << 4) | (run_cycle[run] << 1)));
    end
    if (clear_in_blocks) begin
      clear_in_block(b, outcome, updates_before, discards_before);
    end

    // a fault of the lane under capture discards the block with the lane cause, and leaves the taps
    if (outcome == OUTCOME_LANEFAULT) begin
      while (cap_n < BLOCK / 2) begin
        @(posedge core_clk);
      end
      start_fault(a, fault_plan[b]);
      wait_block_done();
      cap_on = 1'b0;
      reg_expect(REG_EST_DISCARDS, discards_before + 32'h0100_0000, $sformatf("block %0d lane fault discard", b));
      reg_expect(REG_EST_UPDATES, updates_before, $sformatf("block %0d lane fault discard", b));
      for (int k = 0; k < taps; k++) begin
        reg_expect(coef_address(a, k), coef[a][k], $sformatf("block %0d lane fault discard", b));
      end
      end_fault(a, fault_plan[b], $sformatf("block %0d lane fault", b));
      return;
    end

    if (outcome == OUTCOME_LANESTOP || outcome == OUTCOME_LANEDISABLE) begin
      while (cap_n < BLOCK / 2) begin
        @(posedge core_clk);
      end
      if (outcome == OUTCOME_LANESTOP) begin
        lane_run[a] = 1'b0;
      end else begin
        lane_control(lane_enable_now & ~(4'b1 << a), lane_reset_now);
      end
      wait_block_done();
      cap_on = 1'b0;
      reg_expect(REG_EST_DISCARDS, discards_before + 32'h0100_0000, $sformatf("block %0d lane discard", b));
      reg_expect(REG_EST_UPDATES, updates_before, $sformatf("block %0d lane discard", b));
      if (outcome == OUTCOME_LANESTOP) begin
        lane_run[a] = 1'b1;
      end else begin
        lane_control(lane_enable_now | (4'b1 << a), lane_reset_now);
      end
      return;
    end

    if (outcome == OUTCOME_TXGAP) begin
      wait_block_done();
      while (tx_script.size() > 0) begin
        @(posedge core_clk);
      end
      cap_on = 1'b0;
      reg_expect(REG_EST_DISCARDS, discards_before + 32'h0000_0100, $sformatf("block %0d tx gap discard", b));
      reg_expect(REG_EST_UPDATES, updates_before, $sformatf("block %0d tx gap discard", b));
      return;
    end

    while (cap_n < BLOCK || tx_script.size() > 0) begin
      @(posedge core_clk);
      if (cycle - cap_resume > 200000) begin
        fail($sformatf("block %0d: capture of antenna %0d stalled at %0d samples", b, a, cap_n));
        cap_on = 1'b0;
        return;
      end
    end
    // the block ends with the later of its last transmit beat and the output of its last captured sample
    block_end = (cap_end > tx_last_cycle) ? cap_end : tx_last_cycle;
    cap_on = 1'b0;

    block_image[b] = image_power(slot);
    if (outcome != OUTCOME_CTT) begin
      metric_real = real'(block_metric[b]) / 16777216.0;
      $display("block %0d antenna %0d: metric %08h (%0.6f), image power at the output %0.6f", b, a,
               block_metric[b], metric_real, block_image[b]);
      if (block_image[b] > metric_real * 1.01 + 1.0e-6 || block_image[b] < metric_real * 0.99 - 1.0e-6) begin
        fail($sformatf("block %0d: image power %0.6f at the output against the model's metric %0.6f", b,
                       block_image[b], metric_real));
      end
    end

    if (outcome == OUTCOME_COMMIT) begin
      while (!commit_seen[a]) begin
        @(posedge core_clk);
        if (cycle - block_end > 20000) begin
          fail($sformatf("block %0d: no output of antenna %0d with the new coefficients", b, a));
          coef_pending[a] = 1'b0;
          return;
        end
      end
      update_cycles = int'(commit_cycle[a] - block_end);
      $display("block %0d antenna %0d: new coefficients at the output %0d cycles after the block", b, a,
               update_cycles);
      if (update_cycles > update_max) begin
        update_max = update_cycles;
      end
      for (int k = 0; k < taps; k++) begin
        reg_expect(coef_address(a, k), block_w_new[b][k], $sformatf("block %0d commit", b));
      end
      reg_expect(REG_EST_UPDATES, updates_before + 1, $sformatf("block %0d commit", b));
      reg_read(REG_EST_CYCLES, data);
      if (int'(data[15:0]) > update_cycles + 2 || int'(data[15:0]) + 64 < update_cycles) begin
        fail($sformatf("block %0d: EST_CYCLES %0d against %0d measured at the ports", b, data[15:0],
                       update_cycles));
      end
      reg_expect(REG_EST_METRIC, block_metric[b], $sformatf("block %0d metric", b));
      return;
    end

    wait_block_done();
    reg_expect(REG_EST_UPDATES, updates_before, $sformatf("block %0d without commit", b));
    expected = discards_before;
    if (outcome == OUTCOME_CTT) begin
      expected[7:0] = expected[7:0] + 1;
    end
    if (outcome == OUTCOME_PIVOT) begin
      expected[23:16] = expected[23:16] + 1;
    end
    reg_expect(REG_EST_DISCARDS, expected, $sformatf("block %0d discards", b));
    if (outcome != OUTCOME_CTT) begin
      reg_expect(REG_EST_METRIC, block_metric[b], $sformatf("block %0d metric", b));
    end
  endtask

  // a converged antenna that the loop cycles back to keeps its flag through a block that reaches neither the
  // level nor the limit, here a transmit gap discard
  task automatic cycle_back(input status_t done);
    int          a;
    status_t     s;
    logic [31:0] discards;
    a = 0;
    while (!done.converged[a]) begin
      a++;
    end
    reg_read(REG_EST_DISCARDS, discards);
    reg_write(REG_EST_CTRL, 32'((1 << (a + 8)) | (a << 4) | 3));
    wait_armed(a, 0, done.converged, done.limit_reached);
    for (int n = 0; n < 100; n++) begin
      tx_script.push_back(next_fill(a));
    end
    wait_armed(a, 1, done.converged, done.limit_reached);
    reg_write(REG_EST_CTRL, 32'((1 << (a + 8)) | (a << 4)));
    core_wait(20);
    read_status(s);
    if (s.busy || s.iteration != 8'd1) begin
      fail($sformatf("run cleared after cycling back to antenna %0d: busy %b iteration %0d", a, s.busy, s.iteration));
    end
    discards[15:8] = discards[15:8] + 1;
    reg_expect(REG_EST_DISCARDS, discards, "transmit gap after cycling back");
  endtask

  // with every masked antenna done and cycle clear, setting run again starts no block, and restart
  // clears the flags
  task automatic run_again(input int r, input status_t done);
    status_t     s;
    logic [31:0] updates;
    reg_read(REG_EST_UPDATES, updates);
    reg_write(REG_EST_CTRL, 32'((run_mask[r] << 8) | (run_first[r] << 4) | 1));
    core_wait(3000);
    read_status(s);
    if (s.busy || s.phase != 3'd0 || s.converged != done.converged || s.limit_reached != done.limit_reached) begin
      fail($sformatf("run set again after run %0d: busy %b phase %0d converged %04b limit %04b", r, s.busy, s.phase,
                     s.converged, s.limit_reached));
    end
    reg_expect(REG_EST_UPDATES, updates, "run set again");
    reg_write(REG_EST_CTRL, 32'((run_mask[r] << 8) | (run_first[r] << 4)));
    if (done.converged != 4'h0 && run_iterations[r] > 1) begin
      cycle_back(done);
    end
    reg_write(REG_EST_CTRL, 32'((run_mask[r] << 8) | (run_first[r] << 4) | 4));
    core_wait(20);
    read_status(s);
    if (s.busy || s.converged != 4'h0 || s.limit_reached != 4'h0 || s.iteration != 8'h0) begin
      fail($sformatf("restart after run %0d: busy %b converged %04b limit %04b iteration %0d", r, s.busy,
                     s.converged, s.limit_reached, s.iteration));
    end
  endtask

  task automatic run_estimation(input string name, input bit nominal_tx);
    int iteration [4];
    logic [3:0] converged;
    logic [3:0] limit;
    status_t s;
    load_streams(name);
    load_results(name);
    tx_nominal = nominal_tx;
    for (int r = 0; r < run_count; r++) begin
      reg_write(REG_EST_CONFIG, 32'(run_delta[r] | (run_mu[r] << 4) | (run_pivot[r] << 8) |
                                    (run_iterations[r] << 16)));
      reg_write(REG_EST_LIMITS, 32'(run_offset[r] | (64 << 12)));
      reg_write(REG_CTT_FLOOR, run_floor[r]);
      reg_write(REG_METRIC_LEVEL, run_level[r]);
      reg_write(REG_LANE_TIMEOUT, 32'd2048);
      for (int a = 0; a < 4; a++) begin
        if (run_init_mask[r][a]) begin
          for (int k = 0; k < taps; k++) begin
            write_coef(a, k, run_init[r][a][k]);
          end
        end
      end
      reg_write(REG_EST_CTRL, 32'h4);
      reg_write(REG_EST_CTRL, 32'((run_mask[r] << 8) | (run_first[r] << 4) | (run_cycle[r] << 1) | 1));
      for (int a = 0; a < 4; a++) begin
        iteration[a] = 0;
      end
      converged = 4'h0;
      limit = 4'h0;
      for (int i = 0; i < run_blocks[r]; i++) begin
        int b;
        int a;
        b = run_block_first[r] + i;
        a = block_antenna[b];
        run_block(b, iteration[a], run_offset[r], i == run_blocks[r] - 1, r, converged, limit);
        iteration[a]++;
        if (block_outcome[b] == OUTCOME_CONVERGED) begin
          converged[a] = 1'b1;
        end else if (iteration[a] >= run_iterations[r]) begin
          limit[a] = 1'b1;
        end
      end
      wait_block_done();
      read_status(s);
      if (s.busy) begin
        fail("estimation still busy after its last block with run cleared");
      end
      if (s.converged != converged || s.limit_reached != limit) begin
        fail($sformatf("%s run %0d ends with converged %04b and limit %04b, expected %04b and %04b", name, r,
                       s.converged, s.limit_reached, converged, limit));
      end
      $display("estimation run %0d of %s done: converged %04b, limit %04b", r, name, s.converged,
               s.limit_reached);
      if (run_cycle[r] == 0) begin
        run_again(r, s);
      end
    end
  endtask

  // tests
  task automatic start_traffic(input logic [3:0] enable);
    lane_control(enable, 4'h0);
    wait_lanes_ready(enable & {lane_run[3], lane_run[2], lane_run[1], lane_run[0]});
  endtask

  task automatic test_workload();
    watchdog_ns = $realtime + 200000.0;
    start_traffic(4'hF);
    measure_stuck(4'hF);
    run_estimation("workload", 1'b1);
    core_wait(2000);
    reg_expect(REG_LANE_FAULT, 32'h0, "no lane fault at the nominal rate");
    check_coefficients("after the workload");
  endtask

  task automatic test_capacity();
    longint start_count;
    longint window;
    real msps;
    watchdog_ns = $realtime + 60000.0;
    random_coefficients(6000);
    for (int l = 0; l < 4; l++) begin
      lane_period[l] = 1.6 + 0.01 * l;
      skip_allow[l] = 16;
    end
    start_traffic(4'hF);
    core_wait(1000);
    window = 4000;
    start_count = output_count;
    core_wait(int'(window));
    msps = real'(output_count - start_count) * 1000.0 / (real'(window) * core_period);
    $display("FIGURE corrector_msps %0.2f", msps);
    reg_expect(REG_LANE_FAULT, 32'h0000_000F, "every lane above the corrector's share overflows");
  endtask

  // an arm that has seen no tx_valid beat is dropped, and not counted, when run clears or restart is written
  task automatic arms_dropped();
    status_t     s;
    logic [31:0] updates;
    logic [31:0] discards;
    reg_read(REG_EST_UPDATES, updates);
    reg_read(REG_EST_DISCARDS, discards);
    reg_write(REG_EST_CTRL, 32'h0000_0211);
    wait_armed(1, 0);
    reg_write(REG_EST_CTRL, 32'h0000_0210);
    core_wait(20);
    read_status(s);
    if (s.busy || s.phase != 3'd0 || s.antenna != 2'd1 || s.iteration != 8'd0) begin
      fail($sformatf("run cleared while armed: busy %b phase %0d antenna %0d iteration %0d", s.busy, s.phase, s.antenna,
                     s.iteration));
    end
    reg_write(REG_EST_CTRL, 32'h0000_0211);
    wait_armed(1, 0);
    reg_write(REG_EST_CTRL, 32'h0000_0625);
    wait_armed(2, 0);
    reg_write(REG_EST_CTRL, 32'h0000_0620);
    core_wait(20);
    read_status(s);
    if (s.busy || s.antenna != 2'd2 || s.iteration != 8'd0 || s.converged != 4'h0 || s.limit_reached != 4'h0) begin
      fail($sformatf("restart while armed: busy %b antenna %0d iteration %0d converged %04b limit %04b", s.busy,
                     s.antenna, s.iteration, s.converged, s.limit_reached));
    end
    reg_expect(REG_EST_UPDATES, updates, "arms dropped");
    reg_expect(REG_EST_DISCARDS, discards, "arms dropped");
  endtask

  // two lane discards on antenna 3 with its lane disabled
  task automatic lane_discards();
    status_t     s;
    logic [31:0] updates;
    logic [31:0] discards;
    longint      start;
    reg_read(REG_EST_UPDATES, updates);
    reg_read(REG_EST_DISCARDS, discards);
    lane_control(4'b0111, 4'h0);
    reg_write(REG_EST_CONFIG, 32'h0002_0C34);
    reg_write(REG_EST_CTRL, 32'h4);
    for (int n = 0; n < 5000; n++) begin
      tx_script.push_back(next_fill(3));
    end
    reg_write(REG_EST_CTRL, 32'h0000_0831);
    start = cycle;
    do begin
      core_wait(100);
      read_status(s);
    end while ((s.busy || !s.limit_reached[3]) && cycle - start < 20000);
    tx_script.delete();
    reg_write(REG_EST_CTRL, 32'h0000_0830);
    if (s.busy || !s.limit_reached[3]) begin
      fail($sformatf("antenna 3 with its lane disabled: busy %b limit %04b", s.busy, s.limit_reached));
    end
    statistic_expect(REG_EST_DISCARDS, discards + 32'h0200_0000, "two lane discards");
    statistic_expect(REG_EST_UPDATES, updates, "two lane discards");
    lane_control(4'hF, 4'h0);
    wait_lanes_ready(4'hF);
  endtask

  // a read held with a clearing write of the same register returns the cleared value
  task automatic clear_with_read(input logic [11:0] addr, input logic [3:0] strb, input string what);
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  resp_read;
    reg_read(addr, previous);
    fork
      axi_write(addr, 32'hFFFF_FFFF, strb, resp);
      axi_read(addr, data, resp_read);
    join
    expect_response(resp, OKAY, $sformatf("%s: write to %s", what, statistic_name(addr)));
    expect_response(resp_read, OKAY, $sformatf("%s: read of %s", what, statistic_name(addr)));
    if (data !== cleared(addr, previous, strb)) begin
      fail($sformatf("%s: %s read with a write of strobes %04b returned %08h, expected %08h from %08h", what,
                     statistic_name(addr), strb, data, cleared(addr, previous, strb), previous));
    end
    statistic_expect(addr, cleared(addr, previous, strb), what);
  endtask

  // writes to the statistics with the loop at rest
  task automatic statistics_writes();
    logic [31:0] updates;
    logic [31:0] discards;
    logic [1:0]  resp;
    reg_read(REG_EST_UPDATES, updates);
    reg_read(REG_EST_DISCARDS, discards);
    if (updates == 32'h0 || discards[15:8] == 8'h0 || discards[23:16] == 8'h0 || discards[31:24] == 8'h0) begin
      fail($sformatf("EST_UPDATES %08h and EST_DISCARDS %08h leave a count at 0 before the writes", updates,
                     discards));
    end

    // no strobe
    axi_write(REG_EST_UPDATES, 32'hFFFF_FFFF, 4'h0, resp);
    expect_response(resp, OKAY, "EST_UPDATES write with no strobe");
    statistic_expect(REG_EST_UPDATES, updates, "write with no strobe");
    axi_write(REG_EST_DISCARDS, 32'hFFFF_FFFF, 4'h0, resp);
    expect_response(resp, OKAY, "EST_DISCARDS write with no strobe");
    statistic_expect(REG_EST_DISCARDS, discards, "write with no strobe");

    // read and write held in one cycle, then one field alone
    clear_with_read(REG_EST_UPDATES, 4'b0100, "read with a clear");
    clear_with_read(REG_EST_DISCARDS, 4'b0101, "read with a clear");
    clear_statistic(REG_EST_DISCARDS, 4'b1000, "lane field alone");
    statistic_expect(REG_EST_DISCARDS, discards & 32'h0000_FF00, "lane field alone");
  endtask

  // transmit gap discards, one for each lone beat, until the field stops at 255
  task automatic saturated_field();
    status_t     earlier;
    status_t     later;
    logic [31:0] updates;
    logic [31:0] discards;
    logic [31:0] others;
    int          beats;
    reg_read(REG_EST_UPDATES, updates);
    reg_read(REG_EST_DISCARDS, discards);
    others = discards & 32'hFFFF_00FF;
    reg_write(REG_EST_LIMITS, 32'(2 << 12));
    reg_write(REG_EST_CONFIG, 32'h00FF_0C34);
    reg_write(REG_EST_CTRL, 32'h4);
    reg_write(REG_EST_CTRL, 32'h0000_0303);
    beats = 0;
    while (discards[15:8] != 8'hFF && beats < 1200) begin
      repeat (24) begin
        tx_script.push_back(next_fill(0));
        core_wait(8);
        beats++;
      end
      reg_read(REG_EST_DISCARDS, discards);
      if ((discards & 32'hFFFF_00FF) != others) begin
        fail($sformatf("transmit gap discards: EST_DISCARDS reads %08h, other fields %08h", discards, others));
        break;
      end
    end
    if (discards[15:8] != 8'hFF) begin
      fail($sformatf("EST_DISCARDS reads %08h after %0d lone transmit beats", discards, beats));
    end

    // more discards leave the field at 255
    read_status(earlier);
    repeat (12) begin
      tx_script.push_back(next_fill(0));
      core_wait(8);
    end
    read_status(later);
    if (later.iteration == earlier.iteration && later.antenna == earlier.antenna) begin
      fail($sformatf("no block finished after the field saturated (iteration %0d)", later.iteration));
    end
    statistic_expect(REG_EST_DISCARDS, others | 32'h0000_FF00, "saturated transmit gap field");

    // cleared while the loop waits armed, then one more discard
    core_wait(100);
    clear_statistic(REG_EST_DISCARDS, 4'b0010, "saturated field");
    statistic_expect(REG_EST_DISCARDS, others, "saturated field cleared");
    tx_script.push_back(next_fill(0));
    core_wait(60);
    statistic_expect(REG_EST_DISCARDS, others | 32'h0000_0100, "discard after the clear of a saturated field");
    statistic_expect(REG_EST_UPDATES, updates, "transmit gap discards");
    reg_write(REG_EST_CTRL, 32'h0000_0302);
  endtask

  task automatic test_discards();
    watchdog_ns = $realtime + 250000.0;
    start_traffic(4'hF);
    measure_stuck(4'hF);
    clear_in_blocks = 1'b1;
    run_estimation("discards", 1'b0);
    clear_in_blocks = 1'b0;
    check_coefficients("after the discards");
    arms_dropped();
    lane_discards();
    statistics_writes();
    saturated_field();
  endtask

  task automatic test_subband();
    real first_image;
    logic [31:0] data;
    watchdog_ns = $realtime + 250000.0;
    start_traffic(4'hF);
    measure_stuck(4'hF);
    run_estimation("subband", 1'b0);
    first_image = block_image[0];
    for (int b = 1; b < block_count; b++) begin
      $display("subband block %0d: image power %0.6f", b, block_image[b]);
    end
    if (!(block_image[block_count-1] < 0.5 * first_image)) begin
      fail($sformatf("subband: image power %0.6f after %0d blocks, %0.6f at the first", block_image[block_count-1],
                     block_count, first_image));
    end
    for (int k = 0; k < taps; k++) begin
      reg_read(coef_address(1, k), data);
      if ($signed(data[31:16]) > 8192 || $signed(data[31:16]) < -8192 || $signed(data[15:0]) > 8192 ||
          $signed(data[15:0]) < -8192) begin
        fail($sformatf("subband: tap %0d is %08h, beyond 0.25", k, data));
      end
    end
  endtask

  // core_rst_n clears both statistics, and a clear in its first cycle after is taken
  task automatic statistics_core_reset();
    logic [31:0] updates;
    logic [31:0] discards;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  resp_read;
    reg_read(REG_EST_UPDATES, updates);
    reg_read(REG_EST_DISCARDS, discards);
    if (updates == 32'h0 || discards == 32'h0) begin
      fail($sformatf("EST_UPDATES %08h and EST_DISCARDS %08h before core_rst_n, expected both above 0", updates,
                     discards));
    end
    core_reset(CORE_RESET_CYCLES);
    fork
      axi_write(REG_EST_DISCARDS, 32'hFFFF_FFFF, 4'hF, resp, 1'b1);
      axi_read(REG_EST_UPDATES, data, resp_read, 1'b1);
    join
    expect_response(resp, OKAY, "EST_DISCARDS write in the first cycle after core_rst_n");
    expect_response(resp_read, OKAY, "EST_UPDATES read in the first cycle after core_rst_n");
    if (data !== 32'h0) begin
      fail($sformatf("EST_UPDATES reads %08h after core_rst_n", data));
    end
    statistic_expect(REG_EST_DISCARDS, 32'h0, "after core_rst_n and a clear");
  endtask

  task automatic test_review();
    watchdog_ns = $realtime + 400000.0;
    start_traffic(4'hF);
    measure_stuck(4'hF);
    clear_in_blocks = 1'b1;
    clear_updates_always = 1'b1;
    run_estimation("review", 1'b0);
    clear_in_blocks = 1'b0;
    check_coefficients("after the review cases");
    lane_discards();
    statistics_core_reset();
  endtask

  // register map tables
  localparam int RW_COUNT = 7;
  localparam logic [11:0] RW_ADDRESS [RW_COUNT] = '{REG_LANE_CTRL, REG_EST_CTRL, REG_EST_CONFIG, REG_EST_LIMITS,
                                                    REG_CTT_FLOOR, REG_METRIC_LEVEL, REG_LANE_TIMEOUT};
  localparam logic [31:0] RW_MASK [RW_COUNT] = '{32'h0000_00FF, 32'h0000_0F33, 32'h00FF_1FFF, 32'h00FF_FFFF,
                                                 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0FFF};
  localparam logic [31:0] RW_RESET [RW_COUNT] = '{32'h0, 32'h0, 32'h0010_0C34, 32'h0004_0000, 32'h1, 32'h0,
                                                  32'h100};
  localparam int RO_COUNT = 7;
  localparam logic [11:0] RO_ADDRESS [RO_COUNT] = '{REG_ID, REG_LANE_STATUS, REG_EST_STATUS, REG_EST_METRIC,
                                                    REG_EST_UPDATES, REG_EST_DISCARDS, REG_EST_CYCLES};

  task automatic check_reset_values(input string what);
    reg_expect(REG_ID, {16'h5749, 8'(taps), REVISION}, what);
    for (int i = 0; i < RW_COUNT; i++) begin
      reg_expect(RW_ADDRESS[i], RW_RESET[i], what);
    end
    for (int i = 1; i < RO_COUNT; i++) begin
      reg_expect(RO_ADDRESS[i], 32'h0, what);
    end
    reg_expect(REG_LANE_FAULT, 32'h0, what);
    check_coefficients(what);
  endtask

  task automatic read_config(output logic [31:0] values [RW_COUNT]);
    for (int i = 0; i < RW_COUNT; i++) begin
      reg_read(RW_ADDRESS[i], values[i]);
    end
  endtask

  task automatic compare_config(input logic [31:0] values [RW_COUNT], input int except, input string what);
    logic [31:0] data;
    for (int i = 0; i < RW_COUNT; i++) begin
      if (RW_ADDRESS[i] != 12'(except)) begin
        reg_read(RW_ADDRESS[i], data);
        if (data !== values[i]) begin
          fail($sformatf("%s: %03h reads %08h, was %08h", what, RW_ADDRESS[i], data, values[i]));
        end
      end
    end
  endtask

  task automatic expect_response(input logic [1:0] resp, input logic [1:0] expected, input string what);
    if (resp !== expected) begin
      fail($sformatf("%s answered %0d, expected %0d", what, resp, expected));
    end
  endtask

  // write with the address and data offered in chosen cycles and the response held off
  task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data, input int aw_delay,
                                 input int w_delay, input int b_delay);
    int   held;
    bit   aw_taken;
    bit   w_taken;
    bit   b_seen;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_seen = 1'b0;
    held = 0;
    @(posedge ctl_clk);
    for (int n = 0; n < 400; n++) begin
      #(DRIVE_NS);
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (n == aw_delay) begin
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
      end
      if (n == w_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end
      if (b_seen && held >= b_delay) begin
        s_axi_bready = 1'b1;
      end
      @(posedge ctl_clk);
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        expect_response(s_axi_bresp, OKAY, "timed write");
        #(DRIVE_NS);
        s_axi_bready = 1'b0;
        return;
      end
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        b_seen = 1'b1;
        held++;
      end else if (b_seen) begin
        fail("bvalid fell before bready");
        return;
      end
    end
    fail($sformatf("timed write to %03h never completed", addr));
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] config_values [RW_COUNT];
    logic [1:0]  resp;
    logic [1:0]  resp_read;
    logic [11:0] bad [10];
    watchdog_ns = $realtime + 60000.0;
    for (int l = 0; l < 4; l++) begin
      lane_run[l] = 1'b0;
    end

    check_reset_values("reset value");

    // read-write fields
    for (int i = 0; i < RW_COUNT; i++) begin
      for (int p = 0; p < 3; p++) begin
        value = (p == 0) ? 32'hFFFF_FFFE : (p == 1) ? 32'h5A5A_5A5A : 32'hA5A5_A5A4;
        reg_write(RW_ADDRESS[i], value);
        reg_expect(RW_ADDRESS[i], value & RW_MASK[i], "read-write field");
      end
      reg_write(RW_ADDRESS[i], RW_RESET[i]);
    end
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < taps; k++) begin
        reg_write(coef_address(a, k), {8'(a), 8'(k), 16'hC0DE ^ 16'(a * 17 + k)});
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < taps; k++) begin
        reg_expect(coef_address(a, k), {8'(a), 8'(k), 16'hC0DE ^ 16'(a * 17 + k)}, "coefficient");
        reg_write(coef_address(a, k), 32'h0);
      end
    end

    // byte strobes
    reg_write(REG_CTT_FLOOR, 32'hAABB_CCDD);
    axi_write(REG_CTT_FLOOR, 32'h1122_3344, 4'b0101, resp);
    expect_response(resp, OKAY, "write with strobes 0101");
    reg_expect(REG_CTT_FLOOR, 32'hAA22_CC44, "byte strobes 0101");
    axi_write(REG_CTT_FLOOR, 32'h5566_7788, 4'b0000, resp);
    expect_response(resp, OKAY, "write with no strobe");
    reg_expect(REG_CTT_FLOOR, 32'hAA22_CC44, "write with no strobe");
    axi_write(REG_CTT_FLOOR, 32'h99EE_FF00, 4'b1010, resp);
    reg_expect(REG_CTT_FLOOR, 32'h9922_FF44, "byte strobes 1010");
    axi_write(coef_address(2, 1), 32'h1234_5678, 4'b0011, resp);
    reg_expect(coef_address(2, 1), 32'h0000_5678, "coefficient strobes");
    reg_write(coef_address(2, 1), 32'h0);
    reg_write(REG_CTT_FLOOR, 32'h1);

    // read-only registers refuse writes, but for the two statistics, which a write clears
    read_config(config_values);
    for (int i = 0; i < RO_COUNT; i++) begin
      axi_read(RO_ADDRESS[i], value, resp);
      if (RO_ADDRESS[i] == REG_EST_UPDATES || RO_ADDRESS[i] == REG_EST_DISCARDS) begin
        axi_write(RO_ADDRESS[i], 32'hFFFF_FFFF, 4'h0, resp);
        expect_response(resp, OKAY, $sformatf("%s write with no strobe", statistic_name(RO_ADDRESS[i])));
        statistic_expect(RO_ADDRESS[i], value, "write with no strobe");
        clear_statistic(RO_ADDRESS[i], 4'hF, "clear at rest");
        statistic_expect(RO_ADDRESS[i], 32'h0, "clear at rest");
      end else begin
        axi_write(RO_ADDRESS[i], 32'hFFFF_FFFF, 4'hF, resp);
        expect_response(resp, SLVERR, $sformatf("write to read-only %03h", RO_ADDRESS[i]));
        axi_write(RO_ADDRESS[i], 32'hFFFF_FFFF, 4'h0, resp);
        expect_response(resp, SLVERR, $sformatf("write with no strobe to read-only %03h", RO_ADDRESS[i]));
        reg_expect(RO_ADDRESS[i], value, "read-only after a write");
      end
    end

    // addresses outside the map
    bad[0] = 12'h028;
    bad[1] = 12'h02C;
    bad[2] = 12'h044;
    bad[3] = 12'h0FC;
    bad[4] = coef_address(0, taps);
    bad[5] = coef_address(3, 7);
    bad[6] = 12'h180;
    bad[7] = 12'hFFC;
    bad[8] = 12'h005;
    bad[9] = 12'h102;
    for (int i = 0; i < 10; i++) begin
      axi_read(bad[i], data, resp);
      expect_response(resp, SLVERR, $sformatf("read of unmapped %03h", bad[i]));
      if (data !== 32'h0) begin
        fail($sformatf("read of unmapped %03h returned %08h", bad[i], data));
      end
      axi_write(bad[i], 32'hFFFF_FFFF, 4'hF, resp);
      expect_response(resp, SLVERR, $sformatf("write to unmapped %03h", bad[i]));
    end
    compare_config(config_values, -1, "after refused writes");
    check_coefficients("after refused writes");

    // coefficient writes are refused while run is set
    reg_write(REG_EST_CTRL, 32'h1);
    axi_write(coef_address(1, 0), 32'h0101_0101, 4'hF, resp);
    expect_response(resp, SLVERR, "coefficient write while run is set");
    reg_expect(coef_address(1, 0), 32'h0, "coefficient write while run is set");
    reg_write(REG_EST_CTRL, 32'h0);
    reg_write(REG_EST_CTRL, 32'h4);
    reg_expect(REG_EST_CTRL, 32'h0, "restart reads 0");

    // a read and a write of one address in the same cycle, the read giving the new value
    reg_write(REG_METRIC_LEVEL, 32'h1111_1111);
    fork
      axi_write(REG_METRIC_LEVEL, 32'h2222_2222, 4'hF, resp);
      axi_read(REG_METRIC_LEVEL, data, resp_read);
    join
    expect_response(resp, OKAY, "simultaneous write");
    expect_response(resp_read, OKAY, "simultaneous read");
    if (data !== 32'h2222_2222) begin
      fail($sformatf("read in the same cycle as the write returned %08h, expected the new value", data));
    end

    // address and data in either order, responses held off
    axi_write_timed(REG_METRIC_LEVEL, 32'h3333_3333, 0, 5, 0);
    reg_expect(REG_METRIC_LEVEL, 32'h3333_3333, "address before data");
    axi_write_timed(REG_METRIC_LEVEL, 32'h4444_4444, 6, 0, 7);
    reg_expect(REG_METRIC_LEVEL, 32'h4444_4444, "data before address");
    axi_write_timed(REG_METRIC_LEVEL, 32'h5555_5555, 2, 2, 3);
    reg_expect(REG_METRIC_LEVEL, 32'h5555_5555, "address and data together");
    reg_write(REG_METRIC_LEVEL, 32'h0);

    test_outstanding();
  endtask

  // a second access waits until the response of the first is taken
  task automatic test_outstanding();
    int n;
    bit first_done;
    bit second_done;
    @(posedge ctl_clk);
    #(DRIVE_NS);
    s_axi_awaddr = REG_CTT_FLOOR;
    s_axi_wdata = 32'h0000_0042;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    first_done = 1'b0;
    for (n = 0; n < 200 && !first_done; n++) begin
      @(posedge ctl_clk);
      first_done = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    end
    #(DRIVE_NS);
    s_axi_awaddr = REG_METRIC_LEVEL;
    s_axi_wdata = 32'h0000_0043;
    for (n = 0; n < 12; n++) begin
      @(posedge ctl_clk);
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
        fail("second write accepted before the first response was taken");
      end
    end
    if (s_axi_bvalid !== 1'b1) begin
      fail("first write response not held");
    end
    #(DRIVE_NS);
    s_axi_bready = 1'b1;
    second_done = 1'b0;
    for (n = 0; n < 200; n++) begin
      @(posedge ctl_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        second_done = 1'b1;
        #(DRIVE_NS);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        break;
      end
    end
    for (n = 0; n < 200; n++) begin
      @(posedge ctl_clk);
      if (s_axi_bvalid === 1'b1) begin
        break;
      end
    end
    #(DRIVE_NS);
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!second_done) begin
      fail("second write never accepted");
    end
    reg_expect(REG_CTT_FLOOR, 32'h42, "first of two writes");
    reg_expect(REG_METRIC_LEVEL, 32'h43, "second of two writes");
    reg_write(REG_CTT_FLOOR, 32'h1);
    reg_write(REG_METRIC_LEVEL, 32'h0);
  endtask

  // a reset in one cycle of an access between the two clocks
  task automatic transfer_reset(input bit core, input bit is_write, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] config_values [RW_COUNT];
    logic [1:0]  resp;
    bit          accepted;
    bit          accepted_after;
    bit          responded;
    bit          responded_in_reset;
    bit          offered_before;
    bit          reset_on;
    bit          reset_done;
    int          release_at;

    old_value = 32'h0000_1000 + 32'(offset);
    new_value = 32'h0BAD_0000 + 32'(offset);
    reg_write(REG_CTT_FLOOR, old_value);
    read_config(config_values);
    accepted = 1'b0;
    accepted_after = 1'b0;
    responded = 1'b0;
    responded_in_reset = 1'b0;
    offered_before = 1'b0;
    reset_on = 1'b0;
    reset_done = 1'b0;
    release_at = offset + (core ? CORE_RESET_CYCLES / 2 : CTL_RESET_CYCLES);
    resp = 2'bxx;
    data = 32'hx;

    @(posedge ctl_clk);
    for (int n = 0; n < 80; n++) begin
      #(DRIVE_NS);
      if (n == 0) begin
        if (is_write) begin
          s_axi_awaddr = REG_CTT_FLOOR;
          s_axi_wdata = new_value;
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_bready = 1'b1;
        end else begin
          s_axi_araddr = REG_CTT_FLOOR;
          s_axi_arvalid = 1'b1;
          s_axi_rready = 1'b1;
        end
      end
      if (n == offset) begin
        offered_before = s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1;
        reset_on = 1'b1;
        if (core) begin
          core_rst_n = 1'b0;
          in_core_reset = 1'b1;
          quiet_from = cycle + 3;
          clear_expectations();
        end else begin
          // the master is reset with the engine
          ctl_rst_n = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
        end
      end
      if (n == release_at) begin
        reset_on = 1'b0;
        reset_done = 1'b1;
        if (core) begin
          core_rst_n = 1'b1;
          in_core_reset = 1'b0;
        end else begin
          ctl_rst_n = 1'b1;
        end
      end
      @(posedge ctl_clk);
      if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_arvalid && s_axi_arready === 1'b1)) begin
        accepted = 1'b1;
        accepted_after = reset_done;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        responded = 1'b1;
        responded_in_reset = reset_on || reset_done;
        resp = s_axi_bresp;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        responded = 1'b1;
        responded_in_reset = reset_on || reset_done;
        resp = s_axi_rresp;
        data = s_axi_rdata;
      end
      // bvalid and rvalid are low from the second ctl_clk edge of ctl_rst_n and the access is abandoned
      if (!core && n >= offset + 2 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
        fail($sformatf("response after ctl_rst_n at cycle %0d of the access", offset));
      end
      #(DRIVE_NS);
      if (s_axi_awvalid && accepted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (s_axi_arvalid && accepted) begin
        s_axi_arvalid = 1'b0;
      end
      if (responded) begin
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    if (core) begin
      if (!responded) begin
        fail($sformatf("%s with core_rst_n at cycle %0d got no response", is_write ? "write" : "read", offset));
      end else if (responded_in_reset && !accepted_after && !offered_before && resp !== SLVERR) begin
        fail($sformatf("%s outstanding at core_rst_n (cycle %0d) answered %0d, expected SLVERR",
                       is_write ? "write" : "read", offset, resp));
      end else if (!is_write && resp === SLVERR && data !== 32'h0) begin
        fail($sformatf("failed read at core_rst_n returned %08h", data));
      end
      if (is_write && accepted_after) begin
        reg_expect(REG_CTT_FLOOR, new_value, "write accepted after core_rst_n");
        reg_write(REG_CTT_FLOOR, 32'h1);
      end
      check_reset_values($sformatf("core_rst_n at cycle %0d of an access", offset));
    end else begin
      reg_read(REG_CTT_FLOOR, data);
      if (data !== old_value && !(is_write && data === new_value)) begin
        fail($sformatf("CTT_FLOOR reads %08h after ctl_rst_n at cycle %0d of an access", data, offset));
      end
      compare_config(config_values, int'(REG_CTT_FLOOR), $sformatf("ctl_rst_n at cycle %0d of an access", offset));
    end
  endtask

  // core_rst_n in one core_clk cycle of an access, counted from its acceptance
  localparam logic [31:0] CONFIG_HELD = 32'h0008_1235;
  localparam logic [31:0] LEVEL_HELD = 32'h0000_5A5A;
  localparam logic [31:0] LEVEL_WRITTEN = 32'h9644_C375;
  localparam logic [11:0] UNMAPPED = 12'h02C;
  localparam logic [11:0] READ_MISALIGNED = 12'h016;
  localparam logic [11:0] WRITE_MISALIGNED = 12'h022;

  // an outstanding access is answered within the longest chain of Resets, Minimum lengths (core_rst_n)
  localparam int CORE_RESET_CHAIN = 4;

  // where the assertion fell, in the order of an access
  localparam int RESET_IN_HALF = 0;
  localparam int RESET_OUTSTANDING = 1;
  localparam int RESET_WITH_VALID = 2;
  localparam int RESET_AFTER = 3;

  // responses seen at the ports, a new one wherever a valid is high after a low or a handshake
  int   responses = 0;
  bit   hold_valid = 1'b0;
  logic b_valid_last = 1'b0;
  logic b_ready_last = 1'b0;
  logic r_valid_last = 1'b0;
  logic r_ready_last = 1'b0;

  always @(posedge ctl_clk) begin : response_count
    if (s_axi_bvalid === 1'b1 && (!b_valid_last || b_ready_last)) begin
      responses++;
    end
    if (s_axi_rvalid === 1'b1 && (!r_valid_last || r_ready_last)) begin
      responses++;
    end
    if (hold_valid && ((b_valid_last && !b_ready_last && s_axi_bvalid !== 1'b1) ||
                       (r_valid_last && !r_ready_last && s_axi_rvalid !== 1'b1))) begin
      fail("a response valid fell before its ready");
    end
    b_valid_last = s_axi_bvalid === 1'b1;
    b_ready_last = s_axi_bready;
    r_valid_last = s_axi_rvalid === 1'b1;
    r_ready_last = s_axi_rready;
  end

  function automatic bit refused_address(input logic [11:0] addr);
    return addr == UNMAPPED || addr[1:0] != 2'b00;
  endfunction

  function automatic string access_name(input bit is_write, input logic [11:0] addr, input int gap);
    string name;
    string verb;
    verb = is_write ? "write to" : "read of";
    if (addr == UNMAPPED) begin
      name = $sformatf("%s unmapped %03h", verb, addr);
    end else if (addr[1:0] != 2'b00) begin
      name = $sformatf("misaligned %s %03h", verb, addr);
    end else if (!is_write) begin
      name = "read of EST_CONFIG";
    end else if (gap > 0) begin
      name = $sformatf("write of METRIC_LEVEL, address %0d ctl_clk cycles ahead of data", gap);
    end else if (gap < 0) begin
      name = $sformatf("write of METRIC_LEVEL, data %0d ctl_clk cycles ahead of address", -gap);
    end else begin
      name = "write of METRIC_LEVEL";
    end
    return name;
  endfunction

  function automatic string first_word(input int gap);
    string word;
    word = (gap != 0) ? "first " : "";
    return word;
  endfunction

  function automatic string ready_name(input bit ready_late);
    string name;
    name = ready_late ? "from the release" : "high";
    return name;
  endfunction

  // gap is the number of ctl_clk cycles by which the address (above 0) or the data (below 0) of a write
  // is accepted ahead of the other half. valid_edge is the core_clk edge after the assertion from which the
  // response of an outstanding access was seen valid.
  task automatic reset_in_access(input bit is_write, input logic [11:0] addr, input int gap, input bit ready_late,
                                 input int offset, output int place, output int valid_edge);
    logic [11:0] target;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  resp;
    longint      accepted_at;
    int          first_edge;
    int          responses_before;
    bit          refused;
    bit          aw_taken;
    bit          w_taken;
    bit          ar_taken;
    bit          both_taken;
    bit          early_reported;
    bit          responded;
    bit          after_response;
    bit          half_at_reset;
    bit          valid_at_reset;
    bit          reset_done;
    bit          gave_up;
    string       what;

    target = is_write ? REG_METRIC_LEVEL : REG_EST_CONFIG;
    refused = refused_address(addr);
    what = $sformatf("%s with core_rst_n in core_clk cycle %0d after its %sacceptance (ready %s)",
                     access_name(is_write, addr, gap), offset, first_word(gap), ready_name(ready_late));
    reg_write(target, is_write ? LEVEL_HELD : CONFIG_HELD);
    accepted_at = -1;
    first_edge = -1;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    both_taken = 1'b0;
    early_reported = 1'b0;
    responded = 1'b0;
    after_response = 1'b0;
    half_at_reset = 1'b0;
    valid_at_reset = 1'b0;
    reset_done = 1'b0;
    gave_up = 1'b0;
    place = RESET_AFTER;
    valid_edge = -1;
    resp = 2'bxx;
    data = 32'hx;
    responses_before = responses;
    hold_valid = 1'b1;

    @(posedge ctl_clk);
    #(DRIVE_NS);
    if (is_write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = LEVEL_WRITTEN;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = gap >= 0;
      s_axi_wvalid = gap <= 0;
      s_axi_bready = !ready_late;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready = !ready_late;
    end

    fork
      begin : master
        for (int n = 0; !(responded && (reset_done || after_response)); n++) begin
          @(posedge ctl_clk);
          if (is_write && !both_taken && !early_reported && s_axi_bvalid === 1'b1) begin
            fail($sformatf("%s: a response before both halves were accepted", what));
            early_reported = 1'b1;
          end
          aw_taken = aw_taken || (s_axi_awvalid && s_axi_awready === 1'b1);
          w_taken = w_taken || (s_axi_wvalid && s_axi_wready === 1'b1);
          ar_taken = ar_taken || (s_axi_arvalid && s_axi_arready === 1'b1);
          if (is_write && !both_taken && aw_taken && w_taken) begin
            both_taken = 1'b1;
            if (core_rst_n !== 1'b1) begin
              fail($sformatf("%s: other half accepted during core_rst_n", what));
            end
          end
          if (accepted_at < 0 && (aw_taken || w_taken || ar_taken)) begin
            accepted_at = cycle;
            first_edge = n;
          end
          if (s_axi_bready && s_axi_bvalid === 1'b1) begin
            responded = 1'b1;
            resp = s_axi_bresp;
          end
          if (s_axi_rready && s_axi_rvalid === 1'b1) begin
            responded = 1'b1;
            resp = s_axi_rresp;
            data = s_axi_rdata;
          end
          #(DRIVE_NS);
          if (aw_taken) begin
            s_axi_awvalid = 1'b0;
          end
          if (w_taken) begin
            s_axi_wvalid = 1'b0;
          end
          if (ar_taken) begin
            s_axi_arvalid = 1'b0;
          end
          if (gap != 0 && first_edge >= 0 && n == first_edge + ((gap > 0) ? gap : -gap) - 1) begin
            s_axi_awvalid = !aw_taken;
            s_axi_wvalid = !w_taken;
          end
          s_axi_bready = is_write && !responded && (!ready_late || reset_done);
          s_axi_rready = !is_write && !responded && (!ready_late || reset_done);
          if (n > 200) begin
            fail($sformatf("%s: no acceptance or response", what));
            gave_up = 1'b1;
            break;
          end
        end
      end
      begin : reset_driver
        wait (accepted_at >= 0 || gave_up);
        if (!gave_up) begin
          repeat (offset + 1) @(negedge core_clk);
          if (responded) begin
            after_response = 1'b1;
          end else begin
            half_at_reset = is_write && !both_taken;
            valid_at_reset = (is_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1;
            core_rst_n = 1'b0;
            in_core_reset = 1'b1;
            quiet_from = cycle + 3;
            clear_expectations();
            #(0.01);
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
              fail($sformatf("%s: a ready output stays high after the assertion", what));
            end

            // count the edges from the assertion to the valid
            for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
              @(negedge core_clk);
              if (valid_edge < 0 && !half_at_reset && !valid_at_reset &&
                  (is_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
                valid_edge = edge_count;
              end
            end
            if (!half_at_reset && !valid_at_reset) begin
              if (valid_edge < 0) begin
                fail($sformatf("%s: no response by the release", what));
              end else if (valid_edge > CORE_RESET_CHAIN) begin
                fail($sformatf("%s: response valid from core_clk edge %0d after the assertion, due by edge %0d",
                               what, valid_edge, CORE_RESET_CHAIN));
              end
            end
            core_rst_n = 1'b1;
            in_core_reset = 1'b0;
            reset_done = 1'b1;
          end
        end
      end
    join
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (gave_up) begin
      hold_valid = 1'b0;
      return;
    end
    place = after_response ? RESET_AFTER : half_at_reset ? RESET_IN_HALF :
            valid_at_reset ? RESET_WITH_VALID : RESET_OUTSTANDING;

    // a refused access fails wherever the reset falls. Otherwise a response valid at the assertion keeps its
    // value, a write with one half accepted is performed after the release, and any other gets SLVERR and
    // a read 0.
    if (refused) begin
      if (is_write && resp !== SLVERR) begin
        fail($sformatf("%s: answered %0d, expected SLVERR", what, resp));
      end else if (!is_write && (resp !== SLVERR || data !== 32'h0)) begin
        fail($sformatf("%s: answered %0d with %08h, expected SLVERR with 0", what, resp, data));
      end
    end else if (place == RESET_WITH_VALID) begin
      if (resp !== OKAY || (!is_write && data !== CONFIG_HELD)) begin
        fail($sformatf("%s: response valid at the assertion changed to %0d with %08h", what, resp, data));
      end
    end else if (place == RESET_OUTSTANDING) begin
      if (is_write && resp !== SLVERR) begin
        fail($sformatf("%s: response not yet valid, answered %0d, expected SLVERR", what, resp));
      end else if (!is_write && (resp !== SLVERR || data !== 32'h0)) begin
        fail($sformatf("%s: response not yet valid, answered %0d with %08h, expected SLVERR with 0", what, resp,
                       data));
      end
    end else if (is_write && resp !== OKAY) begin
      fail($sformatf("%s: answered %0d, expected OKAY", what, resp));
    end else if (!is_write && (resp !== OKAY || data !== CONFIG_HELD)) begin
      fail($sformatf("%s: answered %0d with %08h, expected OKAY with %08h", what, resp, data, CONFIG_HELD));
    end

    // exactly one response, and none left over from the reset
    repeat (8) @(posedge ctl_clk);
    #(DRIVE_NS);
    if (responses - responses_before != 1) begin
      fail($sformatf("%s: %0d responses, expected one", what, responses - responses_before));
    end
    hold_valid = 1'b0;

    if (place == RESET_AFTER) begin
      expected = !is_write ? CONFIG_HELD : refused ? LEVEL_HELD : LEVEL_WRITTEN;
    end else if (place == RESET_IN_HALF) begin
      expected = LEVEL_WRITTEN;
    end else begin
      expected = is_write ? 32'h0 : 32'h0010_0C34;
    end
    reg_expect(target, expected, what);
  endtask

  // the assertion in every core_clk cycle from the first acceptance to the response, or to the second
  // cycle with the response held valid
  task automatic reset_sweep(input bit is_write, input logic [11:0] addr, input int gap, input bit ready_late);
    int    place;
    int    valid_edge;
    int    half_until;
    int    failed_from;
    int    failed_until;
    int    kept_until;
    int    kept;
    int    latest_edge;
    string name;
    string summary;

    half_until = -1;
    failed_from = -1;
    failed_until = -1;
    kept_until = -1;
    kept = 0;
    latest_edge = -1;
    name = access_name(is_write, addr, gap);
    for (int offset = 0; offset < 40; offset++) begin
      reset_in_access(is_write, addr, gap, ready_late, offset, place, valid_edge);
      if (place == RESET_AFTER) begin
        break;
      end
      if (place == RESET_IN_HALF) begin
        half_until = offset;
      end else if (place == RESET_WITH_VALID) begin
        kept_until = offset;
        kept++;
      end else begin
        if (failed_from < 0) begin
          failed_from = offset;
        end
        failed_until = offset;
        if (valid_edge > latest_edge) begin
          latest_edge = valid_edge;
        end
      end
      // with the ready held, a response stays valid, so two such cycles are enough
      if (ready_late && kept == 2) begin
        break;
      end
    end

    summary = "";
    if (gap != 0) begin
      summary = $sformatf(" performed after the release in cycles 0 to %0d,", half_until);
    end
    $display("%s, ready %s:%s SLVERR expected in cycles %0d to %0d (valid by core_clk edge %0d), response kept to cycle %0d",
             name, ready_name(ready_late), summary, failed_from, failed_until, latest_edge, kept_until);
    if (failed_until < 0 || kept_until <= failed_until) begin
      fail($sformatf("%s: the assertions did not reach the response", name));
    end
    if (gap != 0 && half_until < 0) begin
      fail($sformatf("%s: no assertion fell between the two halves", name));
    end
  endtask

  // one half of a write accepted before core_rst_n, the other offered during it
  task automatic reset_in_half_write(input bit address_first, input int offset);
    logic [1:0] resp;
    bit         first_taken;
    bit         second_taken;
    bit         responded;
    string      what;

    what = $sformatf("write with only its %s accepted at core_rst_n in core_clk cycle %0d after it",
                     address_first ? "address" : "data", offset);
    reg_write(REG_METRIC_LEVEL, LEVEL_HELD);
    first_taken = 1'b0;
    second_taken = 1'b0;
    responded = 1'b0;
    resp = 2'bxx;

    @(posedge ctl_clk);
    #(DRIVE_NS);
    s_axi_awaddr = REG_METRIC_LEVEL;
    s_axi_wdata = LEVEL_WRITTEN;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = address_first;
    s_axi_wvalid = !address_first;
    s_axi_bready = 1'b1;
    for (int n = 0; n < 200 && !first_taken; n++) begin
      @(posedge ctl_clk);
      first_taken = address_first ? s_axi_awready === 1'b1 : s_axi_wready === 1'b1;
    end
    if (!first_taken) begin
      fail($sformatf("%s: first half not accepted", what));
      return;
    end
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    repeat (offset + 1) @(negedge core_clk);
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    quiet_from = cycle + 3;
    clear_expectations();
    s_axi_awvalid = !address_first;
    s_axi_wvalid = address_first;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        in_core_reset = 1'b0;
      end
      for (int n = 0; n < 200 && !responded; n++) begin
        @(posedge ctl_clk);
        if (s_axi_bvalid === 1'b1) begin
          responded = 1'b1;
          resp = s_axi_bresp;
          if (!second_taken) begin
            fail($sformatf("%s: a response before its other half was accepted", what));
          end
        end
        if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1)) begin
          second_taken = 1'b1;
          if (core_rst_n !== 1'b1) begin
            fail($sformatf("%s: other half accepted during core_rst_n", what));
          end
        end
        #(DRIVE_NS);
        if (second_taken) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
    join
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;

    if (!responded) begin
      fail($sformatf("%s: no response", what));
    end else begin
      expect_response(resp, OKAY, what);
    end
    reg_expect(REG_METRIC_LEVEL, LEVEL_WRITTEN, what);
  endtask

  task automatic test_axi_core_reset();
    watchdog_ns = $realtime + 60000.0;

    // accesses that the register file performs
    for (int kind = 0; kind < 2; kind++) begin
      for (int late = 0; late < 2; late++) begin
        reset_sweep(kind[0], kind ? REG_METRIC_LEVEL : REG_EST_CONFIG, 0, late[0]);
      end
    end

    // accesses that fail anyway
    for (int late = 0; late < 2; late++) begin
      reset_sweep(1'b0, READ_MISALIGNED, 0, late[0]);
      reset_sweep(1'b0, UNMAPPED, 0, late[0]);
      reset_sweep(1'b1, WRITE_MISALIGNED, 0, late[0]);
      reset_sweep(1'b1, UNMAPPED, 0, late[0]);
    end

    // writes whose halves are accepted at different edges
    for (int late = 0; late < 2; late++) begin
      reset_sweep(1'b1, REG_METRIC_LEVEL, 3, late[0]);
      reset_sweep(1'b1, REG_METRIC_LEVEL, -2, late[0]);
    end

    for (int offset = 0; offset < 4; offset += 3) begin
      reset_in_half_write(1'b1, offset);
      reset_in_half_write(1'b0, offset);
    end
    reg_write(REG_METRIC_LEVEL, 32'h0);
    check_reset_values("after core_rst_n in each cycle of an access");
  endtask

  task automatic random_state();
    logic [31:0] value;
    judge = 1'b0;
    for (int l = 0; l < 4; l++) begin
      lane_period[l] = 1.2 + 0.1 * real'($urandom_range(12));
      lane_run[l] = 1'b1;
      lane_live[l] = 1'b0;
    end
    reg_write(REG_LANE_CTRL, $urandom_range(255));
    reg_write(REG_EST_CONFIG, $urandom());
    reg_write(REG_EST_LIMITS, $urandom_range(32'hFF_FFFF) & 32'hFF_F00F);
    reg_write(REG_LANE_TIMEOUT, $urandom_range(4095));
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < taps; k++) begin
        reg_write(coef_address(a, k), $urandom());
      end
    end
    reg_write(REG_LANE_CTRL, 32'h0F);
    reg_write(REG_EST_CTRL, 32'hF01 | ($urandom_range(3) << 4));
    for (int n = 0; n < 3000; n++) begin
      value = $urandom();
      tx_script.push_back(value);
    end
    core_wait(500 + $urandom_range(2000));
  endtask

  task automatic end_random_state(input bit with_ctl);
    for (int l = 0; l < 4; l++) begin
      lane_period[l] = NOMINAL_LANE_NS + 0.01 * l;
    end
    if (with_ctl) begin
      @(negedge core_clk);
      ctl_rst_n = 1'b0;
    end
    assert_core_reset();
    tx_script.delete();
    for (int l = 0; l < 4; l++) begin
      lane_script[l].delete();
    end
    judge = 1'b1;
    core_wait(CORE_RESET_CYCLES);
    @(negedge core_clk);
    ctl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] config_values [RW_COUNT];
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  resp_after;
    watchdog_ns = $realtime + 200000.0;

    // ctl_rst_n alone in mid-traffic keeps the configuration and the stream
    reg_write(REG_EST_CONFIG, 32'h0008_1234);
    reg_write(REG_CTT_FLOOR, 32'h0000_7777);
    random_coefficients(5000);
    start_traffic(4'hF);
    read_config(config_values);
    core_wait(300);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    fork
      axi_read(REG_CTT_FLOOR, data, resp, 1'b1);
      axi_write(REG_METRIC_LEVEL, 32'h0000_0099, 4'hF, resp_after, 1'b1);
    join
    expect_response(resp, OKAY, "read in the first cycle after ctl_rst_n");
    expect_response(resp_after, OKAY, "write in the first cycle after ctl_rst_n");
    if (data !== 32'h7777) begin
      fail($sformatf("CTT_FLOOR reads %08h after ctl_rst_n", data));
    end
    config_values[5] = 32'h99;
    compare_config(config_values, -1, "after ctl_rst_n alone");
    check_coefficients("after ctl_rst_n alone");
    core_wait(500);

    // core_rst_n alone in mid-traffic, at its minimum length
    core_reset(CORE_RESET_CYCLES);
    fork
      axi_read(REG_EST_CONFIG, data, resp, 1'b1);
      axi_write(REG_CTT_FLOOR, 32'h0000_0005, 4'hF, resp_after, 1'b1);
    join
    expect_response(resp, OKAY, "read in the first cycle after core_rst_n");
    expect_response(resp_after, OKAY, "write in the first cycle after core_rst_n");
    if (data !== 32'h0010_0C34) begin
      fail($sformatf("EST_CONFIG reads %08h after core_rst_n", data));
    end
    reg_write(REG_CTT_FLOOR, 32'h1);
    check_reset_values("after core_rst_n alone");
    core_wait(200);
    start_traffic(4'hF);
    core_wait(800);

    // each lane hold alone in mid-traffic, as short as two writes to LANE_CTRL make it, with an access in the
    // first cycle after the write that ends it
    random_coefficients(5000);
    reg_write(REG_EST_CONFIG, 32'h0008_1235);
    for (int l = 0; l < 4; l++) begin
      longint held;
      core_wait(300);
      lane_control(4'hF, 4'(1 << l));
      held = cycle;
      lane_control(4'hF, 4'h0, 1'b1);
      held = cycle - held;
      fork
        axi_read(REG_EST_CONFIG, data, resp, 1'b1);
        axi_write(REG_METRIC_LEVEL, 32'(l + 1), 4'hF, resp_after, 1'b1);
      join
      expect_response(resp, OKAY, $sformatf("read in the first cycle after the hold of lane %0d", l));
      expect_response(resp_after, OKAY, $sformatf("write in the first cycle after the hold of lane %0d", l));
      if (data !== 32'h0008_1235) begin
        fail($sformatf("EST_CONFIG reads %08h after the hold of lane %0d", data, l));
      end
      $display("lane %0d held for %0d core_clk cycles between the responses of its two writes", l, held);
      if (held < 4) begin
        fail($sformatf("lane %0d held for %0d core_clk cycles, under the minimum of 4", l, held));
      end
      wait_lanes_ready(4'hF);
      core_wait(400);
      reg_expect(REG_METRIC_LEVEL, 32'(l + 1), $sformatf("after the hold of lane %0d", l));
    end
    reg_expect(REG_LANE_FAULT, 32'h0, "after the lane holds");
    check_coefficients("after the lane holds");
    reg_write(REG_EST_CONFIG, 32'h0010_0C34);
    reg_write(REG_METRIC_LEVEL, 32'h0);

    // both resets together, each at its minimum length
    random_coefficients(3000);
    core_wait(300);
    @(negedge core_clk);
    ctl_rst_n = 1'b0;
    assert_core_reset();
    core_wait(CORE_RESET_CYCLES);
    @(negedge core_clk);
    ctl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    axi_read(REG_LANE_TIMEOUT, data, resp, 1'b1);
    expect_response(resp, OKAY, "read in the first cycle after both resets");
    if (data !== 32'h100) begin
      fail($sformatf("LANE_TIMEOUT reads %08h after both resets", data));
    end
    check_reset_values("after both resets");
    start_traffic(4'hF);
    core_wait(600);

    // from random start states
    for (int i = 0; i < 3; i++) begin
      random_state();
      end_random_state(i == 1);
      check_reset_values($sformatf("after reset from random state %0d", i));
      random_coefficients(4000);
      start_traffic(4'hF);
      core_wait(600);
    end

    // each reset in each cycle of a register access
    core_reset(CORE_RESET_CYCLES);
    for (int offset = 0; offset < 10; offset++) begin
      transfer_reset(1'b0, 1'b1, offset);
      transfer_reset(1'b0, 1'b0, offset);
      transfer_reset(1'b1, 1'b1, offset);
      transfer_reset(1'b1, 1'b0, offset);
    end
    test_axi_core_reset();
  endtask

  task automatic test_lanes();
    logic [1:0]  resp;
    longint      count_before;
    watchdog_ns = $realtime + 100000.0;
    random_coefficients(4000);

    // lane 1 starts late
    lane_run[1] = 1'b0;
    start_traffic(4'hF);
    reg_expect(REG_LANE_STATUS, 32'h0000_00DD, "lane 1 without a clock");
    core_wait(1500);
    lane_run[1] = 1'b1;
    wait_lanes_ready(4'hF);
    core_wait(1000);

    // a disabled lane
    lane_control(4'b1101, 4'h0);
    core_wait(200);
    reg_expect(REG_LANE_STATUS, 32'h0000_00DD, "lane 1 disabled");
    count_before = outputs[1];
    core_wait(1500);
    if (outputs[1] != count_before) begin
      fail("output from a disabled lane");
    end

    // overflow on lane 3
    skip_allow[3] = 16;
    lane_period[3] = 0.7;
    core_wait(2000);
    reg_expect(REG_LANE_FAULT, 32'h0000_0008, "overflow on lane 3");
    reg_expect(REG_LANE_STATUS, 32'h0000_00DD, "lane 3 stays locked through overflow");
    lane_period[3] = NOMINAL_LANE_NS;
    core_wait(500);
    reg_write(REG_LANE_FAULT, 32'h0000_0008);
    reg_expect(REG_LANE_FAULT, 32'h0, "overflow cleared");
    skip_allow[3] = 0;

    // frame loss on lane 2
    skip_allow[2] = 8;
    lane_corrupt[2] = 1'b1;
    core_wait(1000);
    reg_expect(REG_LANE_FAULT, 32'h0000_0040, "frame error on lane 2");
    reg_expect(REG_LANE_STATUS, 32'h0000_00DD, "lane 2 locked again");
    axi_write(REG_LANE_FAULT, 32'h0000_0040, 4'h0, resp);
    expect_response(resp, OKAY, "clear with no strobe");
    reg_expect(REG_LANE_FAULT, 32'h0000_0040, "clear with no strobe");
    axi_write(REG_LANE_FAULT, 32'h0000_0004, 4'hF, resp);
    expect_response(resp, OKAY, "clear of another bit");
    reg_expect(REG_LANE_FAULT, 32'h0000_0040, "clear of another bit");
    reg_write(REG_LANE_FAULT, 32'h0000_00F0);
    reg_expect(REG_LANE_FAULT, 32'h0, "frame error cleared");
    skip_allow[2] = 0;

    // lane 0 stops in the middle of a sample
    #(0.7);
    lane_run[0] = 1'b0;
    core_wait(2500);
    reg_expect(REG_LANE_FAULT, 32'h0, "other lanes while lane 0 is stopped");
    lane_run[0] = 1'b1;
    lane_control(4'hF, 4'h0);
    wait_lanes_ready(4'hF);
    core_wait(1500);
    reg_expect(REG_LANE_FAULT, 32'h0, "after the lane faults");

    // each FIFO holds exactly eight samples while core_clk stops; one sample has been read first, so the
    // read pointer is not at its reset value
    release_aligned(4'hF, 2, 1'b1);
    for (int l = 0; l < 4; l++) begin
      while (!lane_paused[l]) begin
        @(posedge core_clk);
      end
    end
    core_wait(60);
    for (int l = 0; l < 4; l++) begin
      if (!synced[l] || sent_q[l].size() != 1) begin
        fail($sformatf("lane %0d: %0d samples outstanding before core_clk stops, expected 1", l, sent_q[l].size()));
      end
      exact_left[l] = 8;
      exact_drop[l] = 1;
      exact_skip[l] = 24;
    end
    @(negedge core_clk);
    core_stop = 1'b1;
    for (int l = 0; l < 4; l++) begin
      lane_fill[l] = 1'b1;
      lane_paused[l] = 1'b0;
    end
    #(60.0);
    core_stop = 1'b0;
    core_wait(300);
    for (int l = 0; l < 4; l++) begin
      if (exact_left[l] != 0) begin
        fail($sformatf("lane %0d: %0d of the eight held samples missing after core_clk restarts", l, exact_left[l]));
      end
    end
    reg_expect(REG_LANE_FAULT, 32'h0000_000F, "every lane overflows while core_clk stops");
    reg_expect(REG_LANE_STATUS, 32'h0000_00FF, "lanes stay locked through the overflow");
    reg_write(REG_LANE_FAULT, 32'h0000_000F);
    core_wait(300);
    reg_expect(REG_LANE_FAULT, 32'h0, "after the overflow while core_clk stopped");
  endtask

  task automatic test_schedule();
    watchdog_ns = $realtime + 60000.0;
    random_coefficients(6000);
    lane_run[1] = 1'b0;
    lane_jitter[0] = 0.1;
    lane_jitter[2] = 0.2;
    lane_jitter[3] = 0.2;
    start_traffic(4'hF);
    core_wait(1500);

    // one lane stopped, one starting late, the others jittered
    lane_run[0] = 1'b0;
    core_wait(1000);
    lane_jitter[1] = 0.2;
    lane_run[1] = 1'b1;
    wait_lanes_ready(4'b1110);
    core_wait(4000);
    reg_expect(REG_LANE_FAULT, 32'h0, "jittered lanes with one stopped");
    lane_run[0] = 1'b1;
    core_wait(1500);
    reg_expect(REG_LANE_FAULT, 32'h0, "after lane 0 restarts");
  endtask

  task automatic test_lanereset();
    logic [31:0] config_values [RW_COUNT];
    watchdog_ns = $realtime + 100000.0;
    random_coefficients(5000);
    start_traffic(4'hF);
    core_wait(500);

    // the lane reset bit alone in mid-traffic, with a fault bit of that lane set
    skip_allow[1] = 8;
    lane_corrupt[1] = 1'b1;
    core_wait(400);
    skip_allow[1] = 0;
    reg_expect(REG_LANE_FAULT, 32'h0000_0020, "frame error on lane 1");
    read_config(config_values);
    lane_control(4'hF, 4'b0010);
    core_wait(300);
    reg_expect(REG_LANE_STATUS, 32'h0000_00DD, "lane 1 in reset");
    reg_expect(REG_LANE_FAULT, 32'h0000_0020, "fault bit kept through the lane hold");
    lane_control(4'hF, 4'h0);
    wait_lanes_ready(4'hF);
    core_wait(800);
    compare_config(config_values, -1, "after the lane reset bit");
    check_coefficients("after the lane reset bit");
    reg_write(REG_LANE_FAULT, 32'h0000_00FF);

    // enabling a lane that was disabled while its clock ran gives no sample from before the enable
    lane_control(4'b1011, 4'h0);
    core_wait(1500);
    lane_control(4'hF, 4'h0);
    wait_lanes_ready(4'hF);
    core_wait(800);

    // a released lane locks on two complete samples and writes from the third
    release_aligned(4'hF, 4, 1'b0);
    wait_lanes_ready(4'hF);
    core_wait(200);
    for (int l = 0; l < 4; l++) begin
      if (!synced[l] || lane_strict[l]) begin
        fail($sformatf("lane %0d: no output since its aligned release", l));
      end
    end

    // a lane clock stopped across core_rst_n and restarted late
    #(0.3);
    lane_run[0] = 1'b0;
    core_wait(40);
    core_reset(CORE_RESET_CYCLES);
    lane_control(4'hF, 4'h0);
    wait_lanes_ready(4'b1110);
    core_wait(2000);
    reg_expect(REG_LANE_STATUS, 32'h0000_00EE, "lane 0 without a clock after core_rst_n");
    lane_run[0] = 1'b1;
    wait_lanes_ready(4'hF);
    core_wait(1000);

    // the same from random start states
    for (int i = 0; i < 2; i++) begin
      random_state();
      lane_run[2 * i + 1] = 1'b0;
      end_random_state(i == 0);
      check_reset_values($sformatf("after reset from random state %0d", i));
      lane_control(4'hF, 4'h0);
      core_wait(1500);
      lane_run[2 * i + 1] = 1'b1;
      wait_lanes_ready(4'hF);
      core_wait(800);
    end
  endtask

  // faults beside the capture of antenna a: other lanes halfway through it, then its own lane and the lane of
  // the next block once its buffers are full
  task automatic faults_beside(input int a);
    int next;
    next = (a + 1) % 4;
    wait (cap_on && cap_antenna == a && cap_n >= BLOCK / 2);
    start_fault(next, FAULT_OVERFLOW);
    start_fault((a + 2) % 4, FAULT_FRAME_ERROR);
    core_wait(200);
    lane_period[next] = NOMINAL_LANE_NS;
    wait (cap_n == BLOCK);
    core_wait(40);
    start_fault(a, FAULT_FRAME_ERROR);
    start_fault(next, FAULT_FRAME_ERROR);
    core_wait(100);
    start_fault(a, FAULT_OVERFLOW);
    start_fault(next, FAULT_OVERFLOW);
    core_wait(200);
    lane_period[a] = NOMINAL_LANE_NS;
    lane_period[next] = NOMINAL_LANE_NS;
    core_wait(600);
    for (int l = 0; l < 4; l++) begin
      skip_allow[l] = 0;
    end
  endtask

  // a lane that loses lock sends nothing, so the block of its antenna goes on until lane_timeout discards it, or
  // until the lane relocks and the marked sample that follows is taken
  task automatic lock_loss(input int a, input bit by_timeout);
    logic [31:0] discards;
    logic [31:0] updates;
    logic [31:0] data;
    status_t     s;
    string       what;
    int          timeout;
    what = $sformatf("lane %0d unlocked until it relocks", a);
    timeout = 4095;
    if (by_timeout) begin
      what = $sformatf("lane %0d unlocked past lane_timeout", a);
      timeout = 512;
    end
    reg_write(REG_EST_CONFIG, 32'h0001_0C34);
    reg_write(REG_EST_LIMITS, 32'(64 << 12));
    reg_write(REG_LANE_TIMEOUT, 32'(timeout));
    loop_rest();
    reg_read(REG_EST_DISCARDS, discards);
    reg_read(REG_EST_UPDATES, updates);
    tx_nominal = 1'b0;
    reg_write(REG_EST_CTRL, run_control(a));
    for (int n = 0; n < BLOCK; n++) begin
      tx_script.push_back(next_fill(a));
    end
    core_wait(600);
    read_status(s);
    if (!s.busy || s.phase != 3'd2) begin
      fail($sformatf("%s: no capture before the lock is lost (busy %b phase %0d)", what, s.busy, s.phase));
    end

    skip_allow[a] = 8;
    lane_misframe[a] = by_timeout ? 400 : 120;
    if (by_timeout) begin
      core_wait(timeout + 200);
      if (lane_misframe[a] == 0) begin
        fail($sformatf("%s: the lane was sent good frames before lane_timeout had passed", what));
      end
      statistic_expect(REG_EST_DISCARDS, discards + 32'h0100_0000, {what, ", before the relock"});
    end else begin
      // both reads end well before the last misframed sample
      while (lane_misframe[a] > 30) begin
        core_wait(60);
        read_status(s);
        reg_read(REG_EST_DISCARDS, data);
        if (lane_misframe[a] == 0) begin
          fail($sformatf("%s: the lane was sent good frames before the reads had ended", what));
        end
        if (data != discards || !s.busy || s.phase != 3'd2) begin
          fail($sformatf("%s: EST_DISCARDS %08h, busy %b, phase %0d while the lane is unlocked, expected %08h in the capture",
                         what, data, s.busy, s.phase, discards));
          break;
        end
      end
    end
    while (lane_misframe[a] > 0) begin
      @(posedge core_clk);
    end
    core_wait(300);
    statistic_expect(REG_EST_DISCARDS, discards + 32'h0100_0000, what);
    statistic_expect(REG_EST_UPDATES, updates, what);
    reg_expect(REG_LANE_FAULT, 32'h10 << a, what);
    reg_write(REG_LANE_FAULT, 32'h0000_00FF);
    while (tx_script.size() > 0) begin
      @(posedge core_clk);
    end
    read_status(s);
    if (s.busy) begin
      fail($sformatf("%s: loop still busy after its one block", what));
    end
    skip_allow[a] = 0;
    loop_rest();
  endtask

  // the workload blocks with an overflow and a frame error of the lane under capture, which discard, and faults
  // of other lanes and outside the window, which leave the blocks to commit as the model does
  task automatic test_lane_fault();
    watchdog_ns = $realtime + 150000.0;
    start_traffic(4'hF);
    measure_stuck(4'hF);
    fault_plan[0] = FAULT_OVERFLOW;
    fault_plan[1] = FAULT_FRAME_ERROR;
    fork
      run_estimation("workload", 1'b0);
      faults_beside(2);
    join
    fault_plan = '{default: FAULT_NONE};
    reg_expect(REG_LANE_FAULT, 32'h0000_00DC, "faults beside the capture and outside its window");
    reg_write(REG_LANE_FAULT, 32'h0000_00FF);
    statistic_expect(REG_EST_DISCARDS, 32'h0200_0000, "lane faults");
    statistic_expect(REG_EST_UPDATES, 32'h2, "lane faults");
    check_coefficients("after the lane faults");
    lock_loss(1, 1'b1);
    lock_loss(3, 1'b0);
    check_coefficients("after the lock losses");
  endtask

  // faults 0 to 40 cycles before an arm at tx_offset 0. The offset counts from the fault's first cycle (the
  // first beat of the misframed sample at the pins, or the restart of core_clk after it was held while the
  // FIFOs filled) to the first cycle whose tx_valid beat the block takes, which the bench finds from the ports
  localparam int PRE_ARM_ANTENNA = 0;
  localparam int PRE_ARM_OFFSETS = 41;
  localparam int PRE_ARM_BEATS = 140;

  int arm_lag = -1;

  function automatic logic [31:0] run_control(input int a);
    return 32'((1 << (a + 8)) | (a << 4) | 1);
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  // run set by a write offered at the rising edge of ctl_clk in cycle start
  task automatic run_at(input longint start, input int a);
    logic [1:0] resp;
    wait_cycle(start);
    #(DRIVE_NS);
    axi_write(REG_EST_CTRL, run_control(a), 4'hF, resp, 1'b1);
    expect_response(resp, OKAY, "run set");
  endtask

  task automatic beats_at(input longint first, input int count);
    wait_cycle(first - 1);
    #(0.1);
    repeat (count) tx_script.push_back($urandom());
  endtask

  task automatic loop_rest();
    reg_write(REG_EST_CTRL, 32'h0);
    reg_write(REG_EST_CTRL, 32'h4);
  endtask

  // a lone beat is taken as t[0] only once the window is open, and then ends the block in a transmit gap
  task automatic arm_probe(input int a, input int lag, output bit taken);
    logic [31:0] earlier;
    logic [31:0] later;
    longint      start;
    reg_read(REG_EST_DISCARDS, earlier);
    start = (cycle + 8) | 1;
    fork
      run_at(start, a);
      beats_at(start + lag, 1);
    join
    core_wait(80);
    reg_read(REG_EST_DISCARDS, later);
    taken = later[15:8] != earlier[15:8];
    loop_rest();
  endtask

  task automatic pause_lanes(input logic [3:0] mask);
    for (int l = 0; l < 4; l++) begin
      if (mask[l]) begin
        lane_script[l].push_back({3'b001, next_fill(l)});
      end
    end
    for (int l = 0; l < 4; l++) begin
      while (mask[l] && !lane_paused[l]) begin
        @(posedge core_clk);
      end
    end
  endtask

  // the misframed sample starts in cycle fault
  task automatic frame_error_at(input int l, input longint fault);
    lane_corrupt[l] = 1'b1;
    wait_cycle(fault - 1);
    #(0.1);
    lane_paused[l] = 1'b0;
  endtask

  // core_clk held while lane l fills its FIFO and the other lanes fill six entries of theirs, the lane clocks
  // stopping after that. A lane clock that stops keeps its last sample and its view of the read pointer, so
  // when the lanes restart with core_clk in cycle fault, lane l drops that sample and the next, which come
  // before its view of the first read, behind eight samples of its own and seven or eight of every other lane
  task automatic overflow_at(input int l, input longint fault);
    wait_cycle(fault - 1);
    @(negedge core_clk);
    core_stop = 1'b1;
    for (int k = 0; k < 4; k++) begin
      repeat ((k == l) ? 7 : 5) lane_script[k].push_back({3'b000, next_fill(k)});
      lane_script[k].push_back({3'b001, next_fill(k)});
      lane_paused[k] = 1'b0;
    end
    while (!(lane_paused[0] && lane_paused[1] && lane_paused[2] && lane_paused[3])) begin
      #(1.0);
    end
    #(4.0);
    core_stop = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lane_paused[k] = 1'b0;
    end
  endtask

  // the samples of the watched lane that never reached the output, the cycle in which the first sample after
  // them was read, which is the one that the lane marks, and the cycle in which the last of them would have been
  // read: after its arrival by the latency that the marked sample saw, and no earlier than the next visit of the
  // scheduler after the sample before it, which comes within four cycles while every lane holds samples (a read
  // is 11 cycles before its output)
  task automatic watched_gap(output int missing, output longint would_read, output longint marked_read);
    int     seen;
    int     found;
    int     last;
    longint read_before;
    longint read_after;
    longint visit;
    missing = 0;
    would_read = -1;
    marked_read = -1;
    seen = 0;
    last = -1;
    read_before = -1;
    for (int i = 0; i < watch_sent.size(); i++) begin
      found = -1;
      for (int k = seen; k < watch_seen.size() && k < seen + 24; k++) begin
        if (watch_seen[k].value == watch_sent[i].value) begin
          found = k;
          break;
        end
      end
      if (found >= 0) begin
        seen = found + 1;
        read_after = watch_seen[found].at - 11;
        if (last >= 0) begin
          marked_read = read_after;
          would_read = read_after - (watch_sent[i].at - watch_sent[last].at);
          if (read_before >= 0) begin
            visit = (read_before + 4 < read_after) ? read_before + 4 : read_after;
            if (visit > would_read) begin
              would_read = visit;
            end
          end
          return;
        end
        read_before = read_after;
      end else begin
        last = i;
        missing++;
      end
    end
  endtask

  // gap and marked are the cycles, counted from the opening of the raw capture, in which the last missing sample
  // would have been read and in which the marked sample was read
  task automatic pre_arm_case(input int kind, input int offset, output bit kept, output longint gap,
                              output longint marked);
    int          a;
    int          missing;
    longint      start;
    longint      arm;
    longint      fault;
    longint      would_read;
    longint      marked_read;
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    logic [31:0] updates_before;
    string       what;
    a = PRE_ARM_ANTENNA;
    what = $sformatf("frame error %0d cycles before the arm", offset);
    if (kind == FAULT_OVERFLOW) begin
      what = $sformatf("overflow %0d cycles before the arm", offset);
    end
    reg_read(REG_EST_DISCARDS, discards_before);
    reg_read(REG_EST_UPDATES, updates_before);

    // the lanes that the fault needs paused at a sample boundary, with their FIFOs drained
    pause_lanes((kind == FAULT_OVERFLOW) ? 4'hF : 4'(1 << a));
    core_wait(30);
    watch_sent.delete();
    watch_seen.delete();
    watch_lane = a;

    start = (cycle + 8 + ((offset > arm_lag) ? offset - arm_lag : 0)) | 1;
    arm = start + arm_lag;
    fault = arm - offset;
    fork
      run_at(start, a);
      beats_at((arm - 20 > cycle + 2) ? arm - 20 : cycle + 2, PRE_ARM_BEATS);
      if (kind == FAULT_OVERFLOW) begin
        overflow_at(a, fault);
      end else begin
        frame_error_at(a, fault);
      end
    join
    wait_cycle(arm + PRE_ARM_BEATS + 60);
    wait_block_done();
    watch_lane = -1;
    reg_read(REG_EST_DISCARDS, discards_after);
    reg_expect(REG_EST_UPDATES, updates_before, what);
    reg_expect(REG_LANE_FAULT, (kind == FAULT_OVERFLOW) ? (32'h1 << a) : (32'h10 << a), what);
    reg_write(REG_LANE_FAULT, 32'h0000_00FF);
    loop_rest();

    // a block that the lane keeps ends in the transmit gap after its last beat
    kept = discards_after[31:24] == discards_before[31:24];
    if (kept == (discards_after[15:8] == discards_before[15:8])) begin
      fail($sformatf("%s: EST_DISCARDS went from %08h to %08h, expected one discard of the lane or the gap cause",
                     what, discards_before, discards_after));
    end
    // a frame error loses the misframed sample and the two that the lane locks on
    watched_gap(missing, would_read, marked_read);
    if ((kind == FAULT_OVERFLOW) ? (missing < 1 || missing > 2) : (missing != 3) || would_read < 0) begin
      fail($sformatf("%s: %0d samples of lane %0d missing", what, missing, a));
    end
    // the raw capture takes the samples read from two cycles after t[0] is on the port, since the port is
    // registered
    gap = would_read - (arm + 2);
    marked = marked_read - (arm + 2);
  endtask

  // offsets as ranges, such as "18 to 21, 24"
  function automatic string offset_list(input int offsets [$]);
    string text;
    int    first;
    text = "";
    for (int i = 0; i < offsets.size(); i++) begin
      if (i == 0 || offsets[i] != offsets[i-1] + 1) begin
        first = offsets[i];
      end
      if (i == offsets.size() - 1 || offsets[i+1] != offsets[i] + 1) begin
        if (text != "") begin
          text = {text, ", "};
        end
        text = {text, (first == offsets[i]) ? $sformatf("%0d", first) : $sformatf("%0d to %0d", first, offsets[i])};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // a block holds a gap when the slot of its last missing sample falls at or after the opening. The marked
  // sample follows that slot, so it is taken whenever the block holds a gap, and the block must then be
  // discarded. A block that starts right after the gap holds none, but its first raw sample is marked, so it is
  // discarded too and counted as a sound block lost
  task automatic pre_arm_sweep(input int kind, output string sound);
    bit     kept;
    longint gap;
    longint marked;
    string  name;
    string  verdict;
    int     offsets [$];
    name = "frame error";
    if (kind == FAULT_OVERFLOW) begin
      name = "overflow";
    end
    for (int offset = 0; offset < PRE_ARM_OFFSETS; offset++) begin
      pre_arm_case(kind, offset, kept, gap, marked);
      if (kept && gap >= 0) begin
        verdict = "kept with a gap";
      end else if (kept && marked >= 0) begin
        verdict = "kept with its marked sample taken";
      end else if (kept) begin
        verdict = "clean";
      end else if (marked < 0) begin
        verdict = "discarded with its marked sample read before";
      end else if (gap >= 0) begin
        verdict = "caught";
      end else begin
        verdict = "sound block discarded";
      end
      $display("pre_arm %-11s %2d cycles before the arm: %s, last missing sample due %3d and marked sample read %3d cycles after the capture opens, %s",
               name, offset, kept ? "kept     " : "discarded", gap, marked, verdict);
      if (kept && gap >= 0) begin
        fail($sformatf("pre_arm %s %0d cycles before the arm: block kept with a gap among its samples, the last missing sample due %0d cycles after the capture opens",
                       name, offset, gap));
      end else if (kept && marked >= 0) begin
        fail($sformatf("pre_arm %s %0d cycles before the arm: block kept although its marked sample was read %0d cycles after the capture opens",
                       name, offset, marked));
      end
      if (!kept && marked < 0) begin
        fail($sformatf("pre_arm %s %0d cycles before the arm: block discarded although its marked sample was read %0d cycles before the capture opens",
                       name, offset, -marked));
      end
      if (!kept && marked >= 0 && gap < 0) begin
        offsets.push_back(offset);
      end
    end
    sound = offset_list(offsets);
  endtask

  task automatic test_pre_arm();
    bit    taken;
    string overflow_sound;
    string frame_error_sound;
    watchdog_ns = $realtime + 120000.0;
    start_traffic(4'hF);
    tx_nominal = 1'b0;
    skip_allow[PRE_ARM_ANTENNA] = 8;
    reg_write(REG_EST_CONFIG, 32'h0001_0C34);
    reg_write(REG_EST_LIMITS, 32'(16 << 12));
    reg_write(REG_LANE_TIMEOUT, 32'd2048);
    loop_rest();

    for (int lag = 0; lag < 40 && arm_lag < 0; lag++) begin
      arm_probe(PRE_ARM_ANTENNA, lag, taken);
      if (taken) begin
        arm_lag = lag;
      end
    end
    if (arm_lag < 0) begin
      fail("no beat within 40 cycles of the run write was taken");
      return;
    end
    $display("pre_arm: the first beat that a block takes is %0d cycles after its run write", arm_lag);

    pre_arm_sweep(FAULT_FRAME_ERROR, frame_error_sound);
    pre_arm_sweep(FAULT_OVERFLOW, overflow_sound);
    $display("pre_arm sound blocks discarded: frame error at offsets %s", frame_error_sound);
    $display("pre_arm sound blocks discarded: overflow at offsets %s", overflow_sound);

    // the arm has not moved against the run write
    arm_probe(PRE_ARM_ANTENNA, arm_lag - 1, taken);
    if (taken) begin
      fail($sformatf("a beat %0d cycles after the run write taken at the end of the sweeps", arm_lag - 1));
    end
    arm_probe(PRE_ARM_ANTENNA, arm_lag, taken);
    if (!taken) begin
      fail($sformatf("a beat %0d cycles after the run write not taken at the end of the sweeps", arm_lag));
    end
    skip_allow[PRE_ARM_ANTENNA] = 0;
    statistic_expect(REG_EST_UPDATES, 32'h0, "blocks before the arm");
  endtask

  task automatic main_sequence();
    logic [31:0] id;
    logic [1:0] resp;

    // first reset, with every clock running
    core_wait(4);
    ctl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    quiet_from = cycle + 3;
    core_wait(CORE_RESET_CYCLES + 4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    in_core_reset = 1'b0;
    clear_expectations();
    core_wait(4);
    judge = 1'b1;

    axi_read(REG_ID, id, resp);
    if (resp !== OKAY || id[31:16] !== 16'h5749 || id[15:8] < 3 || id[15:8] > 6) begin
      fail($sformatf("ID reads %08h with response %0d", id, resp));
      finish_bench();
    end
    if (id[7:0] !== REVISION) begin
      fail($sformatf("ID revision reads %02h, expected %02h", id[7:0], REVISION));
    end
    taps = int'(id[15:8]);
    $display("test %s at T = %0d, core_clk %0.4f ns", test_name, taps, core_period);
    check_arithmetic();

    case (test_name)
      "workload": test_workload();
      "capacity": test_capacity();
      "discards": test_discards();
      "subband": test_subband();
      "review": test_review();
      "axi": test_axi();
      "resets": test_resets();
      "axi_core_reset": test_axi_core_reset();
      "lanes": test_lanes();
      "schedule": test_schedule();
      "lanereset": test_lanereset();
      "lane_fault": test_lane_fault();
      "pre_arm": test_pre_arm();
      default: fail({"unknown test ", test_name});
    endcase
    core_wait(40);
    finish_bench();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    main_sequence();
  end

endmodule
