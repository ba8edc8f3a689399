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

  // outcome codes of the vector files
  localparam int OUTCOME_COMMIT = 0;
  localparam int OUTCOME_CONVERGED = 1;
  localparam int OUTCOME_PIVOT = 2;
  localparam int OUTCOME_CTT = 3;
  localparam int OUTCOME_TXGAP = 4;
  localparam int OUTCOME_LANESTOP = 5;
  localparam int OUTCOME_LANEDISABLE = 6;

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

  initial begin : clocks
    int period_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = int'(core_period * 1000.0);
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low);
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
  logic [32:0] lane_script [4][$];
  logic [31:0] lane_seed [4] = '{32'h1f2e3d4c, 32'h5a6b7c8d, 32'h9e0f1a2b, 32'h3c4d5e6f};
  longint      lane_count [4] = '{default: 0};
  logic [15:0] lane_epoch [4] = '{default: 16'h0};
  int          lane_stuck [4] = '{default: 0};
  logic [3:0]  lane_enable_now = 4'h0;
  logic [3:0]  lane_reset_now = 4'h0;

  // expected samples of each antenna, in the order sent
  sent_t       sent_q [4][$];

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
    logic [31:0] value;
    logic        pause_after;
    logic        corrupt;
    forever begin
      while (lane_paused[l] || !lane_run[l] || (lane_script[l].size() == 0 && !lane_fill[l])) begin
        @(posedge core_clk);
      end
      if (lane_script[l].size() > 0) begin
        {pause_after, value} = lane_script[l].pop_front();
      end else begin
        value = next_fill(l);
        pause_after = 1'b0;
      end
      corrupt = lane_corrupt[l];
      lane_corrupt[l] = 1'b0;
      if (lane_live[l] && !corrupt) begin
        sent_q[l].push_back('{value: value, epoch: lane_epoch[l]});
      end
      lane_count[l]++;

      // a corrupted sample carries frame 1, 0 in its first cycle
      lane_cycle(l, value[31:24], value[23:16], 1'b1, !corrupt);
      lane_cycle(l, value[15:8], value[7:0], 1'b0, 1'b0);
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
    sent_q[a].delete();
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
      for (int j = 0; j < sent_q[a].size() && j < RESYNC_WINDOW; j++) begin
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
                       a, y, RESYNC_WINDOW, sent_q[a].size()));
        unjudged[a] = 1'b1;
        return;
      end
      synced[a] = 1'b1;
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
  task automatic lane_control(input logic [3:0] enable, input logic [3:0] reset_bits);
    logic [3:0] old_hold;
    logic [3:0] new_hold;
    old_hold = ~lane_enable_now | lane_reset_now;
    new_hold = ~enable | reset_bits;
    for (int l = 0; l < 4; l++) begin
      // an output whose history overlaps the clear at the hold is not specified, so the outputs
      // of a lane from the write to its purge are not judged
      if (!old_hold[l] && new_hold[l]) begin
        lane_live[l] = 1'b0;
        unjudged[l] = 1'b1;
      end
      if (old_hold[l] && !new_hold[l]) begin
        lane_epoch[l]++;
        purge(l);
        lane_live[l] = 1'b1;
      end
    end
    reg_write(REG_LANE_CTRL, {24'h0, reset_bits, enable});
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

  task automatic wait_armed(input int a, input int iteration);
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

  task automatic run_block(input int b, input int iteration, input int tx_offset, input bit last, input int run);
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

    wait_armed(a, iteration);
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
        run_block(b, iteration[a], run_offset[r], i == run_blocks[r] - 1, r);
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

  task automatic test_discards();
    watchdog_ns = $realtime + 250000.0;
    start_traffic(4'hF);
    measure_stuck(4'hF);
    run_estimation("discards", 1'b0);
    check_coefficients("after the discards");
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

  task automatic test_review();
    watchdog_ns = $realtime + 400000.0;
    start_traffic(4'hF);
    measure_stuck(4'hF);
    run_estimation("review", 1'b0);
    check_coefficients("after the review cases");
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
    reg_expect(REG_ID, {16'h5749, 8'(taps), 8'h01}, what);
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

    // read-only registers refuse writes
    read_config(config_values);
    for (int i = 0; i < RO_COUNT; i++) begin
      axi_read(RO_ADDRESS[i], value, resp);
      axi_write(RO_ADDRESS[i], 32'hFFFF_FFFF, 4'hF, resp);
      expect_response(resp, SLVERR, $sformatf("write to read-only %03h", RO_ADDRESS[i]));
      reg_expect(RO_ADDRESS[i], value, "read-only after a write");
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
    if (resp !== OKAY || id[31:16] !== 16'h5749 || id[7:0] !== 8'h01 || id[15:8] < 3 || id[15:8] > 6) begin
      fail($sformatf("ID reads %08h with response %0d", id, resp));
      finish_bench();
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
      "lanes": test_lanes();
      "schedule": test_schedule();
      "lanereset": test_lanereset();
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
