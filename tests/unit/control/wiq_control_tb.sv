`timescale 1ns / 1ps

module wiq_control_tb;

  import wiq_pkg::*;

  localparam realtime CORE_HALF   = 0.444ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks, ctl_clk rising on every other core_clk rising edge
  localparam realtime SAMPLE_LEAD = 0.05ns;

  logic core_clk = 1'b0;
  logic ctl_clk  = 1'b0;
  event ctl_sample;

  // the testbench samples the engine's ports just ahead of each ctl_clk edge
  // and drives them just after it, so no simulator ordering can shift a transfer.
  initial begin
    #CORE_HALF;
    forever begin
      core_clk = 1'b1;
      ctl_clk  = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      #CORE_HALF;
      core_clk = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      ctl_clk  = 1'b0;
      #(CORE_HALF - SAMPLE_LEAD);
      -> ctl_sample;
      #SAMPLE_LEAD;
    end
  end

  task automatic ctl_edge();
    @(posedge ctl_clk);
    #DRIVE_DELAY;
  endtask

  // resets
  logic core_rst_n = 1'b1;
  logic ctl_rst_n  = 1'b1;
  bit   settled    = 1'b0;
  logic core_arst_n;
  logic core_srst_n;
  logic ctl_arst_n;
  logic ctl_srst_n;

  wiq_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .arst_n  (core_arst_n),
    .srst_n  (core_srst_n)
  );

  wiq_reset_sync u_ctl_reset (
    .clk     (ctl_clk),
    .rst_n   (ctl_rst_n),
    .scan_en (1'b0),
    .arst_n  (ctl_arst_n),
    .srst_n  (ctl_srst_n)
  );

  // register access
  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready  = 1'b0;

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
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  // core side
  logic [3:0]           lane_enable;
  logic [3:0]           lane_reset;
  logic [3:0]           lane_ready  = '0;
  logic [3:0]           lane_locked = '0;
  logic [3:0]           overflow_event    = '0;
  logic [3:0]           frame_error_event = '0;
  est_config_t          est_config;
  est_status_t          est_status = '0;
  logic                 clear_updates;
  logic [3:0]           clear_discards;
  logic                 cfg_we;
  logic [1:0]           cfg_antenna;
  logic [2:0]           cfg_tap;
  logic [31:0]          cfg_data;
  logic [4*TAPS*32-1:0] coef_all;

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
    .lane_overflow_event    (overflow_event),
    .lane_frame_error_event (frame_error_event),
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

  // statistics as the estimation control keeps them: a clear takes effect at the next core_clk edge
  always @(posedge core_clk) begin
    if (clear_updates === 1'b1) begin
      est_status.updates <= '0;
    end
    if (clear_discards[0] === 1'b1) begin
      est_status.discard_ctt <= '0;
    end
    if (clear_discards[1] === 1'b1) begin
      est_status.discard_tx_gap <= '0;
    end
    if (clear_discards[2] === 1'b1) begin
      est_status.discard_pivot <= '0;
    end
    if (clear_discards[3] === 1'b1) begin
      est_status.discard_lane <= '0;
    end
  end

  // coefficient store as the corrector keeps it
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      coef_all <= '0;
    end else if (cfg_we) begin
      coef_all[(32'(cfg_antenna)*TAPS+32'(cfg_tap))*32 +: 32] <= cfg_data;
    end
  end

  // failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%t %s", $realtime, message);
  endfunction

  // expected state
  localparam int RW_COUNT = 7;
  localparam logic [11:0] RW_ADDR [RW_COUNT] = '{
    REG_LANE_CTRL, REG_EST_CTRL, REG_EST_CONFIG, REG_EST_LIMITS,
    REG_CTT_FLOOR, REG_METRIC_LEVEL, REG_LANE_TIMEOUT};
  localparam logic [31:0] RW_MASK [RW_COUNT] = '{
    32'h0000_00FF, 32'h0000_0F33, 32'h00FF_1FFF, 32'h00FF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0FFF};
  localparam logic [31:0] RW_RESET [RW_COUNT] = '{
    32'h0000_0000, 32'h0000_0000, 32'h0010_0C34, 32'h0004_0000,
    32'h0000_0001, 32'h0000_0000, 32'h0000_0100};

  logic [31:0] shadow [RW_COUNT];
  logic [31:0] coef_shadow [4][TAPS];
  logic [7:0]  fault_shadow;
  logic [31:0] updates_shadow = '0;
  logic [31:0] discards_shadow = '0;
  int          restarts_expected = 0;
  int          restarts_seen     = 0;

  function automatic int rw_index(logic [11:0] addr);
    for (int index = 0; index < RW_COUNT; index++) begin
      if (RW_ADDR[index] == addr) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic bit is_coef(logic [11:0] addr);
    return addr[11:7] == REG_COEF_BASE[11:7] && addr[1:0] == 2'b00 && 32'(addr[4:2]) < TAPS;
  endfunction

  function automatic bit is_read_only(logic [11:0] addr);
    return addr inside {REG_ID, REG_LANE_STATUS, REG_EST_STATUS, REG_EST_METRIC,
                        REG_EST_UPDATES, REG_EST_DISCARDS, REG_EST_CYCLES};
  endfunction

  // read-only registers that a write clears
  function automatic bit is_statistic(logic [11:0] addr);
    return addr inside {REG_EST_UPDATES, REG_EST_DISCARDS};
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    return rw_index(addr) >= 0 || is_coef(addr) || is_read_only(addr) || addr == REG_LANE_FAULT;
  endfunction

  function automatic void reset_shadow();
    for (int index = 0; index < RW_COUNT; index++) begin
      shadow[index] = RW_RESET[index];
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        coef_shadow[antenna][tap] = '0;
      end
    end
    fault_shadow = '0;
  endfunction

  function automatic logic [31:0] expected_read(logic [11:0] addr);
    int index = rw_index(addr);
    if (index >= 0) begin
      return shadow[index];
    end
    if (is_coef(addr)) begin
      return coef_shadow[addr[6:5]][addr[4:2]];
    end
    case (addr)
      REG_ID:           return {16'h5749, 8'(TAPS), 8'h04};
      REG_LANE_STATUS:  return {24'h0, lane_locked, lane_ready};
      REG_LANE_FAULT:   return {24'h0, fault_shadow};
      REG_EST_STATUS:   return {8'h0, est_status.limit_reached, est_status.converged, est_status.iteration,
                                2'b00, est_status.phase, est_status.antenna, est_status.busy};
      REG_EST_METRIC:   return est_status.metric;
      REG_EST_UPDATES:  return updates_shadow;
      REG_EST_DISCARDS: return discards_shadow;
      REG_EST_CYCLES:   return {16'h0, est_status.update_cycles};
      default:          return '0;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // clear pulses towards the estimation control, expected and seen
  int update_clears_expected = 0;
  int update_clears_seen     = 0;
  int field_clears_expected [4] = '{default: 0};
  int field_clears_seen [4]     = '{default: 0};

  always @(negedge core_clk) begin
    if (core_srst_n) begin
      if ($isunknown(clear_updates) || $isunknown(clear_discards)) begin
        fail("clear outputs unknown");
      end
      if (clear_updates === 1'b1) begin
        update_clears_seen++;
      end
      for (int field = 0; field < 4; field++) begin
        if (clear_discards[field] === 1'b1) begin
          field_clears_seen[field]++;
        end
      end
    end
  end

  task automatic check_clear_pulses(string what);
    if (update_clears_seen != update_clears_expected || field_clears_seen != field_clears_expected) begin
      fail($sformatf("%s: clear pulses of updates %0d, expected %0d, of the fields %p, expected %p", what,
                     update_clears_seen, update_clears_expected, field_clears_seen, field_clears_expected));
      update_clears_seen = update_clears_expected;
      field_clears_seen = field_clears_expected;
    end
  endtask

  // predicted response of a write, and its effect on the expected state
  function automatic logic [1:0] apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] mask = byte_mask(strb);
    int index = rw_index(addr);
    if (is_statistic(addr)) begin
      if (addr == REG_EST_UPDATES && strb != 4'h0) begin
        updates_shadow = '0;
        update_clears_expected++;
      end
      if (addr == REG_EST_DISCARDS) begin
        discards_shadow = discards_shadow & ~mask;
        for (int field = 0; field < 4; field++) begin
          field_clears_expected[field] += int'(strb[field]);
        end
      end
      return OKAY;
    end
    if (!is_mapped(addr) || is_read_only(addr)) begin
      return SLVERR;
    end
    if (is_coef(addr)) begin
      if (shadow[rw_index(REG_EST_CTRL)][0] || est_status.busy) begin
        return SLVERR;
      end
      coef_shadow[addr[6:5]][addr[4:2]] = (coef_shadow[addr[6:5]][addr[4:2]] & ~mask) | (data & mask);
      return OKAY;
    end
    if (addr == REG_LANE_FAULT) begin
      fault_shadow = fault_shadow & ~(data[7:0] & mask[7:0]);
      return OKAY;
    end
    if (addr == REG_EST_CTRL && strb[0] && data[2]) begin
      restarts_expected++;
    end
    shadow[index] = ((shadow[index] & ~mask) | (data & mask)) & RW_MASK[index];
    return OKAY;
  endfunction

  // a random status from the estimation loop and lanes
  task automatic randomize_status();
    est_status_t status = {$urandom, $urandom, $urandom, $urandom, $urandom};
    est_status      <= status;
    updates_shadow  = status.updates;
    discards_shadow = {status.discard_lane, status.discard_pivot, status.discard_tx_gap, status.discard_ctt};
    lane_ready  = 4'($urandom);
    lane_locked = 4'($urandom);
    ctl_edge();
  endtask

  // master
  int bready_hold_max = 4;
  int rready_hold_max = 4;

  task automatic send_aw(logic [11:0] addr, int delay);
    bit taken = 1'b0;
    repeat (delay) ctl_edge();
    awaddr  = addr;
    awvalid = 1'b1;
    while (!taken) begin
      @(ctl_sample);
      taken = awready;
      ctl_edge();
    end
    awvalid = 1'b0;
    awaddr  = 12'($urandom);
  endtask

  task automatic send_w(logic [31:0] data, logic [3:0] strb, int delay);
    bit taken = 1'b0;
    repeat (delay) ctl_edge();
    wdata  = data;
    wstrb  = strb;
    wvalid = 1'b1;
    while (!taken) begin
      @(ctl_sample);
      taken = wready;
      ctl_edge();
    end
    wvalid = 1'b0;
    wdata  = $urandom;
  endtask

  task automatic send_ar(logic [11:0] addr, int delay);
    bit taken = 1'b0;
    repeat (delay) ctl_edge();
    araddr  = addr;
    arvalid = 1'b1;
    while (!taken) begin
      @(ctl_sample);
      taken = arready;
      ctl_edge();
    end
    arvalid = 1'b0;
    araddr  = 12'($urandom);
  endtask

  // an engine that never answers stops the run here rather than at the watchdog
  localparam int RESPONSE_LIMIT = 200;

  // B held until taken, with its response unchanged
  task automatic take_b(output logic [1:0] resp);
    int hold = $urandom_range(0, bready_hold_max);
    int waited = 0;
    bit seen = 1'b0;
    bready = (hold == 0);
    while (!seen) begin
      @(ctl_sample);
      seen = bvalid;
      resp = bresp;
      ctl_edge();
      waited++;
      if (!seen && waited == RESPONSE_LIMIT) begin
        $fatal(1, "UNIT FAIL: no write response in %0d ctl_clk cycles", RESPONSE_LIMIT);
      end
    end
    if (hold != 0) begin
      repeat (hold) begin
        @(ctl_sample);
        if (!bvalid || bresp != resp) begin
          fail("B response not held under back-pressure");
        end
        ctl_edge();
      end
      bready = 1'b1;
      @(ctl_sample);
      if (!bvalid) begin
        fail("B response dropped before it was taken");
      end
      ctl_edge();
    end
    bready = 1'b0;
  endtask

  task automatic take_r(output logic [31:0] data, output logic [1:0] resp);
    int hold = $urandom_range(0, rready_hold_max);
    int waited = 0;
    bit seen = 1'b0;
    rready = (hold == 0);
    while (!seen) begin
      @(ctl_sample);
      seen = rvalid;
      data = rdata;
      resp = rresp;
      ctl_edge();
      waited++;
      if (!seen && waited == RESPONSE_LIMIT) begin
        $fatal(1, "UNIT FAIL: no read response in %0d ctl_clk cycles", RESPONSE_LIMIT);
      end
    end
    if (hold != 0) begin
      repeat (hold) begin
        @(ctl_sample);
        if (!rvalid || rresp != resp || rdata != data) begin
          fail("R response not held under back-pressure");
        end
        ctl_edge();
      end
      rready = 1'b1;
      @(ctl_sample);
      if (!rvalid) begin
        fail("R response dropped before it was taken");
      end
      ctl_edge();
    end
    rready = 1'b0;
  endtask

  // AW and W in random order: 0 together, 1 address first, 2 data first
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    int order    = $urandom_range(0, 2);
    int lead     = $urandom_range(1, 3);
    int aw_delay = (order == 2) ? lead : 0;
    int w_delay  = (order == 1) ? lead : 0;
    bit aw_done  = 1'b0;
    bit w_done   = 1'b0;
    bit aw_taken_now;
    bit w_taken_now;
    for (int cycle = 0; !(aw_done && w_done); cycle++) begin
      if (cycle == aw_delay) begin
        awaddr  = addr;
        awvalid = 1'b1;
      end
      if (cycle == w_delay) begin
        wdata  = data;
        wstrb  = strb;
        wvalid = 1'b1;
      end
      @(ctl_sample);
      aw_taken_now = awvalid && awready;
      w_taken_now  = wvalid && wready;
      ctl_edge();
      if (aw_taken_now) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_taken_now) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
    end
    take_b(resp);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    send_ar(addr, 0);
    take_r(data, resp);
  endtask

  task automatic check_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [1:0] resp;
    logic [1:0] expected = apply_write(addr, data, strb);
    axi_write(addr, data, strb, resp);
    if (resp != expected) begin
      fail($sformatf("write %03h: response %0d, expected %0d", addr, resp, expected));
    end
    check_clear_pulses($sformatf("write %03h with strobes %04b", addr, strb));
  endtask

  task automatic check_read(logic [11:0] addr);
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  expected_resp = (is_mapped(addr)) ? OKAY : SLVERR;
    logic [31:0] expected_data;
    axi_read(addr, data, resp);
    expected_data = expected_read(addr);
    if (resp != expected_resp || data !== expected_data) begin
      fail($sformatf("read %03h: %08h response %0d, expected %08h response %0d",
                     addr, data, resp, expected_data, expected_resp));
    end
  endtask

  task automatic check_all();
    for (int addr = 0; addr <= 'h44; addr += 4) begin
      check_read(12'(addr));
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int tap = 0; tap < 8; tap++) begin
        check_read(12'(REG_COEF_BASE + 'h20 * antenna + 4 * tap));
      end
    end
  endtask

  // outputs towards the core follow the registers
  task automatic check_outputs();
    logic [31:0] lane_ctrl   = shadow[rw_index(REG_LANE_CTRL)];
    logic [31:0] est_ctrl    = shadow[rw_index(REG_EST_CTRL)];
    logic [31:0] est_cfg     = shadow[rw_index(REG_EST_CONFIG)];
    logic [31:0] est_limits  = shadow[rw_index(REG_EST_LIMITS)];
    logic [4*TAPS*32-1:0] coefs;
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        coefs[(antenna*TAPS+tap)*32 +: 32] = coef_shadow[antenna][tap];
      end
    end
    if (lane_enable != lane_ctrl[3:0] || lane_reset != lane_ctrl[7:4]
        || est_config.run != est_ctrl[0] || est_config.cycle != est_ctrl[1]
        || est_config.first_antenna != est_ctrl[5:4] || est_config.antenna_mask != est_ctrl[11:8]
        || est_config.delta_shift != est_cfg[3:0] || est_config.mu_shift != est_cfg[7:4]
        || est_config.pivot_shift != est_cfg[12:8] || est_config.max_iterations != est_cfg[23:16]
        || est_config.tx_offset != est_limits[11:0] || est_config.tx_gap_max != est_limits[23:12]
        || est_config.ctt_floor != shadow[rw_index(REG_CTT_FLOOR)]
        || est_config.metric_level != shadow[rw_index(REG_METRIC_LEVEL)]
        || est_config.lane_timeout != shadow[rw_index(REG_LANE_TIMEOUT)][11:0]
        || coef_all != coefs) begin
      fail("configuration outputs differ from the registers");
    end
  endtask

  // lane fault events, one core_clk cycle each
  task automatic raise_events(logic [3:0] overflow, logic [3:0] frame_error);
    @(negedge core_clk);
    overflow_event    = overflow;
    frame_error_event = frame_error;
    @(negedge core_clk);
    overflow_event    = '0;
    frame_error_event = '0;
    fault_shadow = fault_shadow | {frame_error, overflow};
  endtask

  // restart pulses
  logic restart_last = 1'b0;

  always @(negedge core_clk) begin
    if (est_config.restart) begin
      restarts_seen++;
      if (restart_last) begin
        fail("restart longer than one cycle");
      end
    end
    restart_last = est_config.restart;
  end

  // readies stay low while either reset is asserted, checked after both core_clk edges
  logic any_reset;

  assign any_reset = !core_rst_n || !ctl_rst_n || !core_arst_n || !ctl_arst_n || !core_srst_n || !ctl_srst_n;

  always @(posedge core_clk or negedge core_clk) begin
    #0.05ns;
    if (any_reset && (awready || wready || arready)) begin
      fail("ready high during reset");
    end
  end

  // the rise of core_arst_n never reaches the ready ports
  always @(posedge core_arst_n) begin
    #0.05ns;
    if (awready || wready || arready) begin
      fail("ready rose with core_arst_n");
    end
  end

  // accesses seen by the register file
  int accesses = 0;

  always @(negedge core_clk) begin
    if (core_srst_n && req && !ack) begin
      accesses++;
    end
  end

  // address and data transfers
  int          aw_taken = 0;
  int          w_taken  = 0;
  logic [11:0] aw_last  = 'x;
  logic [31:0] w_last   = 'x;
  logic [3:0]  strb_last = 'x;
  logic [11:0] ar_last  = 'x;

  always @(ctl_sample) begin
    if (awvalid && awready) begin
      aw_taken++;
      aw_last = awaddr;
    end
    if (wvalid && wready) begin
      w_taken++;
      w_last    = wdata;
      strb_last = wstrb;
    end
    if (arvalid && arready) begin
      ar_last = araddr;
    end
  end

  // every access carries what the master last sent on its channel, so no
  // request can pair with a cleared or stale address or data
  always @(negedge core_clk) begin
    if (core_srst_n && req && !ack) begin
      if (req_write && ({req_addr, 2'b00} !== aw_last || req_wdata !== w_last || req_wstrb !== strb_last)) begin
        fail($sformatf("write access to %03h with %08h, last sent %03h with %08h",
                       {req_addr, 2'b00}, req_wdata, aw_last, w_last));
      end
      if (!req_write && {req_addr, 2'b00} !== ar_last) begin
        fail($sformatf("read access to %03h, last sent %03h", {req_addr, 2'b00}, ar_last));
      end
    end
  end

  // a response decided while the core domain was in reset is an error
  logic bvalid_last    = 1'b0;
  logic rvalid_last    = 1'b0;
  logic core_srst_last = 1'b0;
  int   core_reset_errors = 0;

  always @(ctl_sample) begin
    if (settled && bvalid && !bvalid_last && !core_srst_last) begin
      if (bresp != SLVERR) begin
        fail("write answered OKAY while the core domain was in reset");
      end
      core_reset_errors++;
    end
    if (settled && rvalid && !rvalid_last && !core_srst_last) begin
      if (rresp != SLVERR || rdata != '0) begin
        fail("read answered OKAY while the core domain was in reset");
      end
      core_reset_errors++;
    end
    bvalid_last    = bvalid;
    rvalid_last    = rvalid;
    core_srst_last = core_srst_n;
  end

  // resets, asserted between clock edges
  function automatic bit domains_up();
    return core_arst_n && ctl_arst_n && core_srst_n && ctl_srst_n;
  endfunction

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #0.01ns;
    if (awready || wready || arready) begin
      fail("ready still high after core_rst_n asserted");
    end
  endtask

  task automatic ctl_reset_pulse(int ctl_cycles);
    @(negedge core_clk);
    ctl_rst_n = 1'b0;
    #0.01ns;
    if (awready || wready || arready) begin
      fail("ready still high after ctl_rst_n asserted");
    end
    disable_master();
    repeat (2 * ctl_cycles) @(negedge core_clk);
    ctl_rst_n = 1'b1;
  endtask

  // the master is reset alongside the engine
  task automatic disable_master();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic wait_ready();
    bit ready = 1'b0;
    while (!ready) begin
      @(ctl_sample);
      ready = arready;
      ctl_edge();
    end
  endtask

  // accesses presented during a reset, taken in the first cycle after it.
  // ready rises at the first ctl_clk edge that samples both synchronous
  // resets released.
  task automatic waiting_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit taken = 1'b0;
    bit core_was_up = 1'b0;
    araddr  = addr;
    arvalid = 1'b1;
    while (!taken) begin
      @(ctl_sample);
      taken = arready;
      if (!taken && core_was_up && core_arst_n && ctl_arst_n) begin
        fail("read not taken in the first cycle after reset");
      end
      core_was_up = core_srst_n && ctl_srst_n;
      ctl_edge();
    end
    arvalid = 1'b0;
    take_r(data, resp);
  endtask

  task automatic waiting_write(logic [11:0] addr, logic [31:0] data);
    bit         taken = 1'b0;
    bit         core_was_up = 1'b0;
    logic [1:0] resp;
    logic [1:0] expected;
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = 4'hF;
    wvalid  = 1'b1;
    while (!taken) begin
      @(ctl_sample);
      taken = awready && wready;
      if (!taken && core_was_up && core_arst_n && ctl_arst_n) begin
        fail("write not taken in the first cycle after reset");
      end
      core_was_up = core_srst_n && ctl_srst_n;
      ctl_edge();
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    take_b(resp);
    expected = apply_write(addr, data, 4'hF);
    if (resp != expected) begin
      fail($sformatf("write %03h after reset: response %0d", addr, resp));
    end
  endtask

  // sections
  task automatic test_reset_values();
    randomize_status();
    check_all();
    check_outputs();
  endtask

  task automatic test_read_write();
    // keep busy low, so coefficient writes go through whatever the status drew
    est_status.busy = 1'b0;
    for (int round = 0; round < 120; round++) begin
      logic [11:0] addr;
      if ($urandom_range(0, 1)) begin
        addr = RW_ADDR[$urandom_range(0, RW_COUNT - 1)];
      end else begin
        addr = 12'(REG_COEF_BASE + 'h20 * $urandom_range(0, 3) + 4 * $urandom_range(0, TAPS - 1));
      end
      // keep run low here, so coefficient writes go through
      if (addr == REG_EST_CTRL) begin
        check_write(addr, $urandom & ~32'h1, 4'($urandom));
      end else begin
        check_write(addr, $urandom, 4'($urandom));
      end
      check_read(addr);
    end
    check_all();
    check_outputs();
  endtask

  task automatic test_errors();
    logic [11:0] bad [12] = '{12'h028, 12'h02C, 12'h044, 12'h0FC, 12'h180, 12'h1FC,
                              12'h200, 12'hFFC, 12'h001, 12'h006, 12'h013, 12'h102};
    foreach (bad[index]) begin
      check_write(bad[index], $urandom, 4'hF);
      check_read(bad[index]);
    end
    for (int tap = TAPS; tap < 8; tap++) begin
      check_write(12'(REG_COEF_BASE + 'h20 * $urandom_range(0, 3) + 4 * tap), $urandom, 4'hF);
    end
    foreach (RW_ADDR[index]) begin
      check_write(RW_ADDR[index] + 12'(1 + index % 3), $urandom, 4'hF);
    end
    check_write(REG_ID, $urandom, 4'hF);
    check_write(REG_LANE_STATUS, $urandom, 4'hF);
    check_write(REG_EST_STATUS, $urandom, 4'hF);
    check_write(REG_EST_METRIC, $urandom, 4'hF);
    check_write(REG_EST_UPDATES, $urandom, 4'hF);
    check_write(REG_EST_DISCARDS, $urandom, 4'hF);
    check_write(REG_EST_CYCLES, $urandom, 4'hF);

    // coefficient writes refused while the loop runs
    check_write(REG_EST_CTRL, 32'h0000_0F01, 4'hF);
    for (int round = 0; round < 8; round++) begin
      check_write(12'(REG_COEF_BASE + 'h20 * $urandom_range(0, 3) + 4 * $urandom_range(0, TAPS - 1)),
                  $urandom, 4'($urandom));
    end
    check_write(REG_EST_CTRL, 32'h0000_0F00, 4'h1);
    check_all();
    check_outputs();
  endtask

  // run cleared while the loop is still busy: a coefficient write is refused
  // and the tap keeps the value written before
  task automatic test_coefficient_busy();
    for (int round = 0; round < 8; round++) begin
      logic [11:0] addr = 12'(REG_COEF_BASE + 'h20 * $urandom_range(0, 3) + 4 * $urandom_range(0, TAPS - 1));
      logic [31:0] kept = $urandom;
      logic [31:0] data;
      logic [1:0]  write_resp;
      logic [1:0]  read_resp;
      logic [4*TAPS*32-1:0] store;

      est_status.busy = 1'b0;
      check_write(REG_EST_CTRL, 32'h0000_0F00, 4'hF);
      check_write(addr, kept, 4'hF);

      est_status.busy = 1'b1;
      ctl_edge();
      store = coef_all;
      axi_write(addr, ~kept, 4'($urandom_range(1, 15)), write_resp);
      axi_read(addr, data, read_resp);
      if (write_resp != SLVERR) begin
        fail($sformatf("coefficient write %03h with run clear and busy set: response %0d, expected SLVERR",
                       addr, write_resp));
      end
      if (read_resp != OKAY || data != kept || coef_all != store) begin
        fail($sformatf("coefficient write %03h with run clear and busy set: reads %08h, expected %08h",
                       addr, data, kept));
      end
    end
    est_status.busy = 1'b0;
    check_all();
    check_outputs();
  endtask

  task automatic test_restart();
    int restarts_before = restarts_seen;
    check_write(REG_EST_CTRL, 32'h0000_0004, 4'h1);
    check_write(REG_EST_CTRL, 32'h0000_0004, 4'h2);
    check_write(REG_EST_CTRL, 32'h0000_0007, 4'h1);
    check_write(REG_EST_CTRL, 32'h0000_0004, 4'h1);
    check_read(REG_EST_CTRL);
    repeat (4) @(posedge core_clk);
    if (restarts_seen - restarts_before != 3 || restarts_seen != restarts_expected) begin
      fail($sformatf("restart pulses %0d, expected 3", restarts_seen - restarts_before));
    end
  endtask

  task automatic test_faults();
    raise_events(4'b1010, 4'b0101);
    check_read(REG_LANE_FAULT);
    raise_events(4'b0001, 4'b0000);
    check_read(REG_LANE_FAULT);
    check_write(REG_LANE_FAULT, 32'h0000_0003, 4'h1);
    check_read(REG_LANE_FAULT);
    check_write(REG_LANE_FAULT, 32'h0000_00FF, 4'h2);
    check_read(REG_LANE_FAULT);
    check_write(REG_LANE_FAULT, 32'h0000_00F0, 4'hF);
    check_read(REG_LANE_FAULT);

    // an event in the cycle of the clear wins
    raise_events(4'b1111, 4'b1111);
    fork
      check_write(REG_LANE_FAULT, 32'h0000_00FF, 4'h1);
      begin
        @(negedge core_clk);
        while (!(req && req_write && !ack && {req_addr, 2'b00} == REG_LANE_FAULT)) @(negedge core_clk);
        overflow_event    = 4'b0100;
        frame_error_event = 4'b0010;
        @(negedge core_clk);
        overflow_event    = '0;
        frame_error_event = '0;
      end
    join
    fault_shadow = 8'b0010_0100;
    check_read(REG_LANE_FAULT);

    // and one a cycle later stays too
    fork
      check_write(REG_LANE_FAULT, 32'h0000_00FF, 4'h1);
      begin
        @(negedge core_clk);
        while (!(req && req_write && !ack && {req_addr, 2'b00} == REG_LANE_FAULT)) @(negedge core_clk);
        @(negedge core_clk);
        overflow_event = 4'b0001;
        @(negedge core_clk);
        overflow_event = '0;
      end
    join
    fault_shadow = 8'b0000_0001;
    check_read(REG_LANE_FAULT);
  endtask

  // AW, W and AR of one address in the same cycle: the write goes first
  task automatic test_same_cycle();
    for (int round = 0; round < 12; round++) begin
      logic [11:0] addr = (round % 2) ? REG_CTT_FLOOR
                        : 12'(REG_COEF_BASE + 'h20 * $urandom_range(0, 3) + 4 * $urandom_range(0, TAPS - 1));
      logic [31:0] data = $urandom;
      logic [31:0] read_data;
      logic [1:0]  write_resp;
      logic [1:0]  read_resp;
      logic [1:0]  expected = apply_write(addr, data, 4'hF);
      fork
        send_aw(addr, 0);
        send_w(data, 4'hF, 0);
        send_ar(addr, 0);
      join
      fork
        take_b(write_resp);
        take_r(read_data, read_resp);
      join
      if (write_resp != expected || read_resp != OKAY || read_data != expected_read(addr)) begin
        fail($sformatf("same-cycle write and read of %03h: read %08h, expected %08h", addr, read_data,
                       expected_read(addr)));
      end
    end

    // a clearing write of a statistic goes first too, so the read returns the cleared value
    for (int round = 0; round < 16; round++) begin
      logic [11:0] addr = (round % 2) ? REG_EST_DISCARDS : REG_EST_UPDATES;
      logic [3:0]  strb = (round < 2) ? 4'h0 : (round < 4) ? 4'hF : 4'($urandom_range(1, 15));
      logic [31:0] data = $urandom;
      logic [31:0] read_data;
      logic [1:0]  write_resp;
      logic [1:0]  read_resp;
      logic [1:0]  expected;
      randomize_status();
      expected = apply_write(addr, data, strb);
      fork
        send_aw(addr, 0);
        send_w(data, strb, 0);
        send_ar(addr, 0);
      join
      fork
        take_b(write_resp);
        take_r(read_data, read_resp);
      join
      if (write_resp != expected || read_resp != OKAY || read_data != expected_read(addr)) begin
        fail($sformatf("same-cycle clear with strobes %04b and read of %03h: response %0d, read %08h, expected %08h",
                       strb, addr, write_resp, read_data, expected_read(addr)));
      end
      check_clear_pulses("same-cycle clear and read");
    end
  endtask

  // a write that arrives while a read of another register is under way, in each cycle of the read: both are
  // answered, the read with the value before the write
  task automatic test_write_during_read();
    for (int round = 0; round < 24; round++) begin
      logic [11:0] read_addr = (round % 2) ? REG_CTT_FLOOR : REG_LANE_TIMEOUT;
      logic [11:0] write_addr = REG_METRIC_LEVEL;
      logic [31:0] data = $urandom;
      logic [31:0] read_expected = expected_read(read_addr);
      logic [1:0]  write_expected = apply_write(write_addr, data, 4'hF);
      logic [31:0] read_data;
      logic [1:0]  read_resp;
      logic [1:0]  write_resp;
      bit          answered = 1'b0;
      fork
        begin
          fork
            begin
              send_ar(read_addr, 0);
              take_r(read_data, read_resp);
            end
            begin
              fork
                send_aw(write_addr, round / 2);
                send_w(data, 4'hF, round / 2);
              join
              take_b(write_resp);
            end
          join
          answered = 1'b1;
        end
        begin
          repeat (200) ctl_edge();
        end
      join_any
      disable fork;
      if (!answered) begin
        fail($sformatf("write during a read of %03h (delay %0d): no answer in 200 ctl_clk cycles",
                       read_addr, round / 2));
        return;
      end
      if (read_resp != OKAY || read_data != read_expected) begin
        fail($sformatf("write during a read of %03h (delay %0d): read %08h response %0d, expected %08h",
                       read_addr, round / 2, read_data, read_resp, read_expected));
      end
      if (write_resp != write_expected) begin
        fail($sformatf("write during a read of %03h (delay %0d): write response %0d, expected %0d",
                       read_addr, round / 2, write_resp, write_expected));
      end
      axi_read(write_addr, read_data, read_resp);
      if (read_resp != OKAY || read_data != expected_read(write_addr)) begin
        fail($sformatf("write during a read of %03h (delay %0d): %03h reads %08h, expected %08h",
                       read_addr, round / 2, write_addr, read_data, expected_read(write_addr)));
      end
    end
  endtask

  // long back-pressure on both responses
  task automatic test_backpressure();
    bready_hold_max = 60;
    rready_hold_max = 60;
    for (int round = 0; round < 10; round++) begin
      logic [11:0] addr = (round % 2) ? REG_EST_LIMITS : REG_LANE_TIMEOUT;
      check_write(addr, $urandom, 4'hF);
      fork
        check_read(addr);
        check_write(REG_METRIC_LEVEL, $urandom, 4'hF);
      join
      check_read(REG_METRIC_LEVEL);
    end
    bready_hold_max = 4;
    rready_hold_max = 4;
  endtask

  // a ctl_clk reset in each cycle of an access keeps the configuration
  task automatic test_ctl_reset();
    for (int offset = 0; offset < 28; offset++) begin
      logic [31:0] saved [RW_COUNT] = shadow;
      logic [31:0] data = $urandom;
      int          target = rw_index(REG_CTT_FLOOR);
      int          aw_before = aw_taken;
      int          w_before = w_taken;
      bit          is_read = offset >= 14;
      bit          both_taken;
      logic [31:0] read_data;
      logic [1:0]  resp;
      fork
        begin
          if (is_read) begin
            send_ar(REG_CTT_FLOOR, 0);
            take_r(read_data, resp);
          end else begin
            fork
              send_aw(REG_CTT_FLOOR, offset % 3);
              send_w(data, 4'hF, 0);
            join
            take_b(resp);
          end
        end
        begin
          repeat (offset % 14) ctl_edge();
        end
      join_any
      disable fork;
      ctl_reset_pulse(4);
      both_taken = (aw_taken == aw_before + 1) && (w_taken == w_before + 1);

      // a read waiting through the reset, and no answer to the abandoned access
      fork
        waiting_read(REG_CTT_FLOOR, read_data, resp);
        repeat (4) begin
          @(ctl_sample);
          if (bvalid || rvalid) begin
            fail("abandoned access answered after a ctl_clk reset");
          end
          ctl_edge();
        end
      join
      if (resp != OKAY || (read_data != saved[target] && !(both_taken && read_data == data))) begin
        fail($sformatf("ctl reset at offset %0d: CTT_FLOOR %08h, saved %08h, written %08h",
                       offset, read_data, saved[target], data));
      end
      shadow[target] = read_data;
      check_all();
      check_outputs();
    end

    // address taken without data: nothing is written
    begin
      logic [31:0] read_data;
      logic [1:0]  resp;
      send_aw(REG_CTT_FLOOR, 0);
      repeat (3) ctl_edge();
      ctl_reset_pulse(4);
      waiting_read(REG_LANE_CTRL, read_data, resp);
      if (resp != OKAY || read_data != shadow[rw_index(REG_LANE_CTRL)]) begin
        fail("read after ctl reset");
      end
      check_all();
    end
  endtask

  // a core_clk reset in each cycle of an access: SLVERR, registers at reset
  task automatic test_core_reset();
    int errors_before = core_reset_errors;
    for (int offset = 0; offset < 32; offset++) begin
      logic [31:0] read_data;
      logic [31:0] data = $urandom;
      logic [1:0]  resp;
      bit          is_write = offset >= 16;
      realtime     asserted_at = 0;
      realtime     taken_at = 0;
      logic [31:0] timeout_before;
      logic [31:0] access_data;
      check_write(REG_LANE_TIMEOUT, $urandom, 4'hF);
      check_write(REG_LANE_CTRL, $urandom, 4'hF);
      timeout_before = shadow[rw_index(REG_LANE_TIMEOUT)];
      fork
        begin
          if (is_write) begin
            fork
              send_aw(REG_METRIC_LEVEL, 0);
              send_w(data, 4'hF, $urandom_range(0, 1));
            join
            taken_at = $realtime;
            take_b(resp);
          end else begin
            send_ar(REG_LANE_TIMEOUT, 0);
            taken_at = $realtime;
            take_r(access_data, resp);
          end
        end
        begin
          repeat (offset % 16) @(posedge core_clk);
          assert_core_reset();
          asserted_at = $realtime;
          fork
            begin
              repeat (16) @(negedge core_clk);
              core_rst_n = 1'b1;
              reset_shadow();
            end
            begin
              ctl_edge();
              if (is_write) begin
                waiting_read(REG_EST_CONFIG, read_data, resp);
                if (resp != OKAY || read_data != RW_RESET[rw_index(REG_EST_CONFIG)]) begin
                  fail("read after core reset");
                end
              end else begin
                waiting_write(REG_EST_LIMITS, $urandom);
              end
            end
          join
        end
      join

      // an access that waited through the reset is performed after it
      if (is_write && taken_at > asserted_at) begin
        void'(apply_write(REG_METRIC_LEVEL, data, 4'hF));
      end
      if (!is_write && taken_at > asserted_at) begin
        timeout_before = RW_RESET[rw_index(REG_LANE_TIMEOUT)];
      end
      if (!is_write && ((resp == OKAY && access_data != timeout_before) || (resp == SLVERR && access_data != '0))) begin
        fail($sformatf("read across core reset: %08h response %0d", access_data, resp));
      end
      check_all();
      check_outputs();
    end
    if (core_reset_errors == errors_before) begin
      fail("no access ended with SLVERR across core_clk resets");
    end
  endtask

  // both resets together in each cycle of a write, at the core_clk minimum
  task automatic test_both_resets();
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] read_data;
      logic [1:0]  resp;
      check_write(REG_EST_LIMITS, $urandom, 4'hF);
      fork
        begin
          logic [1:0] write_resp;
          axi_write(REG_CTT_FLOOR, $urandom, 4'hF, write_resp);
        end
        begin
          repeat (offset) ctl_edge();
        end
      join_any
      disable fork;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      ctl_rst_n  = 1'b0;
      disable_master();
      repeat (16) @(negedge core_clk);
      core_rst_n = 1'b1;
      ctl_rst_n  = 1'b1;
      reset_shadow();
      waiting_read(REG_CTT_FLOOR, read_data, resp);
      if (resp != OKAY || read_data != RW_RESET[rw_index(REG_CTT_FLOOR)]) begin
        fail("CTT_FLOOR after both resets");
      end
      check_all();
      check_outputs();
    end
  endtask

  // random traffic
  task automatic test_random();
    for (int round = 0; round < 200; round++) begin
      logic [11:0] addr;
      case ($urandom_range(0, 9))
        0:       addr = 12'($urandom);
        1, 2:    addr = 12'($urandom_range(0, 'h44)) & 12'hFFC;
        3, 4, 5: addr = RW_ADDR[$urandom_range(0, RW_COUNT - 1)];
        default: addr = 12'(REG_COEF_BASE + 'h20 * $urandom_range(0, 3) + 4 * $urandom_range(0, 7));
      endcase
      if ($urandom_range(0, 3) == 0) begin
        randomize_status();
      end
      if ($urandom_range(0, 1)) begin
        check_write(addr, $urandom, 4'($urandom));
      end else begin
        check_read(addr);
      end
    end
    check_all();
    check_outputs();
  endtask

  // run
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    reset_shadow();

    // both resets from power-up, asserted after the start so that the
    // asynchronous clears see an edge
    #0.1ns;
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    settled    = 1'b1;
    wait_ready();

    $display("%t reset values", $realtime);
    test_reset_values();
    $display("%t read write", $realtime);
    test_read_write();
    $display("%t errors", $realtime);
    test_errors();
    $display("%t coefficient write while busy", $realtime);
    test_coefficient_busy();
    $display("%t restart", $realtime);
    test_restart();
    $display("%t faults", $realtime);
    test_faults();
    $display("%t same cycle", $realtime);
    test_same_cycle();
    $display("%t write while a read is under way", $realtime);
    test_write_during_read();
    $display("%t backpressure", $realtime);
    test_backpressure();
    $display("%t ctl reset", $realtime);
    test_ctl_reset();
    $display("%t core reset", $realtime);
    test_core_reset();
    $display("%t both resets", $realtime);
    test_both_resets();
    $display("%t random", $realtime);
    test_random();

    check_clear_pulses("end");
    $display("accesses %0d", accesses);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
