// ============================================================================
// rcal.sv : receive reciprocity tracker, top level
// ============================================================================

module rcal
  import rcal_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_n,
  input  logic        clk_ring,
  input  logic        ring_rst_n,

  input  logic [79:0] tap_iq,
  input  logic        tap_valid,
  input  logic [1:0]  tap_grp,
  output logic        tap_phase,

  output logic        wt_valid,
  output logic [3:0]  wt_chain,
  output logic [11:0] wt_gain,
  output logic [11:0] wt_angle,
  output logic [8:0]  wt_delay,
  output logic        wt_phase,

  input  logic        slot_strobe,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk_half;
  logic clk_quarter;
  logic half_edge;
  logic quarter_edge;
  logic rst_ref;
  logic rst_half;
  logic rst_quarter;
  logic rst_ring;

  reset_sync u_rst_ref (
    .clk     (clk_ref),
    .rst_n_in(rst_n),
    .rst     (rst_ref)
  );

  clock_divider u_divider (
    .clk_ref     (clk_ref),
    .rst         (rst_ref),
    .scan_en     (scan_en),
    .clk_half    (clk_half),
    .clk_quarter (clk_quarter),
    .half_edge   (half_edge),
    .quarter_edge(quarter_edge)
  );

  // The divided domains take the clk_ref synchronizer's output, so they leave
  // reset only after the divider has restarted.
  reset_sync u_rst_half (
    .clk     (clk_half),
    .rst_n_in(~rst_ref),
    .rst     (rst_half)
  );

  reset_sync u_rst_quarter (
    .clk     (clk_quarter),
    .rst_n_in(~rst_ref),
    .rst     (rst_quarter)
  );

  reset_sync u_rst_ring (
    .clk     (clk_ring),
    .rst_n_in(ring_rst_n),
    .rst     (rst_ring)
  );

  assign tap_phase = half_edge;
  assign wt_phase  = quarter_edge;

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------
  config_t core_config;
  logic    config_valid;
  status_t core_status;

  config_t ring_transfer;
  logic    config_request;
  logic    config_acknowledge;
  status_t status_snapshot;
  logic    status_request;
  logic    status_acknowledge;

  ring_node u_ring (
    .clk               (clk_ring),
    .rst               (rst_ring),
    .in_valid          (ring_in_valid),
    .in_data           (ring_in_data),
    .out_valid         (ring_out_valid),
    .out_data          (ring_out_data),
    .transfer          (ring_transfer),
    .config_request    (config_request),
    .config_acknowledge(config_acknowledge),
    .config_valid      (config_valid),
    .status_request    (status_request),
    .status_acknowledge(status_acknowledge),
    .status_snapshot   (status_snapshot)
  );

  core_config u_core_config (
    .clk               (clk_quarter),
    .rst               (rst_quarter),
    .rst_ref           (rst_ref),
    .transfer          (ring_transfer),
    .config_request    (config_request),
    .config_acknowledge(config_acknowledge),
    .core_config       (core_config),
    .config_valid      (config_valid),
    .status_request    (status_request),
    .status_acknowledge(status_acknowledge),
    .live_status       (core_status),
    .status_snapshot   (status_snapshot)
  );

  // ---------------------------------------------------------------------------
  // Capture and capture buffer
  // ---------------------------------------------------------------------------
  logic                     capture_arm;
  logic                     capture_idle;
  logic                     buffer_full;
  logic                     buffer_release;
  logic [SNAPSHOT_BITS-1:0] snapshot_data;
  logic [7:0]               snapshot_address;
  logic                     snapshot_write;
  logic                     block_kept;
  logic                     buffer_read;
  logic [7:0]               buffer_address;
  logic [SNAPSHOT_BITS-1:0] buffer_data;

  capture u_capture (
    .clk             (clk_half),
    .rst             (rst_half),
    .tap_iq          (tap_iq),
    .tap_valid       (tap_valid),
    .tap_grp         (tap_grp),
    .threshold       (core_config.threshold),
    .offset          (core_config.offset),
    .arm             (capture_arm),
    .buffer_full     (buffer_full),
    .idle            (capture_idle),
    .snapshot_data   (snapshot_data),
    .snapshot_address(snapshot_address),
    .snapshot_write  (snapshot_write),
    .block_kept      (block_kept),
    .blocks_kept     (core_status.blocks_kept),
    .blocks_dropped  (core_status.blocks_dropped),
    .beat_errors     (core_status.beat_errors),
    .last_power      (core_status.last_power)
  );

  capture_buffer u_buffer (
    .clk             (clk_ref),
    .rst             (rst_ref),
    .scan_en         (scan_en),
    .half_edge       (half_edge),
    .slot_strobe     (slot_strobe),
    .enable          (core_config.enable),
    .config_valid    (config_valid),
    .capture_idle    (capture_idle),
    .arm             (capture_arm),
    .snapshot_data   (snapshot_data),
    .snapshot_address(snapshot_address),
    .snapshot_write  (snapshot_write),
    .block_kept      (block_kept),
    .full            (buffer_full),
    .release_buffer  (buffer_release),
    .read            (buffer_read),
    .read_address    (buffer_address),
    .read_data       (buffer_data)
  );

  // ---------------------------------------------------------------------------
  // Correlation array and power-iteration engine
  // ---------------------------------------------------------------------------
  logic                      matrix_ready;
  logic                      matrix_release;
  logic                      engine_read;
  logic [2:0]                engine_lane;
  logic [5:0]                engine_word;
  logic [LANES-1:0][63:0]    engine_read_data;

  corr_array u_array (
    .clk             (clk_ref),
    .rst             (rst_ref),
    .scan_en         (scan_en),
    .half_edge       (half_edge),
    .buffer_full     (buffer_full),
    .buffer_release  (buffer_release),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .matrix_ready    (matrix_ready),
    .matrix_release  (matrix_release),
    .engine_read     (engine_read),
    .engine_lane     (engine_lane),
    .engine_word     (engine_word),
    .engine_read_data(engine_read_data),
    .absorb_cycles   (core_status.absorb_cycles)
  );

  assign core_status.buffer_full  = buffer_full;
  assign core_status.capture_busy = ~capture_idle;

  logic                                result_valid;
  logic                                result_acknowledge;
  logic                                result_zero;
  logic [CHAINS-1:0][2*VEC_BITS-1:0]   result_vector;
  logic                                result_write;
  logic [5:0]                          result_write_word;
  logic [2*ACC_BITS-1:0]               result_write_data;
  logic                                result_read;
  logic [5:0]                          result_read_word;
  logic [2*ACC_BITS-1:0]               result_read_data;

  power_engine u_engine (
    .clk               (clk_half),
    .rst               (rst_half),
    .matrix_ready      (matrix_ready),
    .matrix_release    (matrix_release),
    .read              (engine_read),
    .lane              (engine_lane),
    .word              (engine_word),
    .read_data         (engine_read_data),
    .result_valid      (result_valid),
    .result_acknowledge(result_acknowledge),
    .result_zero       (result_zero),
    .result_vector     (result_vector),
    .result_write      (result_write),
    .result_word       (result_write_word),
    .result_data       (result_write_data),
    .busy              (core_status.engine_busy)
  );

  // The engine writes the lag correlations on clk_half and the estimator
  // reads them on clk_quarter. Neither port runs while the other side owns
  // the result, so no word is read and written on one edge.
  regfile_64x64 u_results (
    .read_clk     (clk_quarter),
    .write_clk    (clk_half),
    .scan_en      (scan_en),
    .read_enable  (result_read),
    .read_address (result_read_word),
    .read_data    (result_read_data),
    .write_enable (result_write),
    .write_address(result_write_word),
    .write_data   (result_write_data)
  );

  // ---------------------------------------------------------------------------
  // Estimator and weight port
  // ---------------------------------------------------------------------------
  estimator u_estimator (
    .clk               (clk_quarter),
    .rst               (rst_quarter),
    .smooth_shift      (core_config.smooth_shift),
    .result_valid      (result_valid),
    .result_acknowledge(result_acknowledge),
    .result_zero       (result_zero),
    .result_vector     (result_vector),
    .result_read       (result_read),
    .result_word       (result_read_word),
    .result_data       (result_read_data),
    .wt_valid          (wt_valid),
    .wt_chain          (wt_chain),
    .wt_gain           (wt_gain),
    .wt_angle          (wt_angle),
    .wt_delay          (wt_delay),
    .estimate_errors   (core_status.estimate_errors),
    .estimates         (core_status.estimates),
    .busy              (core_status.estimator_busy)
  );

  // ---------------------------------------------------------------------------
  // Scan ports, stitched in layout
  // ---------------------------------------------------------------------------
  assign scan_out      = '0;
  assign scan_ring_out = 1'b0;

  // ---------------------------------------------------------------------------
  // Checks across units
  // ---------------------------------------------------------------------------
  // A core reset clears the array from clk_ref edge 3, the engine by edge 8
  // and the estimator by edge 14 (Specification, section 2.4). The engine's
  // matrix and the estimator's result may therefore fall while the unit that
  // reads them still runs, so these hold only while rst_ref is low.
  engine_matrix_held: assert property (
    @(posedge clk_half) disable iff (rst_half || rst_ref)
    !(u_engine.busy && !matrix_ready));

  estimator_result_held: assert property (
    @(posedge clk_quarter) disable iff (rst_quarter || rst_ref)
    !(u_estimator.working && !result_valid
      && u_estimator.state != u_estimator.STATE_WRITE
      && u_estimator.state != u_estimator.STATE_FINISH));

endmodule
