// ============================================================================
// rcal_pkg.sv : tracker sizes, formats and register map
// ============================================================================

package rcal_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES        = 3;
  localparam int CHAINS       = 16;
  localparam int SAMPLE_BITS  = 10;
  localparam int SAMPLE_PAIR  = 2 * SAMPLE_BITS;
  localparam int SNAPSHOT_BITS = CHAINS * SAMPLE_PAIR;
  localparam int SNAPSHOTS    = 256;
  localparam int BUFFER_SLICES = 5;
  localparam int COV_ENTRIES  = 136;
  localparam int ENTRIES      = COV_ENTRIES + 2 * CHAINS;
  localparam int LANE_WORDS   = (ENTRIES + LANES - 1) / LANES;
  localparam int ACC_BITS     = 32;
  localparam int VEC_BITS     = 18;
  localparam int ITERATIONS   = 8;
  localparam int SCAN_CHAINS  = 16;

  // ---------------------------------------------------------------------------
  // Entry numbering
  // ---------------------------------------------------------------------------
  localparam int LAG_MINUS_BASE = COV_ENTRIES;
  localparam int LAG_PLUS_BASE  = COV_ENTRIES + CHAINS;

  // ---------------------------------------------------------------------------
  // Weight port formats
  // ---------------------------------------------------------------------------
  localparam int GAIN_BITS  = 12;
  localparam int ANGLE_BITS = 12;
  localparam int DELAY_BITS = 9;
  localparam int SMOOTH_FRACTION = 7;

  // ---------------------------------------------------------------------------
  // Ring flit fields
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_THRESHOLD_LO   = 8'h02;
  localparam logic [7:0] REG_THRESHOLD_HI   = 8'h03;
  localparam logic [7:0] REG_CAPTURE_OFFSET = 8'h04;
  localparam logic [7:0] REG_SMOOTH_SHIFT   = 8'h05;
  localparam logic [7:0] REG_STATUS         = 8'h08;
  localparam logic [7:0] REG_BLOCKS_KEPT    = 8'h09;
  localparam logic [7:0] REG_BLOCKS_DROPPED = 8'h0A;
  localparam logic [7:0] REG_BEAT_ERRORS    = 8'h0B;
  localparam logic [7:0] REG_ESTIMATE_ERRORS = 8'h0C;
  localparam logic [7:0] REG_ESTIMATES      = 8'h0D;
  localparam logic [7:0] REG_POWER_LO       = 8'h0E;
  localparam logic [7:0] REG_POWER_HI       = 8'h0F;
  localparam logic [7:0] REG_ABSORB_CYCLES  = 8'h10;

  localparam logic [15:0] ID_VALUE             = 16'h5243;
  localparam logic        DEFAULT_ENABLE       = 1'b1;
  localparam logic [31:0] DEFAULT_THRESHOLD    = 32'h0001_0000;
  localparam logic [15:0] DEFAULT_OFFSET       = 16'd0;
  localparam logic [2:0]  DEFAULT_SMOOTH_SHIFT = 3'd4;

  // ---------------------------------------------------------------------------
  // Configuration and status words crossing clk_ring and clk_quarter
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        enable;
    logic [31:0] threshold;
    logic [15:0] offset;
    logic [2:0]  smooth_shift;
  } config_t;

  typedef struct packed {
    logic [15:0] blocks_kept;
    logic [15:0] blocks_dropped;
    logic [15:0] beat_errors;
    logic [15:0] estimate_errors;
    logic [15:0] estimates;
    logic [31:0] last_power;
    logic [15:0] absorb_cycles;
    logic        buffer_full;
    logic        capture_busy;
    logic        engine_busy;
    logic        estimator_busy;
  } status_t;

endpackage
