// ============================================================================
// capture_buffer.sv : snapshot buffer, write register and arm flag
// ============================================================================

module capture_buffer
  import rcal_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     half_edge,

  input  logic                     slot_strobe,
  input  logic                     enable,
  input  logic                     config_valid,
  input  logic                     capture_idle,
  output logic                     arm,

  input  logic [SNAPSHOT_BITS-1:0] snapshot_data,
  input  logic [7:0]               snapshot_address,
  input  logic                     snapshot_write,
  input  logic                     block_kept,
  output logic                     full,
  input  logic                     release_buffer,

  input  logic                     read,
  input  logic [7:0]               read_address,
  output logic [SNAPSHOT_BITS-1:0] read_data
);

  // ---------------------------------------------------------------------------
  // Slot strobe and arm flag
  // ---------------------------------------------------------------------------
  logic strobe_sample;
  logic strobe_previous;
  logic strobe_rise;

  assign strobe_rise = strobe_sample && !strobe_previous;

  // The flag is a level held until the capture shows that it has taken it.
  // A strobe that meets a busy capture or a full buffer is discarded.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_sample   <= 1'b0;
      strobe_previous <= 1'b0;
      arm             <= 1'b0;
    end else begin
      strobe_sample   <= slot_strobe;
      strobe_previous <= strobe_sample;
      if (strobe_rise && capture_idle && !full && enable && config_valid) begin
        arm <= 1'b1;
      end else if (!capture_idle) begin
        arm <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer full
  // ---------------------------------------------------------------------------
  // block_kept is held for a whole clk_half period and taken in its first
  // clk_ref cycle. The capture keeps idle low through that period, so full is
  // set before any strobe can see the capture idle again.
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
    end else if (block_kept && !half_edge) begin
      full <= 1'b1;
    end else if (release_buffer) begin
      full <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot write register
  // ---------------------------------------------------------------------------
  // Loaded on the clk_ref edge in the middle of the clk_half period that
  // holds snapshot_write, so each snapshot is written exactly once.
  logic                     write_valid;
  logic [7:0]               write_address;
  logic [SNAPSHOT_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= snapshot_write && !half_edge;
  end

  always_ff @(posedge clk) begin
    if (snapshot_write && !half_edge) begin
      write_address <= snapshot_address;
      write_data    <= snapshot_data;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM slices
  // ---------------------------------------------------------------------------
  // Writes come only while the buffer is free and reads only while it is
  // full, so the two never meet. Read data follows a read by one cycle.
  logic       sram_enable;
  logic [7:0] sram_address;

  assign sram_enable  = write_valid || read;
  assign sram_address = write_valid ? write_address : read_address;

  for (genvar slice = 0; slice < BUFFER_SLICES; slice++) begin : g_slice
    sram_256x64 u_sram (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (sram_enable),
      .write_enable(write_valid),
      .address     (sram_address),
      .write_data  (write_data[64*slice +: 64]),
      .read_data   (read_data[64*slice +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && read));
      assert (!write_valid || (snapshot_write && half_edge));
      assert (!(block_kept && capture_idle));
      assert (!(block_kept && release_buffer));
      assert (!release_buffer || full);
    end
  end

endmodule
