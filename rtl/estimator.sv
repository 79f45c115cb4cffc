// ============================================================================
// estimator.sv : gain, phase and delay per chain, weight writes
// ============================================================================

module estimator
  import rcal_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [2:0]                        smooth_shift,

  input  logic                              result_valid,
  output logic                              result_acknowledge,
  input  logic                              result_zero,
  input  logic [CHAINS-1:0][2*VEC_BITS-1:0] result_vector,
  output logic                              result_read,
  output logic [5:0]                        result_word,
  input  logic [2*ACC_BITS-1:0]             result_data,

  output logic                              wt_valid,
  output logic [3:0]                        wt_chain,
  output logic [GAIN_BITS-1:0]              wt_gain,
  output logic [ANGLE_BITS-1:0]             wt_angle,
  output logic [DELAY_BITS-1:0]             wt_delay,

  output logic [15:0]                       estimate_errors,
  output logic [15:0]                       estimates,
  output logic                              busy
);

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------
  localparam int DATA_BITS        = 36;
  localparam int SPAN_BITS        = 38;
  localparam int GAIN_STATE_BITS  = GAIN_BITS + SMOOTH_FRACTION;
  localparam int PHASE_STATE_BITS = ANGLE_BITS + SMOOTH_FRACTION;
  localparam int DELAY_STATE_BITS = DELAY_BITS + SMOOTH_FRACTION;
  localparam int SMOOTHED         = CHAINS - 1;

  localparam logic [GAIN_BITS-1:0]  GAIN_ONE  = GAIN_BITS'(1024);
  localparam logic [GAIN_BITS-1:0]  GAIN_MAX  = '1;
  localparam logic [DELAY_BITS-1:0] DELAY_MAX = DELAY_BITS'(255);
  localparam logic [DELAY_BITS-1:0] DELAY_MIN = DELAY_BITS'(-256);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FETCH_REAL,
    STATE_FETCH_IMAG,
    STATE_CORDIC,
    STATE_CHECK,
    STATE_TERMS,
    STATE_SPAN,
    STATE_DELAY,
    STATE_DIVIDE,
    STATE_DIFFERENCE,
    STATE_APPLY,
    STATE_FINISH,
    STATE_WRITE
  } state_t;

  typedef enum logic [1:0] {
    SOURCE_VECTOR,
    SOURCE_MINUS,
    SOURCE_ZERO,
    SOURCE_PLUS
  } source_t;

  typedef struct packed {
    logic                               gain_empty;
    logic                               phase_empty;
    logic                               delay_empty;
    logic [GAIN_STATE_BITS-1:0]         gain;
    logic [PHASE_STATE_BITS-1:0]        phase;
    logic signed [DELAY_STATE_BITS-1:0] delay;
  } smooth_t;

  localparam smooth_t SMOOTH_RESET = {
    1'b1,
    1'b1,
    1'b1,
    GAIN_STATE_BITS'(1024 << SMOOTH_FRACTION),
    PHASE_STATE_BITS'(0),
    DELAY_STATE_BITS'(0)
  };

  state_t  state;
  source_t source;
  logic [3:0] chain;
  logic [3:0] write_index;
  logic       working;
  logic       block_error;
  logic       delay_error;

  // ---------------------------------------------------------------------------
  // Operand fetch
  // ---------------------------------------------------------------------------
  // Real and imaginary parts are taken on two cycles. A lag correlation
  // comes from the result file, which holds its output between reads.
  logic                 fetch_imag;
  logic [ACC_BITS-1:0]  operand_word;
  logic [VEC_BITS-1:0]  vector_half;
  logic [DATA_BITS-1:0] operand_x;
  logic [DATA_BITS-1:0] operand_y;

  assign fetch_imag  = state == STATE_FETCH_IMAG;

  always_comb begin
    vector_half = fetch_imag ? result_vector[chain][2*VEC_BITS-1:VEC_BITS]
                             : result_vector[chain][VEC_BITS-1:0];
    if (source == SOURCE_VECTOR) begin
      operand_word = ACC_BITS'(signed'(vector_half));
    end else begin
      operand_word = fetch_imag ? result_data[2*ACC_BITS-1:ACC_BITS] : result_data[ACC_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_FETCH_REAL) begin
      operand_x <= DATA_BITS'(signed'(operand_word));
    end
    if (state == STATE_FETCH_IMAG) begin
      operand_y <= DATA_BITS'(signed'(operand_word));
    end
  end

  // ---------------------------------------------------------------------------
  // CORDIC and divider
  // ---------------------------------------------------------------------------
  logic                 cordic_start;
  logic                 cordic_done;
  logic [DATA_BITS-1:0] magnitude;
  logic [15:0]          angle;

  cordic_vector u_cordic (
    .clk      (clk),
    .rst      (rst),
    .start    (cordic_start),
    .x_in     (operand_x),
    .y_in     (operand_y),
    .done     (cordic_done),
    .magnitude(magnitude),
    .angle    (angle)
  );

  logic                   divide_start;
  logic [41:0]            divide_numerator;
  logic [DATA_BITS-1:0]   divide_denominator;
  logic [GAIN_BITS-1:0]   divide_limit;
  logic                   divide_busy;
  logic                   divide_done;
  logic [GAIN_BITS-1:0]   quotient;

  seq_divider #(
    .NUMERATOR_BITS  (42),
    .DENOMINATOR_BITS(DATA_BITS),
    .QUOTIENT_BITS   (GAIN_BITS)
  ) u_divider (
    .clk        (clk),
    .rst        (rst),
    .start      (divide_start),
    .numerator  (divide_numerator),
    .denominator(divide_denominator),
    .limit      (divide_limit),
    .busy       (divide_busy),
    .done       (divide_done),
    .quotient   (quotient)
  );

  // ---------------------------------------------------------------------------
  // Result file read port
  // ---------------------------------------------------------------------------
  // The next lag correlation of a chain is read as the CORDIC run before it
  // ends, so the word is on the file's output in the fetch that follows.
  // Words follow the engine's result pass: lag zero, lag minus, lag plus.
  assign result_read = state == STATE_CORDIC && cordic_done && chain != '0 && source != SOURCE_PLUS;

  always_comb begin
    case (source)
      SOURCE_VECTOR: result_word = {2'd1, chain};
      SOURCE_MINUS:  result_word = {2'd0, chain};
      default:       result_word = {2'd2, chain};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Block sequence
  // ---------------------------------------------------------------------------
  logic [DATA_BITS-1:0]        reference_magnitude;
  logic [15:0]                 reference_angle;
  logic [DATA_BITS-1:0]        magnitude_minus;
  logic [DATA_BITS-1:0]        magnitude_zero;
  logic [DATA_BITS-1:0]        magnitude_plus;
  logic signed [SPAN_BITS-1:0] peak_offset;
  logic signed [SPAN_BITS-1:0] half_span;
  logic signed [SPAN_BITS-1:0] span;
  logic [33:0]                 offset_size;
  logic                        gain_pending;
  logic [GAIN_BITS-1:0]        gain_estimate;
  logic [ANGLE_BITS-1:0]       phase_estimate;
  logic [DELAY_BITS-1:0]       delay_estimate;
  logic [15:0]                 angle_difference;
  logic [16:0]                 angle_rounded;
  logic                        set_acknowledge;

  assign angle_difference = angle - reference_angle;
  assign set_acknowledge  = state == STATE_FINISH;
  assign angle_rounded    = {1'b0, angle_difference} + 17'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= STATE_IDLE;
      source          <= SOURCE_VECTOR;
      chain           <= '0;
      write_index     <= '0;
      working         <= 1'b0;
      block_error     <= 1'b0;
      delay_error     <= 1'b0;
      cordic_start    <= 1'b0;
      divide_start    <= 1'b0;
      gain_pending    <= 1'b0;
      estimate_errors <= '0;
      estimates       <= '0;
    end else begin
      cordic_start    <= 1'b0;
      divide_start    <= 1'b0;

      if (divide_done && gain_pending) begin
        gain_pending <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (result_valid && !result_acknowledge) begin
            working     <= 1'b1;
            chain       <= '0;
            source      <= SOURCE_VECTOR;
            block_error <= result_zero;
            state       <= result_zero ? STATE_FINISH : STATE_FETCH_REAL;
          end
        end

        STATE_FETCH_REAL: begin
          state <= STATE_FETCH_IMAG;
        end

        STATE_FETCH_IMAG: begin
          cordic_start <= 1'b1;
          state        <= STATE_CORDIC;
        end

        STATE_CORDIC: begin
          if (cordic_done) begin
            if (chain == '0) begin
              state <= STATE_CHECK;
            end else begin
              case (source)
                SOURCE_VECTOR: begin
                  divide_start <= 1'b1;
                  gain_pending <= 1'b1;
                  source       <= SOURCE_MINUS;
                  state        <= STATE_FETCH_REAL;
                end
                SOURCE_MINUS: begin
                  source <= SOURCE_ZERO;
                  state  <= STATE_FETCH_REAL;
                end
                SOURCE_ZERO: begin
                  source <= SOURCE_PLUS;
                  state  <= STATE_FETCH_REAL;
                end
                default: begin
                  state <= STATE_TERMS;
                end
              endcase
            end
          end
        end

        STATE_CHECK: begin
          if (reference_magnitude == '0) begin
            block_error <= 1'b1;
            state       <= STATE_FINISH;
          end else begin
            chain  <= 4'd1;
            source <= SOURCE_VECTOR;
            state  <= STATE_FETCH_REAL;
          end
        end

        STATE_TERMS: begin
          state <= STATE_SPAN;
        end

        STATE_SPAN: begin
          state <= STATE_DELAY;
        end

        STATE_DELAY: begin
          if (!gain_pending) begin
            delay_error <= (span <= 0) && (peak_offset == 0);
            if (span > 0) begin
              divide_start <= 1'b1;
              state        <= STATE_DIVIDE;
            end else begin
              state <= STATE_DIFFERENCE;
            end
          end
        end

        STATE_DIVIDE: begin
          if (divide_done) begin
            state <= STATE_DIFFERENCE;
          end
        end

        STATE_DIFFERENCE: begin
          state <= STATE_APPLY;
        end

        STATE_APPLY: begin
          if (delay_error) begin
            estimate_errors <= estimate_errors + 16'd1;
          end
          if (chain == 4'(CHAINS - 1)) begin
            state <= STATE_FINISH;
          end else begin
            chain  <= chain + 4'd1;
            source <= SOURCE_VECTOR;
            state  <= STATE_FETCH_REAL;
          end
        end

        STATE_FINISH: begin
          write_index     <= '0;
          if (block_error) begin
            estimate_errors <= estimate_errors + 16'd1;
            working         <= 1'b0;
            state           <= STATE_IDLE;
          end else begin
            state <= STATE_WRITE;
          end
        end

        STATE_WRITE: begin
          write_index <= write_index + 4'd1;
          if (write_index == 4'(CHAINS - 1)) begin
            estimates <= estimates + 16'd1;
            working   <= 1'b0;
            state     <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Result handshake
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      result_acknowledge <= 1'b0;
    end else if (set_acknowledge) begin
      result_acknowledge <= 1'b1;
    end else if (!result_valid) begin
      result_acknowledge <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Magnitudes, estimates and delay terms
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == STATE_CORDIC && cordic_done) begin
      if (chain == '0) begin
        reference_magnitude <= magnitude;
        reference_angle     <= angle;
      end else begin
        case (source)
          SOURCE_VECTOR: phase_estimate  <= angle_rounded[15:4];
          SOURCE_MINUS:  magnitude_minus <= magnitude;
          SOURCE_ZERO:   magnitude_zero  <= magnitude;
          default:       magnitude_plus  <= magnitude;
        endcase
      end
    end

    if (state == STATE_TERMS) begin
      peak_offset <= SPAN_BITS'(magnitude_plus) - SPAN_BITS'(magnitude_minus);
      half_span   <= SPAN_BITS'({magnitude_zero, 1'b0}) - SPAN_BITS'(magnitude_minus);
    end

    if (state == STATE_SPAN) begin
      span        <= (half_span - SPAN_BITS'(magnitude_plus)) <<< 1;
      offset_size <= peak_offset[SPAN_BITS-1] ? 34'(-peak_offset) : 34'(peak_offset);
    end

    if (divide_done && gain_pending) begin
      gain_estimate <= quotient;
    end

    if (state == STATE_DELAY && span <= 0) begin
      delay_estimate <= peak_offset[SPAN_BITS-1] ? DELAY_MIN : DELAY_MAX;
    end

    if (state == STATE_DIVIDE && divide_done) begin
      if (peak_offset[SPAN_BITS-1]) begin
        delay_estimate <= DELAY_BITS'(-quotient);
      end else begin
        delay_estimate <= (quotient > GAIN_BITS'(255)) ? DELAY_MAX : DELAY_BITS'(quotient);
      end
    end
  end

  // The gain division starts on the CORDIC result, the delay division from
  // the registered terms.
  always_comb begin
    if (gain_pending) begin
      divide_numerator   = {magnitude[31:0], 10'd0};
      divide_denominator = reference_magnitude;
      divide_limit       = GAIN_MAX;
    end else begin
      divide_numerator   = {offset_size, 8'd0};
      divide_denominator = DATA_BITS'(span);
      divide_limit       = GAIN_BITS'(256);
    end
  end

  // ---------------------------------------------------------------------------
  // Smoothing state, one ring entry per chain 1 to 15
  // ---------------------------------------------------------------------------
  // ring[0] is the chain being updated or written. The ring turns once per
  // update and once per write, so both walks end where they began.
  smooth_t ring [SMOOTHED];
  smooth_t updated;
  logic [2:0]                            shift;
  logic [GAIN_STATE_BITS-1:0]            gain_target;
  logic [PHASE_STATE_BITS-1:0]           phase_target;
  logic signed [DELAY_STATE_BITS-1:0]    delay_target;
  logic signed [GAIN_STATE_BITS:0]       gain_step;
  logic signed [PHASE_STATE_BITS-1:0]    phase_step;
  logic signed [DELAY_STATE_BITS:0]      delay_step;
  logic signed [GAIN_STATE_BITS:0]       gain_move;
  logic signed [PHASE_STATE_BITS-1:0]    phase_move;
  logic signed [DELAY_STATE_BITS:0]      delay_move;
  logic                                  turn;

  assign gain_target  = {gain_estimate, 7'd0};
  assign phase_target = {phase_estimate, 7'd0};
  assign delay_target = {delay_estimate, 7'd0};

  always_ff @(posedge clk) begin
    if (state == STATE_DIFFERENCE) begin
      shift      <= smooth_shift;
      gain_step  <= (GAIN_STATE_BITS+1)'(gain_target) - (GAIN_STATE_BITS+1)'(ring[0].gain);
      phase_step <= phase_target - ring[0].phase;
      delay_step <= (DELAY_STATE_BITS+1)'(delay_target) - (DELAY_STATE_BITS+1)'(ring[0].delay);
    end
  end

  assign gain_move  = gain_step >>> shift;
  assign phase_move = phase_step >>> shift;
  assign delay_move = delay_step >>> shift;

  always_comb begin
    updated             = ring[0];
    updated.gain_empty  = 1'b0;
    updated.phase_empty = 1'b0;
    updated.gain        = ring[0].gain_empty ? gain_target
                        : ring[0].gain + GAIN_STATE_BITS'(gain_move);
    updated.phase       = ring[0].phase_empty ? phase_target
                        : ring[0].phase + phase_move;
    if (!delay_error) begin
      updated.delay_empty = 1'b0;
      updated.delay       = ring[0].delay_empty ? delay_target
                          : ring[0].delay + DELAY_STATE_BITS'(delay_move);
    end
  end

  assign turn = state == STATE_APPLY || (state == STATE_WRITE && write_index != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SMOOTHED; k++) begin
        ring[k] <= SMOOTH_RESET;
      end
    end else if (turn) begin
      for (int k = 0; k < SMOOTHED - 1; k++) begin
        ring[k] <= ring[k+1];
      end
      ring[SMOOTHED-1] <= (state == STATE_APPLY) ? updated : ring[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Weight port
  // ---------------------------------------------------------------------------
  logic [GAIN_STATE_BITS:0]          gain_rounded;
  logic [PHASE_STATE_BITS-1:0]       phase_rounded;
  logic signed [DELAY_STATE_BITS:0]  delay_rounded;
  logic signed [DELAY_STATE_BITS-7:0] delay_whole;
  logic [GAIN_BITS-1:0]              port_gain;
  logic [DELAY_BITS-1:0]             port_delay;

  assign gain_rounded  = (GAIN_STATE_BITS+1)'(ring[0].gain) + (GAIN_STATE_BITS+1)'(64);
  assign phase_rounded = ring[0].phase + PHASE_STATE_BITS'(64);
  assign delay_rounded = (DELAY_STATE_BITS+1)'(ring[0].delay) + (DELAY_STATE_BITS+1)'(64);
  assign delay_whole   = delay_rounded[DELAY_STATE_BITS:7];

  always_comb begin
    port_gain = gain_rounded[GAIN_STATE_BITS] ? GAIN_MAX : gain_rounded[GAIN_STATE_BITS-1:7];
    if (delay_whole > 10'sd255) begin
      port_delay = DELAY_MAX;
    end else if (delay_whole < -10'sd256) begin
      port_delay = DELAY_MIN;
    end else begin
      port_delay = delay_whole[DELAY_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_valid <= 1'b0;
      wt_chain <= '0;
      wt_gain  <= '0;
      wt_angle <= '0;
      wt_delay <= '0;
    end else begin
      wt_valid <= state == STATE_WRITE;
      if (state == STATE_WRITE) begin
        wt_chain <= write_index;
        if (write_index == '0) begin
          wt_gain  <= GAIN_ONE;
          wt_angle <= '0;
          wt_delay <= '0;
        end else begin
          wt_gain  <= port_gain;
          wt_angle <= phase_rounded[PHASE_STATE_BITS-1:7];
          wt_delay <= port_delay;
        end
      end
    end
  end

  // The last write is still on the port for one cycle after the walk ends.
  assign busy = working || wt_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(divide_start && divide_busy));
    end
  end

endmodule
