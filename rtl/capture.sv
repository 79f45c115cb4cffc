// ============================================================================
// capture.sv : tap beat assembly, block capture and power sum
// ============================================================================

module capture
  import rcal_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic [79:0]              tap_iq,
  input  logic                     tap_valid,
  input  logic [1:0]               tap_grp,

  input  logic [31:0]              threshold,
  input  logic [15:0]              offset,
  input  logic                     arm,
  input  logic                     buffer_full,
  output logic                     idle,

  output logic [SNAPSHOT_BITS-1:0] snapshot_data,
  output logic [7:0]               snapshot_address,
  output logic                     snapshot_write,
  output logic                     block_kept,

  output logic [15:0]              blocks_kept,
  output logic [15:0]              blocks_dropped,
  output logic [15:0]              beat_errors,
  output logic [31:0]              last_power
);

  localparam int BEAT_SAMPLES = 4;
  localparam int BEAT_BITS    = BEAT_SAMPLES * SAMPLE_PAIR;
  localparam int SQUARE_BITS  = 2 * SAMPLE_BITS - 1;
  localparam int BEAT_POWER_BITS = SQUARE_BITS + 3;
  localparam int SNAPSHOT_POWER_BITS = BEAT_POWER_BITS + 2;

  // ---------------------------------------------------------------------------
  // Tap input flops
  // ---------------------------------------------------------------------------
  // No reset or enable in front of these flops, because the tap input delay
  // leaves only 35% of clk_half for the path from the pins. A beat taken
  // while the domain was in reset is dropped one stage later instead.
  logic [BEAT_BITS-1:0] tap_iq_q;
  logic                 tap_valid_q;
  logic [1:0]           tap_grp_q;
  logic                 tap_in_reset;
  logic                 beat_valid;

  always_ff @(posedge clk) begin
    tap_iq_q     <= tap_iq;
    tap_valid_q  <= tap_valid;
    tap_grp_q    <= tap_grp;
    tap_in_reset <= rst;
  end

  assign beat_valid = tap_valid_q & ~tap_in_reset;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------
  logic [1:0] expected_group;
  logic       beat_match;
  logic       beat_error;
  logic       beat_accept;
  logic       beat_first;
  logic       snapshot_complete;

  assign beat_match        = beat_valid & (tap_grp_q == expected_group);
  assign beat_error        = beat_valid & (tap_grp_q != expected_group);
  assign beat_first        = beat_valid & (tap_grp_q == 2'd0);
  assign beat_accept       = beat_match | beat_first;
  assign snapshot_complete = beat_match & (tap_grp_q == 2'd3);

  // A beat out of order discards the partial snapshot. A group-0 beat then
  // starts the next one, any other group waits for group 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_group <= 2'd0;
      beat_errors    <= 16'd0;
    end else begin
      if (beat_accept) begin
        expected_group <= tap_grp_q + 2'd1;
      end else if (beat_error) begin
        expected_group <= 2'd0;
      end
      if (beat_error) begin
        beat_errors <= beat_errors + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot assembly
  // ---------------------------------------------------------------------------
  // The assembly register is the snapshot write data. A complete snapshot
  // stays unchanged for the cycle after its group-3 beat, because the next
  // beat can only overwrite slice 0 at the end of that cycle.
  logic [3:0][BEAT_BITS-1:0] assembly;

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      assembly[tap_grp_q] <= tap_iq_q;
    end
  end

  assign snapshot_data = assembly;

  // ---------------------------------------------------------------------------
  // Capture control
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  state_t      state;
  logic        arm_taken;
  logic [15:0] skip_count;
  logic [31:0] block_threshold;
  logic        block_error;
  logic [7:0]  write_address;
  logic        snapshot_counted;
  logic        snapshot_last;
  logic        sum_final;
  logic [31:0] block_sum;
  logic        block_keep;

  assign arm_taken        = (state == STATE_IDLE) & arm & ~buffer_full;
  assign snapshot_counted = (state == STATE_CAPTURE) & snapshot_complete & (skip_count == 16'd0);
  assign snapshot_last    = snapshot_counted & (write_address == 8'd255);
  assign block_keep       = (block_sum >= block_threshold) & ~block_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= STATE_IDLE;
      idle             <= 1'b1;
      skip_count       <= 16'd0;
      block_threshold  <= 32'd0;
      block_error      <= 1'b0;
      write_address    <= 8'd0;
      snapshot_write   <= 1'b0;
      snapshot_address <= 8'd0;
      block_kept       <= 1'b0;
      blocks_kept      <= 16'd0;
      blocks_dropped   <= 16'd0;
      last_power       <= 32'd0;
    end else begin
      snapshot_write <= 1'b0;
      block_kept     <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (arm_taken) begin
            state           <= STATE_CAPTURE;
            idle            <= 1'b0;
            skip_count      <= offset;
            block_threshold <= threshold;
            block_error     <= 1'b0;
            write_address   <= 8'd0;
          end
        end

        STATE_CAPTURE: begin
          if (beat_error) begin
            block_error <= 1'b1;
          end
          if (snapshot_complete && skip_count != 16'd0) begin
            skip_count <= skip_count - 16'd1;
          end
          if (snapshot_counted) begin
            snapshot_write   <= 1'b1;
            snapshot_address <= write_address;
            write_address    <= write_address + 8'd1;
          end
          if (snapshot_last) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (sum_final) begin
            state      <= STATE_FINISH;
            block_kept <= block_keep;
            last_power <= block_sum;
            if (block_keep) begin
              blocks_kept <= blocks_kept + 16'd1;
            end else begin
              blocks_dropped <= blocks_dropped + 16'd1;
            end
          end
        end

        STATE_FINISH: begin
          state <= STATE_IDLE;
          idle  <= 1'b1;
        end

        default: begin
          state <= STATE_IDLE;
          idle  <= 1'b1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Beat power
  // ---------------------------------------------------------------------------
  // Squares are registered per beat and summed one stage later. Each beat
  // carries its place in the snapshot and block down the pipeline.
  logic [2*BEAT_SAMPLES-1:0][SQUARE_BITS-1:0] squares;
  logic                                       square_valid;
  logic                                       square_first;
  logic                                       square_counted;
  logic                                       square_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid   <= 1'b0;
      square_first   <= 1'b0;
      square_counted <= 1'b0;
      square_last    <= 1'b0;
    end else begin
      square_valid   <= beat_accept;
      square_first   <= beat_first;
      square_counted <= snapshot_counted;
      square_last    <= snapshot_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2 * BEAT_SAMPLES; k++) begin
      squares[k] <= SQUARE_BITS'($signed(tap_iq_q[k*SAMPLE_BITS +: SAMPLE_BITS])
                                 * $signed(tap_iq_q[k*SAMPLE_BITS +: SAMPLE_BITS]));
    end
  end

  logic [BEAT_POWER_BITS-1:0] beat_power;
  logic                       beat_power_valid;
  logic                       beat_power_first;
  logic                       beat_power_counted;
  logic                       beat_power_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_power_valid   <= 1'b0;
      beat_power_first   <= 1'b0;
      beat_power_counted <= 1'b0;
      beat_power_last    <= 1'b0;
    end else begin
      beat_power_valid   <= square_valid;
      beat_power_first   <= square_first;
      beat_power_counted <= square_counted;
      beat_power_last    <= square_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_power <= BEAT_POWER_BITS'(squares[0]) + BEAT_POWER_BITS'(squares[1])
                + BEAT_POWER_BITS'(squares[2]) + BEAT_POWER_BITS'(squares[3])
                + BEAT_POWER_BITS'(squares[4]) + BEAT_POWER_BITS'(squares[5])
                + BEAT_POWER_BITS'(squares[6]) + BEAT_POWER_BITS'(squares[7]);
  end

  // ---------------------------------------------------------------------------
  // Snapshot and block power
  // ---------------------------------------------------------------------------
  // A group-0 beat restarts the snapshot sum, so beats of a discarded
  // snapshot never reach the block sum.
  logic [SNAPSHOT_POWER_BITS-1:0] snapshot_power;
  logic [SNAPSHOT_POWER_BITS-1:0] snapshot_base;
  logic                           snapshot_power_counted;
  logic                           snapshot_power_last;

  assign snapshot_base = beat_power_first ? '0 : snapshot_power;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_power         <= '0;
      snapshot_power_counted <= 1'b0;
      snapshot_power_last    <= 1'b0;
    end else begin
      if (beat_power_valid) begin
        snapshot_power <= snapshot_base + SNAPSHOT_POWER_BITS'(beat_power);
      end
      snapshot_power_counted <= beat_power_valid & beat_power_counted;
      snapshot_power_last    <= beat_power_valid & beat_power_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_sum <= 32'd0;
      sum_final <= 1'b0;
    end else begin
      if (arm_taken) begin
        block_sum <= 32'd0;
      end else if (snapshot_power_counted) begin
        block_sum <= block_sum + 32'(snapshot_power);
      end
      sum_final <= snapshot_power_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-off checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(block_kept && idle));
      assert (!(snapshot_write && idle));
      assert (!(sum_final && state != STATE_DRAIN));
      assert (!(arm_taken && (snapshot_power_counted || sum_final)));
    end
  end

endmodule
