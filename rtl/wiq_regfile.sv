module wiq_regfile
  import wiq_pkg::*;
(
  input  logic                     clk,
  input  logic                     srst_n,

  // level request and acknowledge from the ctl_clk side
  input  logic                     req,
  input  logic                     req_write,
  input  logic [11:2]              req_addr,
  input  logic [31:0]              req_wdata,
  input  logic [3:0]               req_wstrb,
  output logic                     ack,
  output logic [31:0]              ack_rdata,
  output logic                     ack_error,

  // lanes
  output logic [3:0]               lane_enable,
  output logic [3:0]               lane_reset,
  input  logic [3:0]               lane_ready,
  input  logic [3:0]               lane_locked,
  input  logic [3:0]               lane_overflow_event,
  input  logic [3:0]               lane_frame_error_event,

  // estimation loop
  output est_config_t              est_config,
  input  est_status_t              est_status,
  output logic                     clear_updates,
  output logic [3:0]               clear_discards,

  // coefficients
  output logic                     cfg_we,
  output logic [1:0]               cfg_antenna,
  output logic [2:0]               cfg_tap,
  output logic [31:0]              cfg_data,
  input  logic [4*TAPS*32-1:0]     coef_all
);

  // register selects
  localparam int SEL_ID           = 0;
  localparam int SEL_LANE_CTRL    = 1;
  localparam int SEL_LANE_STATUS  = 2;
  localparam int SEL_LANE_FAULT   = 3;
  localparam int SEL_EST_CTRL     = 4;
  localparam int SEL_EST_CONFIG   = 5;
  localparam int SEL_EST_LIMITS   = 6;
  localparam int SEL_CTT_FLOOR    = 7;
  localparam int SEL_METRIC_LEVEL = 8;
  localparam int SEL_LANE_TIMEOUT = 9;
  localparam int SEL_EST_STATUS   = 10;
  localparam int SEL_EST_METRIC   = 11;
  localparam int SEL_EST_UPDATES  = 12;
  localparam int SEL_EST_DISCARDS = 13;
  localparam int SEL_EST_CYCLES   = 14;
  localparam int SEL_COEF         = 15;
  localparam int SELECTS          = 16;

  localparam logic [SELECTS-1:0] READ_ONLY = SELECTS'(
      (1 << SEL_ID)
    | (1 << SEL_LANE_STATUS)
    | (1 << SEL_EST_STATUS)
    | (1 << SEL_EST_METRIC)
    | (1 << SEL_EST_UPDATES)
    | (1 << SEL_EST_DISCARDS)
    | (1 << SEL_EST_CYCLES));

  // the statistics take a write as a clear but hold no written data
  localparam logic [SELECTS-1:0] CLEARED = SELECTS'(
      (1 << SEL_EST_UPDATES)
    | (1 << SEL_EST_DISCARDS));

  localparam logic [SELECTS-1:0] WRITE_REFUSED = READ_ONLY & ~CLEARED;

  // registers
  logic [3:0]  lane_enable_q;
  logic [3:0]  lane_reset_q;
  logic [3:0]  overflow_q;
  logic [3:0]  frame_error_q;
  logic        run_q;
  logic        cycle_q;
  logic        restart_q;
  logic [1:0]  first_antenna_q;
  logic [3:0]  antenna_mask_q;
  logic [3:0]  delta_shift_q;
  logic [3:0]  mu_shift_q;
  logic [4:0]  pivot_shift_q;
  logic [7:0]  max_iterations_q;
  logic [11:0] tx_offset_q;
  logic [11:0] tx_gap_max_q;
  logic [11:0] lane_timeout_q;
  logic [31:0] ctt_floor_q;
  logic [31:0] metric_level_q;

  // address decode
  logic [11:0]        byte_addr;
  logic [1:0]         coef_antenna;
  logic [2:0]         coef_tap;
  logic [SELECTS-1:0] select_d;

  assign byte_addr    = {req_addr, 2'b00};
  assign coef_antenna = req_addr[6:5];
  assign coef_tap     = req_addr[4:2];

  always_comb begin
    select_d = '0;
    select_d[SEL_ID]           = (byte_addr == REG_ID);
    select_d[SEL_LANE_CTRL]    = (byte_addr == REG_LANE_CTRL);
    select_d[SEL_LANE_STATUS]  = (byte_addr == REG_LANE_STATUS);
    select_d[SEL_LANE_FAULT]   = (byte_addr == REG_LANE_FAULT);
    select_d[SEL_EST_CTRL]     = (byte_addr == REG_EST_CTRL);
    select_d[SEL_EST_CONFIG]   = (byte_addr == REG_EST_CONFIG);
    select_d[SEL_EST_LIMITS]   = (byte_addr == REG_EST_LIMITS);
    select_d[SEL_CTT_FLOOR]    = (byte_addr == REG_CTT_FLOOR);
    select_d[SEL_METRIC_LEVEL] = (byte_addr == REG_METRIC_LEVEL);
    select_d[SEL_LANE_TIMEOUT] = (byte_addr == REG_LANE_TIMEOUT);
    select_d[SEL_EST_STATUS]   = (byte_addr == REG_EST_STATUS);
    select_d[SEL_EST_METRIC]   = (byte_addr == REG_EST_METRIC);
    select_d[SEL_EST_UPDATES]  = (byte_addr == REG_EST_UPDATES);
    select_d[SEL_EST_DISCARDS] = (byte_addr == REG_EST_DISCARDS);
    select_d[SEL_EST_CYCLES]   = (byte_addr == REG_EST_CYCLES);
    select_d[SEL_COEF]         = (byte_addr[11:7] == REG_COEF_BASE[11:7]) && (32'(coef_tap) < TAPS);
  end

  // coefficient read mux
  logic [31:0] coef_word;

  always_comb begin
    coef_word = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (32'(coef_antenna) == antenna && 32'(coef_tap) == tap) begin
          coef_word = coef_word | coef_all[(antenna*TAPS+tap)*32 +: 32];
        end
      end
    end
  end

  // the decode, the response and the coefficient mux are registered every
  // cycle. The engine holds the request for a ctl_clk cycle before it raises
  // req, so all are settled by the access edge; the assertions below hold it
  // to that. run only changes by an access, and busy only
  // rises after run is set, so both are settled too.
  logic [SELECTS-1:0] select_q;
  logic [SELECTS-1:0] write_select_q;
  logic               error_q;
  logic [31:0]        coef_read_q;
  logic               coef_locked;

  assign coef_locked = select_d[SEL_COEF] & (run_q | est_status.busy);

  always_ff @(posedge clk) begin
    select_q       <= select_d;
    write_select_q <= req_write ? (select_d & ~READ_ONLY & ~(SELECTS'(coef_locked) << SEL_COEF)) : '0;
    error_q        <= ~|select_d | (req_write & (|(select_d & WRITE_REFUSED) | coef_locked));
    coef_read_q    <= coef_word;
  end

  // register words as read
  logic [31:0] word [SELECTS];

  always_comb begin
    word[SEL_ID]           = {ID_CODE, 8'(TAPS), ID_REVISION};
    word[SEL_LANE_CTRL]    = {24'h0, lane_reset_q, lane_enable_q};
    word[SEL_LANE_STATUS]  = {24'h0, lane_locked, lane_ready};
    word[SEL_LANE_FAULT]   = {24'h0, frame_error_q, overflow_q};
    word[SEL_EST_CTRL]     = {20'h0, antenna_mask_q, 2'b00, first_antenna_q, 2'b00, cycle_q, run_q};
    word[SEL_EST_CONFIG]   = {8'h0, max_iterations_q, 3'b000, pivot_shift_q, mu_shift_q, delta_shift_q};
    word[SEL_EST_LIMITS]   = {8'h0, tx_gap_max_q, tx_offset_q};
    word[SEL_CTT_FLOOR]    = ctt_floor_q;
    word[SEL_METRIC_LEVEL] = metric_level_q;
    word[SEL_LANE_TIMEOUT] = {20'h0, lane_timeout_q};
    word[SEL_EST_STATUS]   = {8'h0, est_status.limit_reached, est_status.converged, est_status.iteration,
                              2'b00, est_status.phase, est_status.antenna, est_status.busy};
    word[SEL_EST_METRIC]   = est_status.metric;
    word[SEL_EST_UPDATES]  = est_status.updates;
    word[SEL_EST_DISCARDS] = {est_status.discard_lane, est_status.discard_pivot,
                              est_status.discard_tx_gap, est_status.discard_ctt};
    word[SEL_EST_CYCLES]   = {16'h0, est_status.update_cycles};
    word[SEL_COEF]         = coef_read_q;
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int index = 0; index < SELECTS; index++) begin
      read_word = read_word | ({32{select_q[index]}} & word[index]);
    end
  end

  // access on the first edge with req high and ack low
  logic               access;
  logic [SELECTS-1:0] write_enable;
  logic [31:0]        strobe_mask;
  logic [31:0]        written [SELECTS];

  assign access       = req & ~ack;
  assign write_enable = {SELECTS{access}} & write_select_q;
  assign strobe_mask  = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  always_comb begin
    for (int index = 0; index < SELECTS; index++) begin
      written[index] = (word[index] & ~strobe_mask) | (req_wdata & strobe_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_word;
      ack_error <= error_q;
    end
  end

  // statistics clear, decoded at the access edge. Neither register has a
  // write select, since READ_ONLY keeps theirs at zero, so the clear is taken
  // from the registered decode and the held request
  logic clear_write;

  assign clear_write    = access & req_write;
  assign clear_updates  = clear_write & select_q[SEL_EST_UPDATES] & (|req_wstrb);
  assign clear_discards = {4{clear_write & select_q[SEL_EST_DISCARDS]}} & req_wstrb;

  // lane control and faults
  logic [7:0] fault_clear;

  assign fault_clear = write_enable[SEL_LANE_FAULT] ? (req_wdata[7:0] & strobe_mask[7:0]) : 8'h00;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lane_enable_q <= '0;
      lane_reset_q  <= '0;
      overflow_q    <= '0;
      frame_error_q <= '0;
    end else begin
      if (write_enable[SEL_LANE_CTRL]) begin
        lane_enable_q <= written[SEL_LANE_CTRL][3:0];
        lane_reset_q  <= written[SEL_LANE_CTRL][7:4];
      end

      // an event in the cycle of its clear stays set
      overflow_q    <= (overflow_q & ~fault_clear[3:0]) | lane_overflow_event;
      frame_error_q <= (frame_error_q & ~fault_clear[7:4]) | lane_frame_error_event;
    end
  end

  // estimation settings
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      run_q            <= 1'b0;
      cycle_q          <= 1'b0;
      restart_q        <= 1'b0;
      first_antenna_q  <= '0;
      antenna_mask_q   <= '0;
      delta_shift_q    <= 4'd4;
      mu_shift_q       <= 4'd3;
      pivot_shift_q    <= 5'd12;
      max_iterations_q <= 8'd16;
      tx_offset_q      <= '0;
      tx_gap_max_q     <= 12'd64;
      ctt_floor_q      <= 32'd1;
      metric_level_q   <= '0;
      lane_timeout_q   <= 12'd256;
    end else begin
      restart_q <= write_enable[SEL_EST_CTRL] & req_wstrb[0] & req_wdata[2];

      if (write_enable[SEL_EST_CTRL]) begin
        run_q           <= written[SEL_EST_CTRL][0];
        cycle_q         <= written[SEL_EST_CTRL][1];
        first_antenna_q <= written[SEL_EST_CTRL][5:4];
        antenna_mask_q  <= written[SEL_EST_CTRL][11:8];
      end

      if (write_enable[SEL_EST_CONFIG]) begin
        delta_shift_q    <= written[SEL_EST_CONFIG][3:0];
        mu_shift_q       <= written[SEL_EST_CONFIG][7:4];
        pivot_shift_q    <= written[SEL_EST_CONFIG][12:8];
        max_iterations_q <= written[SEL_EST_CONFIG][23:16];
      end

      if (write_enable[SEL_EST_LIMITS]) begin
        tx_offset_q  <= written[SEL_EST_LIMITS][11:0];
        tx_gap_max_q <= written[SEL_EST_LIMITS][23:12];
      end

      if (write_enable[SEL_CTT_FLOOR]) begin
        ctt_floor_q <= written[SEL_CTT_FLOOR];
      end

      if (write_enable[SEL_METRIC_LEVEL]) begin
        metric_level_q <= written[SEL_METRIC_LEVEL];
      end

      if (write_enable[SEL_LANE_TIMEOUT]) begin
        lane_timeout_q <= written[SEL_LANE_TIMEOUT][11:0];
      end
    end
  end

  // coefficient write, one cycle later in the corrector
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_we <= 1'b0;
    end else begin
      cfg_we <= write_enable[SEL_COEF];
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable[SEL_COEF]) begin
      cfg_antenna <= coef_antenna;
      cfg_tap     <= coef_tap;
      cfg_data    <= written[SEL_COEF];
    end
  end

  // outputs
  assign lane_enable = lane_enable_q;
  assign lane_reset  = lane_reset_q;

  always_comb begin
    est_config.run            = run_q;
    est_config.cycle          = cycle_q;
    est_config.restart        = restart_q;
    est_config.first_antenna  = first_antenna_q;
    est_config.antenna_mask   = antenna_mask_q;
    est_config.delta_shift    = delta_shift_q;
    est_config.mu_shift       = mu_shift_q;
    est_config.pivot_shift    = pivot_shift_q;
    est_config.max_iterations = max_iterations_q;
    est_config.tx_offset      = tx_offset_q;
    est_config.tx_gap_max     = tx_gap_max_q;
    est_config.lane_timeout   = lane_timeout_q;
    est_config.ctt_floor      = ctt_floor_q;
    est_config.metric_level   = metric_level_q;
  end

  // request stability that the registered decode relies on
  access_address_settled: assert property (
    @(posedge clk) disable iff (!srst_n)
    access |-> ($stable(req_addr) & $stable(req_write))
  );

  // the statistics clear and the written bytes take the strobes at the
  // access edge itself
  access_strobes_settled: assert property (
    @(posedge clk) disable iff (!srst_n)
    access |-> $stable(req_wstrb)
  );

  request_held: assert property (
    @(posedge clk) disable iff (!srst_n)
    (req & ack) |-> ($stable(req_addr) & $stable(req_write) & $stable(req_wdata) & $stable(req_wstrb))
  );

endmodule
