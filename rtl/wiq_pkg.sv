package wiq_pkg;

  // sizing
  localparam int TAPS = 3;
  localparam int ANTENNAS = 4;
  localparam int BLOCK_SAMPLES = 2048;
  localparam int ACC_WIDTH = 48;

  // corrector stages from the issue register to the output register
  localparam int ISSUE_TO_OUT = 10;

  // register map, byte addresses
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_LANE_CTRL   = 12'h004;
  localparam logic [11:0] REG_LANE_STATUS = 12'h008;
  localparam logic [11:0] REG_LANE_FAULT  = 12'h00C;
  localparam logic [11:0] REG_EST_CTRL    = 12'h010;
  localparam logic [11:0] REG_EST_CONFIG  = 12'h014;
  localparam logic [11:0] REG_EST_LIMITS  = 12'h018;
  localparam logic [11:0] REG_CTT_FLOOR   = 12'h01C;
  localparam logic [11:0] REG_METRIC_LEVEL = 12'h020;
  localparam logic [11:0] REG_LANE_TIMEOUT = 12'h024;
  localparam logic [11:0] REG_EST_STATUS  = 12'h030;
  localparam logic [11:0] REG_EST_METRIC  = 12'h034;
  localparam logic [11:0] REG_EST_UPDATES = 12'h038;
  localparam logic [11:0] REG_EST_DISCARDS = 12'h03C;
  localparam logic [11:0] REG_EST_CYCLES  = 12'h040;
  localparam logic [11:0] REG_COEF_BASE   = 12'h100;

  localparam logic [15:0] ID_CODE = 16'h5749;
  localparam logic [7:0] ID_REVISION = 8'h04;

  // estimation settings, held in the register file
  typedef struct packed {
    logic        run;
    logic        cycle;
    logic        restart;
    logic [1:0]  first_antenna;
    logic [3:0]  antenna_mask;
    logic [3:0]  delta_shift;
    logic [3:0]  mu_shift;
    logic [4:0]  pivot_shift;
    logic [7:0]  max_iterations;
    logic [11:0] tx_offset;
    logic [11:0] tx_gap_max;
    logic [11:0] lane_timeout;
    logic [31:0] ctt_floor;
    logic [31:0] metric_level;
  } est_config_t;

  // estimation state, read back through the register file
  typedef struct packed {
    logic        busy;
    logic [1:0]  antenna;
    logic [2:0]  phase;
    logic [7:0]  iteration;
    logic [3:0]  converged;
    logic [3:0]  limit_reached;
    logic [31:0] metric;
    logic [31:0] updates;
    logic [7:0]  discard_ctt;
    logic [7:0]  discard_tx_gap;
    logic [7:0]  discard_pivot;
    logic [7:0]  discard_lane;
    logic [15:0] update_cycles;
  } est_status_t;

endpackage
