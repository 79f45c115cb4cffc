// ============================================================================
// ring_registers.sv : ring register map, configuration transfer, status copy
// ============================================================================

module ring_registers
  import rcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

  output config_t     transfer,
  output logic        config_request,
  input  logic        config_acknowledge,
  input  logic        config_valid,

  output logic        status_request,
  input  logic        status_acknowledge,
  input  status_t     status_snapshot
);

  // ---------------------------------------------------------------------------
  // Synchronizers from clk_quarter
  // ---------------------------------------------------------------------------
  logic config_acknowledge_sync;
  logic config_valid_sync;
  logic status_acknowledge_sync;

  bit_sync u_config_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .in (config_acknowledge),
    .out(config_acknowledge_sync)
  );

  bit_sync u_config_valid_sync (
    .clk(clk),
    .rst(rst),
    .in (config_valid),
    .out(config_valid_sync)
  );

  bit_sync u_status_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .in (status_acknowledge),
    .out(status_acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic        control_enable;
  logic [15:0] threshold_low;
  logic [31:0] threshold;
  logic [15:0] capture_offset;
  logic [2:0]  smooth_shift;
  logic        commit_write;

  assign commit_write = write & ((address == REG_CONTROL)
                               | (address == REG_THRESHOLD_HI)
                               | (address == REG_CAPTURE_OFFSET)
                               | (address == REG_SMOOTH_SHIFT));

  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable <= DEFAULT_ENABLE;
      threshold_low  <= DEFAULT_THRESHOLD[15:0];
      threshold      <= DEFAULT_THRESHOLD;
      capture_offset <= DEFAULT_OFFSET;
      smooth_shift   <= DEFAULT_SMOOTH_SHIFT;
    end else if (write) begin
      case (address)
        REG_CONTROL:        control_enable <= write_data[0];
        REG_THRESHOLD_LO:   threshold_low  <= write_data;
        REG_THRESHOLD_HI:   threshold      <= {write_data, threshold_low};
        REG_CAPTURE_OFFSET: capture_offset <= write_data;
        REG_SMOOTH_SHIFT:   smooth_shift   <= write_data[2:0];
        default:            ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer
  // ---------------------------------------------------------------------------
  // Resets of one side alone leave the two copies equal because:
  //  - The transfer register has no reset and changes only while the
  //    handshake is idle, so a ring reset never changes it under a core load.
  //  - A ring reset drops the request at its first edge and lasts at least
  //    four clk_ring cycles, while the core drops its acknowledge within three
  //    clk_quarter cycles. The idle state after the reset is therefore true,
  //    and the pending bit, set by the reset, sends the defaults.
  //  - A core reset clears config_valid, which stays low until the core loads
  //    a transfer. The ring side either still holds the request, so the core
  //    loads the held transfer after its reset, or it reaches idle and sees
  //    config_valid low, which starts a new transfer.
  //  - The core reset lasts at least eight clk_quarter cycles, longer than
  //    the ring side needs to see the cleared acknowledge, so a core leaving
  //    reset never samples an old request against a new transfer.
  logic handshake_idle;
  logic transfer_start;
  logic pending;

  assign handshake_idle = ~config_request & ~config_acknowledge_sync;
  assign transfer_start = ~rst & handshake_idle & (pending | ~config_valid_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending        <= 1'b1;
      config_request <= 1'b0;
    end else begin
      pending <= commit_write | (pending & ~transfer_start);
      if (transfer_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_start) begin
      transfer.enable       <= control_enable;
      transfer.threshold    <= threshold;
      transfer.offset       <= capture_offset;
      transfer.smooth_shift <= smooth_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Status refresh
  // ---------------------------------------------------------------------------
  // The request runs freely as the inverse of the synchronized acknowledge.
  // The snapshot is copied in the one cycle with both high, the acknowledge's
  // rising edge, when the core has held it for two clk_ring cycles.
  status_t status_copy;
  logic    status_copy_load;

  assign status_copy_load = status_request & status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
      status_copy    <= '0;
    end else begin
      status_request <= ~status_acknowledge_sync;
      if (status_copy_load) begin
        status_copy <= status_snapshot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (address)
      REG_ID:              read_data = ID_VALUE;
      REG_CONTROL:         read_data = {15'd0, control_enable};
      REG_THRESHOLD_LO:    read_data = threshold_low;
      REG_THRESHOLD_HI:    read_data = threshold[31:16];
      REG_CAPTURE_OFFSET:  read_data = capture_offset;
      REG_SMOOTH_SHIFT:    read_data = {13'd0, smooth_shift};
      REG_STATUS:          read_data = {11'd0,
                                        status_copy.estimator_busy,
                                        status_copy.engine_busy,
                                        status_copy.capture_busy,
                                        status_copy.buffer_full,
                                        config_valid_sync};
      REG_BLOCKS_KEPT:     read_data = status_copy.blocks_kept;
      REG_BLOCKS_DROPPED:  read_data = status_copy.blocks_dropped;
      REG_BEAT_ERRORS:     read_data = status_copy.beat_errors;
      REG_ESTIMATE_ERRORS: read_data = status_copy.estimate_errors;
      REG_ESTIMATES:       read_data = status_copy.estimates;
      REG_POWER_LO:        read_data = status_copy.last_power[15:0];
      REG_POWER_HI:        read_data = status_copy.last_power[31:16];
      REG_ABSORB_CYCLES:   read_data = status_copy.absorb_cycles;
      default:             read_data = 16'd0;
    endcase
  end

endmodule
