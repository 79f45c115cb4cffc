// ============================================================================
// corr_array.sv : correlation array, snapshot window and pair walk
// ============================================================================

module corr_array
  import rcal_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     half_edge,

  input  logic                     buffer_full,
  output logic                     buffer_release,
  output logic                     buffer_read,
  output logic [7:0]               buffer_address,
  input  logic [SNAPSHOT_BITS-1:0] buffer_data,

  output logic                     matrix_ready,
  input  logic                     matrix_release,

  input  logic                     engine_read,
  input  logic [2:0]               engine_lane,
  input  logic [5:0]               engine_word,
  output logic [LANES-1:0][63:0]   engine_read_data,

  output logic [15:0]              absorb_cycles
);

  localparam int PAIR_CYCLES = 2 * LANE_WORDS;
  localparam int LAST_PAIR   = SNAPSHOTS / 2 - 1;
  localparam int DRAIN       = 5;

  // ---------------------------------------------------------------------------
  // Absorb control
  // ---------------------------------------------------------------------------
  logic       absorbing;
  logic       start;
  logic       walk_active;
  logic       prologue;
  logic [6:0] pair;
  logic [6:0] position;
  logic       walk_end;
  logic [2:0] drain;

  assign start    = buffer_full && !absorbing && !matrix_ready && !matrix_release;
  assign walk_end = position == 7'(PAIR_CYCLES - 1) && pair == 7'(LAST_PAIR) && !prologue;

  // The walk starts two positions before pair 0 so that the generic
  // end-of-pair reads fetch snapshots 0 and 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      absorbing      <= 1'b0;
      walk_active    <= 1'b0;
      prologue       <= 1'b0;
      pair           <= '0;
      position       <= '0;
      drain          <= '0;
      buffer_release <= 1'b0;
    end else begin
      buffer_release <= drain == 3'd1;

      if (start) begin
        absorbing   <= 1'b1;
        walk_active <= 1'b1;
        prologue    <= 1'b1;
        pair        <= 7'(LAST_PAIR);
        position    <= 7'(PAIR_CYCLES - 2);
      end else if (walk_active) begin
        if (position == 7'(PAIR_CYCLES - 1)) begin
          position <= '0;
          pair     <= pair + 7'd1;
          prologue <= 1'b0;
        end else begin
          position <= position + 7'd1;
        end
        if (walk_end) begin
          walk_active <= 1'b0;
        end
      end

      if (walk_active && walk_end) begin
        drain <= 3'(DRAIN);
      end else if (drain != '0) begin
        drain <= drain - 3'd1;
      end

      if (buffer_release) begin
        absorbing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Absorb time
  // ---------------------------------------------------------------------------
  logic [15:0] absorb_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      absorb_count  <= '0;
      absorb_cycles <= '0;
    end else begin
      if (start) begin
        absorb_count <= 16'd1;
      end else if (absorbing && absorb_count != 16'hFFFF) begin
        absorb_count <= absorb_count + 16'd1;
      end
      if (buffer_release) begin
        absorb_cycles <= absorb_count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Matrix hand-off to the engine
  // ---------------------------------------------------------------------------
  // Four-phase: ready rises after the last register file write, falls when
  // the engine's release level is seen, and the next absorb waits for the
  // release to fall.
  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_ready <= 1'b0;
    end else if (buffer_release) begin
      matrix_ready <= 1'b1;
    end else if (matrix_release) begin
      matrix_ready <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  // The next pair's two snapshots are read in the last two positions of a
  // pair. Address {pair + 1, position[0]} wraps to 0 in the prologue.
  logic load_valid;
  logic load_odd;
  logic load_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read    <= 1'b0;
      buffer_address <= '0;
      load_valid     <= 1'b0;
      load_odd       <= 1'b0;
      load_first     <= 1'b0;
    end else begin
      buffer_read    <= walk_active && position >= 7'(PAIR_CYCLES - 2)
                        && (prologue || pair != 7'(LAST_PAIR));
      buffer_address <= {pair + 7'd1, position[0]};
      load_valid     <= buffer_read;
      load_odd       <= buffer_address[0];
      load_first     <= buffer_address == 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot window
  // ---------------------------------------------------------------------------
  // Slots hold snapshots 2m-1, 2m and 2m+1. A first product uses only the
  // oldest and even slots and a second product only the even and odd slots,
  // so the oldest and even slots are reloaded after the last first product
  // of a pair and the odd slot after the first product of the next pair.
  logic [SNAPSHOT_BITS-1:0] oldest_slot;
  logic [SNAPSHOT_BITS-1:0] even_slot;
  logic [SNAPSHOT_BITS-1:0] odd_slot;
  logic                     view_step;
  logic [SNAPSHOT_BITS-1:0] current_view;
  logic [SNAPSHOT_BITS-1:0] previous_view;

  always_ff @(posedge clk) begin
    if (load_valid && !load_odd) begin
      even_slot   <= buffer_data;
      oldest_slot <= load_first ? '0 : odd_slot;
    end
    if (load_valid && load_odd) begin
      odd_slot <= buffer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      view_step <= 1'b0;
    else
      view_step <= position[0];
  end

  assign current_view  = view_step ? odd_slot : even_slot;
  assign previous_view = view_step ? even_slot : oldest_slot;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // Engine read latency: an address launched on clk_half edge k is read on
  // the clk_ref edge in the middle of that clk_half period, and the lane
  // loads engine_read_data on the clk_ref edge of clk_half edge k+1. The data
  // then holds until the lane's next read, at least through clk_half edge
  // k+2, where the engine's capture register takes it.
  logic       walk_valid;
  logic       walk_first;
  logic [5:0] walk_word;

  assign walk_valid = walk_active && !prologue;
  assign walk_first = pair == 7'd0;
  assign walk_word  = position[6:1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    corr_lane #(
      .INDEX(lane)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .half_edge    (half_edge),
      .walk_valid   (walk_valid),
      .walk_step    (position[0]),
      .walk_first   (walk_first),
      .walk_word    (walk_word),
      .current_view (current_view),
      .previous_view(previous_view),
      .absorbing    (absorbing),
      .engine_read  (engine_read),
      .engine_lane  (engine_lane),
      .engine_word  (engine_word),
      .read_data    (engine_read_data[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(engine_read && absorbing));
      assert (!(matrix_release && absorbing));
      assert (!buffer_release || buffer_full);
      assert (!buffer_read || buffer_full);
    end
  end

endmodule
