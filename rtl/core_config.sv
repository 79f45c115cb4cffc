// ============================================================================
// core_config.sv : clk_quarter side of the configuration and status handshakes
// ============================================================================

module core_config
  import rcal_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    rst_ref,

  input  config_t transfer,
  input  logic    config_request,
  output logic    config_acknowledge,
  output config_t core_config,
  output logic    config_valid,

  input  logic    status_request,
  output logic    status_acknowledge,
  input  status_t live_status,
  output status_t status_snapshot
);

  // ---------------------------------------------------------------------------
  // Request synchronizers
  // ---------------------------------------------------------------------------
  logic config_request_sync;
  logic status_request_sync;

  bit_sync u_config_request_sync (
    .clk(clk),
    .rst(rst),
    .in (config_request),
    .out(config_request_sync)
  );

  bit_sync u_status_request_sync (
    .clk(clk),
    .rst(rst),
    .in (status_request),
    .out(status_request_sync)
  );

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------
  // The acknowledge follows the synchronized request one cycle later, so
  // request high with acknowledge low marks the request's rising edge.
  logic config_load;

  assign config_load = config_request_sync & ~config_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_config.enable       <= DEFAULT_ENABLE;
      core_config.threshold    <= DEFAULT_THRESHOLD;
      core_config.offset       <= DEFAULT_OFFSET;
      core_config.smooth_shift <= DEFAULT_SMOOTH_SHIFT;
      config_valid             <= 1'b0;
      config_acknowledge       <= 1'b0;
    end else begin
      if (config_load) begin
        core_config  <= transfer;
        config_valid <= 1'b1;
      end
      config_acknowledge <= config_request_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------
  logic status_load;

  assign status_load = status_request_sync & ~status_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  // The snapshot has no reset, so the ring side keeps the last values through
  // a core reset. The clk_ref and clk_half counters clear before this domain
  // takes its reset, so the load is also held off while the clk_ref reset is
  // asserted. That reset is a clk_ref register and is timed into clk_quarter.
  always_ff @(posedge clk) begin
    if (status_load && !rst && !rst_ref) begin
      status_snapshot <= live_status;
    end
  end

endmodule
