`timescale 1ns / 1ps

module wiq_axi_split_tb;

  import wiq_pkg::*;

  localparam realtime CORE_HALF   = 0.444ns;
  localparam realtime CORE_PERIOD = 2 * CORE_HALF;
  localparam realtime CTL_PERIOD  = 4 * CORE_HALF;
  localparam realtime SAMPLE_LEAD = 0.05ns;
  localparam realtime DRIVE_DELAY = 0.1ns;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTL_RESET_CYCLES  = 4;
  localparam int TIMEOUT_CYCLES    = 64;
  localparam int MAX_SPLIT         = 6;

  localparam logic [1:0]  OKAY    = 2'b00;
  localparam logic [1:0]  SLVERR  = 2'b10;
  localparam logic [31:0] ID_WORD = {ID_CODE, 8'(TAPS), ID_REVISION};

  // where the core domain takes the reset against the split edge. A cycle
  // ahead cannot happen as built, since the flag falls before the register
  // file's synchronous reset, but it is the only way to meet a request edge
  // with ack low, so the flag is held up to the split edge for it
  typedef enum int {
    CORE_AFTER,
    CORE_BEFORE,
    CORE_AHEAD
  } core_timing_t;

  localparam string CORE_TIMING_NAMES [3] = '{"after the edge", "before the edge", "a cycle ahead, flag held"};

  // clocks, ctl_clk rising on every other core_clk rising edge
  logic core_clk = 1'b0;
  logic ctl_clk  = 1'b0;
  event ctl_sample;
  int   ctl_edges = 0;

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

  always @(posedge ctl_clk) begin
    ctl_edges++;
  end

  // time of ctl_clk edge number edge, counted from 1
  function automatic realtime edge_time(int edge_number);
    return CORE_HALF + (edge_number - 1) * CTL_PERIOD;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic ctl_edge();
    @(posedge ctl_clk);
    #DRIVE_DELAY;
  endtask

  // resets
  logic core_rst_n = 1'b0;
  logic ctl_rst_n  = 1'b0;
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

  // hold_up keeps the flag of both copies up until just after the split edge
  // where the core domain takes the reset earlier
  logic hold_up = 1'b0;
  logic engine_core_arst_n;

  assign engine_core_arst_n = core_arst_n | hold_up;

  // master
  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready  = 1'b1;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready  = 1'b1;

  // engine and register file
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
    .core_arst_n   (engine_core_arst_n),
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

  // The core reset flag (core_up_q) falls between ctl_clk edges, so at the
  // edge that takes its fall each register that reads it may resolve as if
  // the flag were 1 or 0. The shadow has the same inputs and no loads, and
  // only its flag is held at 0 over that edge. Right after the edge every
  // register on which the two disagree takes, in each combination, the
  // engine's own value or the shadow's. Make lists the registers from the
  // engine's source (SPLIT_REGISTERS).
  wiq_axi_slave u_shadow (
    .clk           (ctl_clk),
    .arst_n        (ctl_arst_n),
    .srst_n        (ctl_srst_n),
    .core_arst_n   (engine_core_arst_n),
    .core_srst_n   (core_srst_n),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (rready),
    .req           (),
    .req_write     (),
    .req_addr      (),
    .req_wdata     (),
    .req_wstrb     (),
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
    .lane_enable            (),
    .lane_reset             (),
    .lane_ready             (4'h0),
    .lane_locked            (4'h0),
    .lane_overflow_event    (4'h0),
    .lane_frame_error_event (4'h0),
    .est_config             (),
    .est_status             ('0),
    .clear_updates          (),
    .clear_discards         (),
    .cfg_we                 (),
    .cfg_antenna            (),
    .cfg_tap                (),
    .cfg_data               (),
    .coef_all               ('0)
  );

  // failures
  int    errors = 0;
  string case_name;

  function automatic void fail(string message);
    errors++;
    $display("SPLIT FAIL %s: %s", case_name, message);
  endfunction

  // registers that the flag can split
  localparam int REGISTERS = `SPLIT_REGISTER_COUNT;

  string register_name [REGISTERS];
  bit    register_equal [REGISTERS];
  bit    register_split [REGISTERS];
  bit    register_down [REGISTERS];

  initial begin
`define SPLIT_REGISTER(number, name) register_name[number] = `"name`";
    `SPLIT_REGISTERS
`undef SPLIT_REGISTER
  end

  // the data registers that no reset clears are copied too, so that the
  // shadow follows the engine from the start of each case
  task automatic copy_to_shadow();
`define SPLIT_REGISTER(number, name) force u_shadow.name = {>>{u_axi.name}};
    `SPLIT_REGISTERS
`undef SPLIT_REGISTER
    #1ps;
`define SPLIT_REGISTER(number, name) release u_shadow.name;
    `SPLIT_REGISTERS
`undef SPLIT_REGISTER
  endtask

  task automatic compare_before();
`define SPLIT_REGISTER(number, name) register_equal[number] = (u_axi.name === u_shadow.name);
    `SPLIT_REGISTERS
`undef SPLIT_REGISTER
    for (int number = 0; number < REGISTERS; number++) begin
      if (!register_equal[number]) begin
        fail($sformatf("%s of the shadow differs from the engine's before the split edge", register_name[number]));
      end
    end
  endtask

  task automatic compare_after();
`define SPLIT_REGISTER(number, name) register_split[number] = (u_axi.name !== u_shadow.name);
    `SPLIT_REGISTERS
`undef SPLIT_REGISTER
  endtask

  // the chosen registers take the shadow's value, with the flag at 0
  task automatic take_shadow_values();
`define SPLIT_REGISTER(number, name) if (register_down[number]) force u_axi.name = {>>{u_shadow.name}};
    `SPLIT_REGISTERS
`undef SPLIT_REGISTER
    #1ps;
`define SPLIT_REGISTER(number, name) if (register_down[number]) release u_axi.name;
    `SPLIT_REGISTERS
`undef SPLIT_REGISTER
  endtask

  // the split access under watch, judged at the ports
  bit          watching     = 1'b0;
  bit          watch_write  = 1'b0;
  int          split_edge   = 0;
  int          ready_delay  = 0;
  bit          count_b      = 1'b0;
  bit          count_r      = 1'b0;
  int          b_responses  = 0;
  int          r_responses  = 0;
  int          valid_edge   = -1;
  logic [1:0]  first_resp;
  logic [31:0] first_data;
  logic        first_ack;
  logic        last_ack;
  logic [1:0]  held_resp;
  logic [31:0] held_data;
  bit          valid_held   = 1'b0;
  int          valid_age    = 0;
  bit          released     = 1'b0;
  bit          post_issued  = 1'b0;
  bit          req_late_seen   = 1'b0;
  bit          req_stale_seen  = 1'b0;
  bit          ready_seen      = 1'b0;
  bit          changed_seen    = 1'b0;

  always @(ctl_sample) begin
    if (watching) begin
      automatic logic        valid  = watch_write ? bvalid : rvalid;
      automatic logic        ready  = watch_write ? bready : rready;
      automatic logic [1:0]  resp   = watch_write ? bresp : rresp;
      automatic logic [31:0] data   = watch_write ? 32'h0 : rdata;
      automatic bit          taken  = (valid === 1'b1) && (ready === 1'b1);
      automatic bit          counting = watch_write ? count_b : count_r;

      if (count_b && bvalid === 1'b1 && bready === 1'b1) begin
        b_responses++;
      end
      if (count_r && rvalid === 1'b1 && rready === 1'b1) begin
        r_responses++;
      end

      if (counting && valid !== 1'b0) begin
        if (valid_edge < 0) begin
          valid_edge = ctl_edges;
          first_resp = resp;
          first_data = data;
          first_ack  = last_ack;
        end
        if (valid_held && (resp !== held_resp || data !== held_data) && !changed_seen) begin
          changed_seen = 1'b1;
          fail($sformatf("response changed from %b with %h to %b with %h while valid was high", held_resp, held_data,
                         resp, data));
        end
        held_resp  = resp;
        held_data  = data;
        valid_held = !taken;
      end else begin
        valid_held = 1'b0;
      end

      // ready of the access's channel, the other is held high. It is driven
      // ahead of the master's tasks, which take it over after the release
      if (counting && ready_delay > 0) begin
        automatic bit next_ready;
        valid_age  = (valid === 1'b1 && !taken) ? valid_age + 1 : 0;
        next_ready = valid_age >= ready_delay;
        fork
          begin
            #(SAMPLE_LEAD + DRIVE_DELAY / 2);
            if (watch_write && count_b) begin
              bready = next_ready;
            end else if (!watch_write && count_r) begin
              rready = next_ready;
            end
          end
        join_none
      end

      last_ack = ack;

      if (valid_edge >= 0 && ctl_edges >= valid_edge + 1 && !released && req !== 1'b0 && !req_late_seen) begin
        req_late_seen = 1'b1;
        fail($sformatf("req high %0d ctl_clk edges after the response was given", ctl_edges - valid_edge));
      end

      if (released && !post_issued && req !== 1'b0 && !req_stale_seen) begin
        req_stale_seen = 1'b1;
        fail("req high after the core reset release with no new access issued");
      end

      if (!core_rst_n && ctl_edges >= split_edge && {awready, wready, arready} !== 3'b000 && !ready_seen) begin
        ready_seen = 1'b1;
        fail($sformatf("readies %b (aw, w, ar) during the core reset", {awready, wready, arready}));
      end
    end
  end

  // accesses of the master, each with a time-out; ok is 0 on a time-out
  task automatic wait_readies(string what, output bit ok);
    int cycles = 0;
    ok = 1'b1;
    do begin
      @(ctl_sample);
      cycles++;
    end while (!(awready === 1'b1 && wready === 1'b1 && arready === 1'b1) && cycles < TIMEOUT_CYCLES);
    if (cycles >= TIMEOUT_CYCLES) begin
      fail($sformatf("readies low %0d ctl_clk cycles after %s", TIMEOUT_CYCLES, what));
      ok = 1'b0;
    end
    ctl_edge();
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp, output bit ok);
    int cycles = 0;
    ok      = 1'b1;
    count_b = 1'b0;
    bready  = 1'b1;
    awaddr  = addr;
    wdata   = data;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    while (awvalid || wvalid) begin
      @(ctl_sample);
      if (awready === 1'b1) begin
        post_issued = 1'b1;
      end
      if (cycles++ >= TIMEOUT_CYCLES) begin
        fail($sformatf("write of %h not accepted within %0d ctl_clk cycles", addr, TIMEOUT_CYCLES));
        ok      = 1'b0;
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
      if (awready === 1'b1 && wready === 1'b1) begin
        ctl_edge();
        awvalid = 1'b0;
        wvalid  = 1'b0;
      end else begin
        ctl_edge();
      end
    end
    cycles = 0;
    do begin
      @(ctl_sample);
      if (cycles++ >= TIMEOUT_CYCLES) begin
        fail($sformatf("no response to the write of %h within %0d ctl_clk cycles", addr, TIMEOUT_CYCLES));
        ok = 1'b0;
        return;
      end
    end while (bvalid !== 1'b1);
    resp = bresp;
    ctl_edge();
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit ok);
    int cycles = 0;
    ok      = 1'b1;
    count_r = 1'b0;
    rready  = 1'b1;
    araddr  = addr;
    arvalid = 1'b1;
    while (arvalid) begin
      @(ctl_sample);
      if (cycles++ >= TIMEOUT_CYCLES) begin
        fail($sformatf("read of %h not accepted within %0d ctl_clk cycles", addr, TIMEOUT_CYCLES));
        ok      = 1'b0;
        arvalid = 1'b0;
        return;
      end
      if (arready === 1'b1) begin
        post_issued = 1'b1;
        ctl_edge();
        arvalid = 1'b0;
      end else begin
        ctl_edge();
      end
    end
    cycles = 0;
    do begin
      @(ctl_sample);
      if (cycles++ >= TIMEOUT_CYCLES) begin
        fail($sformatf("no response to the read of %h within %0d ctl_clk cycles", addr, TIMEOUT_CYCLES));
        ok = 1'b0;
        return;
      end
    end while (rvalid !== 1'b1);
    resp = rresp;
    data = rdata;
    ctl_edge();
  endtask

  // the engine and the shadow start equal after a ctl_clk reset
  task automatic ctl_reset(output bit ok);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b1;
    rready  = 1'b1;
    ctl_edge();
    ctl_rst_n = 1'b0;
    repeat (CTL_RESET_CYCLES + 1) ctl_edge();
    ctl_rst_n = 1'b1;
    wait_readies("the ctl_clk reset", ok);
  endtask

  // registers apart after the edge of the first combination
  int split_numbers [$];

  // the core reset around the split edge. The engine's flag falls just after
  // the edge, and the core domain takes the reset on the edge of the timing
  task automatic inject(core_timing_t timing, int combination, output int split_count, output string taken);
    realtime     fall_time;
    int          fall_edge = (timing == CORE_AHEAD) ? split_edge - 1 : split_edge;

    // hold the engine's flag up from before the core reset falls
    wait_until(edge_time(fall_edge) - 0.04ns);
    if (timing != CORE_AFTER) begin
      hold_up = 1'b1;
      #0.02ns;
      core_rst_n = 1'b0;
      fall_time  = $realtime;
    end

    // only the shadow's flag is low at the edge. Its readies are not cleared
    // early, since their own clear is not what is split here
    wait_until(edge_time(split_edge) - 0.045ns);
    compare_before();
    #0.005ns;
    force u_shadow.core_up_q = 1'b0;

    // the registers found apart in the first combination are combined in
    // the others
    wait_until(edge_time(split_edge) + 0.01ns);
    compare_after();
    if (combination == 0) begin
      split_numbers.delete();
      for (int number = 0; number < REGISTERS; number++) begin
        if (register_split[number]) begin
          split_numbers.push_back(number);
        end
      end
    end
    register_down = '{default: 1'b0};
    split_count = split_numbers.size();
    taken = "";
    for (int bit_number = 0; bit_number < split_count; bit_number++) begin
      automatic bit down = (combination >> bit_number) & 1;
      register_down[split_numbers[bit_number]] = down;
      taken = {taken, (bit_number > 0) ? ", " : "", register_name[split_numbers[bit_number]],
               down ? " with flag 0" : " with flag 1"};
    end
    if (split_count == 0) begin
      taken = "no register split";
    end
    case_name = {case_name, " [", taken, "]"};
    take_shadow_values();

    wait_until(edge_time(split_edge) + 0.02ns);
    hold_up = 1'b0;
    if (timing == CORE_AFTER) begin
      core_rst_n = 1'b0;
      fall_time  = $realtime;
    end
    #0.01ns;
    release u_shadow.core_up_q;

    // the minimum length, ending away from an edge
    wait_until(fall_time + CORE_RESET_CYCLES * CORE_PERIOD + 0.3ns);
    core_rst_n = 1'b1;
    released   = 1'b1;
  endtask

  // the split access: a write of METRIC_LEVEL or a read of ID
  localparam logic [31:0] SPLIT_DATA = 32'hA5C3_0F96;
  localparam logic [31:0] AFTER_DATA = 32'h3C5A_1E87;

  task automatic offer_access(bit write, int accept_edge);
    wait_until(edge_time(accept_edge - 1) + DRIVE_DELAY);
    if (write) begin
      awaddr  = REG_METRIC_LEVEL;
      wdata   = SPLIT_DATA;
      wstrb   = 4'hF;
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end else begin
      araddr  = REG_ID;
      arvalid = 1'b1;
    end
    wait_until(edge_time(accept_edge) - SAMPLE_LEAD);
    if (write ? !(awready === 1'b1 && wready === 1'b1) : arready !== 1'b1) begin
      fail("the access was not accepted on its edge");
    end
    wait_until(edge_time(accept_edge) + DRIVE_DELAY);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
  endtask

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  // one case: returns the number of registers that split at its edge
  task automatic run_case(bit write, int offset, core_timing_t timing, int delay, int combination,
                          output int split_count, output string taken);
    bit          ok;
    int          accept_edge;
    logic [1:0]  resp;
    logic [31:0] data;
    string       access = write ? "write" : "read";

    case_name = $sformatf("%s, edge %0d after acceptance, core reset %s, ready delay %0d", access, offset,
                          CORE_TIMING_NAMES[timing], delay);
    ctl_reset(ok);
    if (!ok) begin
      split_count = 0;
      return;
    end
    copy_to_shadow();

    accept_edge     = ctl_edges + 3;
    split_edge      = accept_edge + offset;
    watch_write     = write;
    ready_delay     = delay;
    b_responses     = 0;
    r_responses     = 0;
    count_b         = 1'b1;
    count_r         = 1'b1;
    valid_edge      = -1;
    last_ack        = 1'b0;
    valid_held      = 1'b0;
    valid_age       = 0;
    released        = 1'b0;
    post_issued     = 1'b0;
    req_late_seen   = 1'b0;
    req_stale_seen  = 1'b0;
    ready_seen      = 1'b0;
    changed_seen    = 1'b0;
    watching        = 1'b1;
    if (delay > 0) begin
      if (write) begin
        bready = 1'b0;
      end else begin
        rready = 1'b0;
      end
    end

    fork
      inject(timing, combination, split_count, taken);
      offer_access(write, accept_edge);
    join

    if (valid_edge < 0) begin
      fail($sformatf("no response to the %s by the release of the core reset", access));
    end

    // first accesses after the release: a stale write would have changed
    // METRIC_LEVEL from its reset value
    ctl_edge();
    if (write) begin
      axi_read(REG_METRIC_LEVEL, data, resp, ok);
      if (ok && (resp !== OKAY || data !== 32'h0)) begin
        fail($sformatf("METRIC_LEVEL read %s with %h after the release, expected OKAY with its reset value 0",
                       resp_name(resp), data));
      end
    end
    if (ok) begin
      axi_write(REG_METRIC_LEVEL, AFTER_DATA, resp, ok);
      if (ok && resp !== OKAY) begin
        fail($sformatf("write of METRIC_LEVEL after the release answered %s", resp_name(resp)));
      end
    end
    if (ok && !write) begin
      axi_read(REG_METRIC_LEVEL, data, resp, ok);
      if (ok && (resp !== OKAY || data !== AFTER_DATA)) begin
        fail($sformatf("METRIC_LEVEL read %s with %h after the release, expected OKAY with %h", resp_name(resp),
                       data, AFTER_DATA));
      end
    end
    if (ok && write) begin
      axi_read(REG_METRIC_LEVEL, data, resp, ok);
      if (ok && (resp !== OKAY || data !== AFTER_DATA)) begin
        fail($sformatf("METRIC_LEVEL read %s with %h after the release, expected OKAY with %h", resp_name(resp),
                       data, AFTER_DATA));
      end
    end
    watching = 1'b0;
    count_b  = 1'b0;
    count_r  = 1'b0;

    // the split access's own response
    if ((write ? b_responses : r_responses) != 1) begin
      fail($sformatf("%0d responses to the %s, expected exactly one", write ? b_responses : r_responses, access));
    end
    if ((write ? r_responses : b_responses) != 0) begin
      fail($sformatf("%0d responses on the %s channel to the %s", write ? r_responses : b_responses,
                     write ? "read" : "write", access));
    end
    $display("- %s: %s valid %0d ctl_clk edges after the split edge", case_name, resp_name(first_resp),
             valid_edge - split_edge);
    if (valid_edge >= 0) begin
      if (first_resp !== OKAY && first_resp !== SLVERR) begin
        fail($sformatf("response %b", first_resp));
      end else if (valid_edge < split_edge && first_resp !== OKAY) begin
        fail($sformatf("response valid before the split edge answered %s", resp_name(first_resp)));
      end else if (valid_edge > split_edge && first_resp !== SLVERR) begin
        fail($sformatf("response given %0d ctl_clk edges after the split edge answered %s, expected SLVERR",
                       valid_edge - split_edge, resp_name(first_resp)));
      end
      if (first_resp === OKAY && first_ack !== 1'b1) begin
        fail("OKAY given on an edge where the register file had not acknowledged the access");
      end
      if (!write && first_resp === SLVERR && first_data !== 32'h0) begin
        fail($sformatf("read data %h with SLVERR, expected 0", first_data));
      end
      if (!write && first_resp === OKAY && first_data !== ID_WORD) begin
        fail($sformatf("read data %h with OKAY, expected the ID %h", first_data, ID_WORD));
      end
    end
  endtask

  // edges from acceptance to the response of an access that no reset meets
  task automatic response_edge(bit write, output int offset);
    bit          ok;
    int          accept_edge = ctl_edges + 3;
    logic [1:0]  resp;
    logic [31:0] data;

    offer_access(write, accept_edge);
    offset = -1;
    for (int cycles = 0; cycles < TIMEOUT_CYCLES && offset < 0; cycles++) begin
      @(ctl_sample);
      if ((write ? bvalid : rvalid) === 1'b1) begin
        offset = ctl_edges - accept_edge;
        resp   = write ? bresp : rresp;
        data   = rdata;
      end
    end
    ctl_edge();
    if (offset < 0) begin
      fail("no response without a reset");
      offset = 3;
    end else if (resp !== OKAY || (!write && data !== ID_WORD)) begin
      fail($sformatf("answered %s with %h without a reset", resp_name(resp), data));
    end
  endtask

  initial begin
    bit    ok;
    int    response_offset;
    int    cases;
    int    split_cases;
    int    split_count;
    int    first_count;
    string taken;

    cases       = 0;
    split_cases = 0;
    repeat (4) @(posedge ctl_clk);
    #DRIVE_DELAY;
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    case_name  = "start";
    wait_readies("the first release", ok);

    for (int kind = 0; kind < 2; kind++) begin
      automatic bit write = (kind == 0);
      automatic bit response_split = 1'b0;
      case_name = write ? "write without a reset" : "read without a reset";
      response_edge(write, response_offset);
      $display("- %s: response valid %0d ctl_clk edges after acceptance", write ? "write" : "read", response_offset);

      for (int offset = 0; offset <= response_offset + 1; offset++) begin
        for (int timing = CORE_AFTER; timing <= CORE_AHEAD; timing++) begin
          for (int delay = 0; delay <= 2; delay += 2) begin
            automatic int combinations = 1;
            for (int combination = 0; combination < combinations; combination++) begin
              run_case(write, offset, core_timing_t'(timing), delay, combination, split_count, taken);
              cases++;
              if (split_count > 0) begin
                split_cases++;
              end
              if (combination == 0) begin
                first_count = split_count;
                if (split_count > MAX_SPLIT) begin
                  fail($sformatf("%0d registers split, more than the %0d that the bench combines", split_count,
                                 MAX_SPLIT));
                  split_count = MAX_SPLIT;
                end
                combinations = 1 << split_count;
              end
            end
            if (first_count > 0 && offset == response_offset && timing != CORE_AHEAD) begin
              response_split = 1'b1;
            end
          end
        end
      end

      if (!response_split) begin
        case_name = write ? "write" : "read";
        fail("no register split at the response edge, the injection missed");
      end
    end

    $display("%0d cases, %0d of them with registers split", cases, split_cases);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d failures", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("SPLIT FAIL watchdog: the bench did not finish in 200 us");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
