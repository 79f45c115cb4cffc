// ============================================================================
// power_engine.sv : power iteration on the covariance matrix
// ============================================================================

module power_engine
  import rcal_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              matrix_ready,
  output logic                              matrix_release,
  output logic                              read,
  output logic [2:0]                        lane,
  output logic [5:0]                        word,
  input  logic [LANES-1:0][63:0]            read_data,

  output logic                              result_valid,
  input  logic                              result_acknowledge,
  output logic                              result_zero,
  output logic [CHAINS-1:0][2*VEC_BITS-1:0] result_vector,
  output logic                              result_write,
  output logic [5:0]                        result_word,
  output logic [2*ACC_BITS-1:0]             result_data,
  output logic                              busy
);

  // ---------------------------------------------------------------------------
  // Sizes and tables
  // ---------------------------------------------------------------------------
  // A read launched on edge k is captured on edge k + READ_LATENCY. The lane
  // loads its read register on edge k + 1 and holds it through edge k + 2.
  localparam int READ_LATENCY = 2;
  localparam int GAP_CYCLES   = (READ_LATENCY + 3 > 5) ? READ_LATENCY + 3 : 5;
  localparam int SUM_BITS     = 2 * VEC_BITS + 1;
  localparam int WIDE_BITS    = 42;
  localparam int RESULT_OPS   = 3 * CHAINS;

  localparam logic signed [VEC_BITS-1:0] START_VALUE = VEC_BITS'(1 << 16);

  function automatic logic [CHAINS*8-1:0] build_row_base();
    logic [CHAINS*8-1:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < CHAINS; i++) begin
      table_bits[i*8 +: 8] = 8'(16 * i - i * (i - 1) / 2);
    end
    return table_bits;
  endfunction

  // {word, lane} of every entry number
  function automatic logic [256*9-1:0] build_location();
    logic [256*9-1:0] table_bits;
    table_bits = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      table_bits[e*9 +: 9] = {6'(e / LANES), 3'(e % LANES)};
    end
    return table_bits;
  endfunction

  localparam logic [CHAINS*8-1:0] ROW_BASE = build_row_base();
  localparam logic [256*9-1:0]    LOCATION = build_location();

  function automatic logic [5:0] bit_length(input logic [40:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 41; b++) begin
      if (value[b]) length = 6'(b + 1);
    end
    return length;
  endfunction

  typedef enum logic [1:0] {
    PASS_DIAGONAL,
    PASS_ITERATION,
    PASS_RESULT
  } pass_t;

  typedef struct packed {
    logic       diagonal;
    logic       multiply;
    logic       result;
    logic       advance;
    logic       load;
    logic       start;
    logic       first;
    logic       last;
    logic       last_row;
    logic       conjugate;
    logic [5:0] index;
    logic [2:0] lane;
  } operation_t;

  // ---------------------------------------------------------------------------
  // Matrix and result handshakes
  // ---------------------------------------------------------------------------
  logic take;
  logic sequence_active;
  logic sequence_done;

  assign take = matrix_ready && !matrix_release && !busy
                && !result_valid && !result_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy           <= 1'b0;
      matrix_release <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (sequence_done) begin
        busy <= 1'b0;
      end

      if (sequence_done) begin
        matrix_release <= 1'b1;
      end else if (!matrix_ready) begin
        matrix_release <= 1'b0;
      end

      if (sequence_done) begin
        result_valid <= 1'b1;
      end else if (result_acknowledge) begin
        result_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------
  pass_t      pass;
  logic [7:0] step;
  logic [2:0] iteration;
  logic       in_gap;
  logic [2:0] gap_count;
  logic       pass_last;
  logic       zero_block;

  always_comb begin
    case (pass)
      PASS_DIAGONAL:  pass_last = step == 8'(CHAINS - 1);
      PASS_ITERATION: pass_last = step == 8'(CHAINS * CHAINS - 1);
      default:        pass_last = step == 8'(RESULT_OPS - 1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_active <= 1'b0;
      sequence_done   <= 1'b0;
      pass            <= PASS_DIAGONAL;
      step            <= '0;
      iteration       <= '0;
      in_gap          <= 1'b0;
      gap_count       <= '0;
    end else begin
      sequence_done <= 1'b0;
      if (take) begin
        sequence_active <= 1'b1;
        pass            <= PASS_DIAGONAL;
        step            <= '0;
        iteration       <= '0;
        in_gap          <= 1'b0;
      end else if (sequence_active && !in_gap) begin
        step <= step + 8'd1;
        if (pass_last) begin
          in_gap    <= 1'b1;
          gap_count <= 3'(GAP_CYCLES - 1);
        end
      end else if (sequence_active && gap_count != '0) begin
        gap_count <= gap_count - 3'd1;
      end else if (sequence_active) begin
        in_gap <= 1'b0;
        step   <= '0;
        case (pass)
          PASS_DIAGONAL: begin
            pass <= zero_block ? PASS_RESULT : PASS_ITERATION;
          end
          PASS_ITERATION: begin
            iteration <= iteration + 3'd1;
            if (iteration == 3'(ITERATIONS - 1)) begin
              pass <= PASS_RESULT;
            end
          end
          default: begin
            sequence_active <= 1'b0;
            sequence_done   <= 1'b1;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation decode
  // ---------------------------------------------------------------------------
  logic [3:0] row;
  logic [3:0] column;
  logic [3:0] low_index;
  logic [3:0] high_index;
  logic [7:0] entry;
  logic [8:0] location;
  operation_t operation;

  assign row    = step[7:4];
  assign column = step[3:0];

  always_comb begin
    low_index  = (row < column) ? row : column;
    high_index = (row < column) ? column : row;

    case (pass)
      PASS_DIAGONAL:  entry = ROW_BASE[step[3:0]*8 +: 8];
      PASS_ITERATION: entry = ROW_BASE[low_index*8 +: 8] + 8'(high_index - low_index);
      default:        entry = (step < 8'(CHAINS)) ? step : step + 8'(COV_ENTRIES - CHAINS);
    endcase
    location = LOCATION[entry*9 +: 9];

    operation           = '0;
    operation.diagonal  = pass == PASS_DIAGONAL;
    operation.multiply  = pass == PASS_ITERATION;
    operation.result    = pass == PASS_RESULT;
    operation.lane      = location[2:0];
    operation.conjugate = row > column;
    operation.last_row  = row == 4'(CHAINS - 1);
    if (pass == PASS_ITERATION) begin
      operation.advance = 1'b1;
      operation.load    = row == '0;
      operation.start   = iteration == '0;
      operation.first   = column == '0;
      operation.last    = column == 4'(CHAINS - 1);
      operation.index   = {2'b00, column};
    end else begin
      operation.advance = pass == PASS_RESULT && step < 8'(CHAINS);
      operation.load    = pass == PASS_RESULT && step < 8'(CHAINS);
      operation.start   = zero_block;
      operation.first   = step == '0;
      operation.last    = pass_last;
      operation.index   = step[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Address registers
  // ---------------------------------------------------------------------------
  logic       issue;
  operation_t issued [READ_LATENCY];

  assign issue = sequence_active && !in_gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      read <= 1'b0;
      lane <= '0;
      word <= '0;
      for (int n = 0; n < READ_LATENCY; n++) begin
        issued[n] <= '0;
      end
    end else begin
      read      <= issue;
      lane      <= location[2:0];
      word      <= location[8:3];
      issued[0] <= issue ? operation : '0;
      for (int n = 1; n < READ_LATENCY; n++) begin
        issued[n] <= issued[n-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------
  operation_t  captured;
  logic [63:0] selected_data;
  logic [63:0] captured_data;

  always_comb begin
    selected_data = read_data[0];
    for (int l = 1; l < LANES; l++) begin
      if (issued[READ_LATENCY-1].lane == 3'(l)) begin
        selected_data = read_data[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= '0;
    end else begin
      captured <= issued[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    captured_data <= selected_data;
  end

  // ---------------------------------------------------------------------------
  // Diagonal scan and block exponent
  // ---------------------------------------------------------------------------
  logic signed [ACC_BITS-1:0] captured_real;
  logic signed [ACC_BITS-1:0] captured_imag;
  logic signed [ACC_BITS-1:0] diagonal_max;
  logic [4:0]                 block_shift;
  operation_t                 scaled;

  assign captured_real = captured_data[ACC_BITS-1:0];
  assign captured_imag = captured_data[2*ACC_BITS-1:ACC_BITS];

  always_ff @(posedge clk) begin
    if (captured.diagonal) begin
      if (captured.first || captured_real > diagonal_max) begin
        diagonal_max <= captured_real;
      end
    end
  end

  // A negative diagonal cannot come from the array, and is taken as zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_block  <= 1'b0;
      block_shift <= '0;
    end else if (scaled.diagonal && scaled.last) begin
      zero_block  <= (diagonal_max <= 0);
      block_shift <= (bit_length(41'(diagonal_max)) > 6'd16)
                     ? 5'(bit_length(41'(diagonal_max)) - 6'd16) : 5'd0;
    end
  end

  assign result_zero = zero_block;

  // ---------------------------------------------------------------------------
  // Entry scaling
  // ---------------------------------------------------------------------------
  // Truncation to 18 bits is exact because every entry of a covariance
  // lies within its largest diagonal.
  logic signed [VEC_BITS-1:0] entry_real;
  logic signed [VEC_BITS-1:0] entry_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled <= '0;
    end else begin
      scaled <= captured;
    end
  end

  always_ff @(posedge clk) begin
    entry_real <= VEC_BITS'(captured_real >>> block_shift);
    entry_imag <= VEC_BITS'(captured_imag >>> block_shift);
  end

  // ---------------------------------------------------------------------------
  // Vector ring and renormalize
  // ---------------------------------------------------------------------------
  // vector[0] is the operand of the entry in the scale register. In the first
  // row of each pass the ring takes the renormalized w, one component per
  // step, so the renormalize overlaps the first row.
  //
  // Each product c is kept as c >>> e with e = max(0, bitlen |c| - 17), the
  // part of c that the renormalize can still see. The block shift s is at
  // least bitlen |c|, so (c << 17) >>> s equals ((c >>> e) << 17) >>> (s - e)
  // in every bit.
  localparam int EXPONENT_BITS = 5;

  typedef struct packed {
    logic [EXPONENT_BITS-1:0]   exponent;
    logic signed [VEC_BITS-1:0] imag_part;
    logic signed [VEC_BITS-1:0] real_part;
  } product_t;

  logic [2*VEC_BITS-1:0]        vector [CHAINS];
  product_t                     product_sum [CHAINS];
  logic [5:0]                   norm_shift;
  logic [5:0]                   product_shift;
  logic [2*VEC_BITS-1:0]        fresh;
  logic signed [VEC_BITS+16:0]  widened_real;
  logic signed [VEC_BITS+16:0]  widened_imag;
  logic signed [VEC_BITS-1:0]   normal_real;
  logic signed [VEC_BITS-1:0]   normal_imag;
  logic                         row_done;

  assign product_shift = norm_shift - 6'(product_sum[0].exponent);
  assign widened_real  = {product_sum[0].real_part, 17'd0};
  assign widened_imag  = {product_sum[0].imag_part, 17'd0};
  assign normal_real   = VEC_BITS'(widened_real >>> product_shift);
  assign normal_imag   = VEC_BITS'(widened_imag >>> product_shift);

  always_comb begin
    if (captured.start) begin
      fresh = (captured.index == '0) ? {VEC_BITS'(0), START_VALUE} : '0;
    end else begin
      fresh = {normal_imag, normal_real};
    end
  end

  always_ff @(posedge clk) begin
    if (captured.advance) begin
      vector[0] <= captured.load ? fresh : vector[1];
      for (int k = 1; k < CHAINS - 1; k++) begin
        vector[k] <= vector[k+1];
      end
      vector[CHAINS-1] <= vector[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Complex multiply and accumulate
  // ---------------------------------------------------------------------------
  // Three products: with a + jb the entry, b negated below the diagonal,
  // and c + jd the vector component, the real part is c(a + b) - b(c + d)
  // and the imaginary part c(a + b) + a(d - c).
  localparam int GAUSS_BITS = 2 * VEC_BITS + 2;

  logic signed [VEC_BITS-1:0]   vector_real;
  logic signed [VEC_BITS-1:0]   vector_imag;
  logic signed [VEC_BITS:0]     entry_imag_signed;
  logic signed [VEC_BITS:0]     entry_sum;
  logic signed [VEC_BITS:0]     vector_sum;
  logic signed [VEC_BITS:0]     vector_difference;
  logic signed [GAUSS_BITS-1:0] shared_product;
  logic signed [GAUSS_BITS-1:0] real_product;
  logic signed [GAUSS_BITS-1:0] imag_product;
  logic signed [SUM_BITS-1:0]   sum_real;
  logic signed [SUM_BITS-1:0]   sum_imag;
  logic signed [WIDE_BITS-1:0]  accumulate_real;
  logic signed [WIDE_BITS-1:0]  accumulate_imag;
  operation_t                   multiplied;
  operation_t                   summed;
  operation_t                   accumulated;

  assign vector_real = vector[0][VEC_BITS-1:0];
  assign vector_imag = vector[0][2*VEC_BITS-1:VEC_BITS];

  assign entry_imag_signed = scaled.conjugate ? -(VEC_BITS+1)'(entry_imag) : (VEC_BITS+1)'(entry_imag);
  assign entry_sum         = (VEC_BITS+1)'(entry_real) + entry_imag_signed;
  assign vector_sum        = (VEC_BITS+1)'(vector_real) + (VEC_BITS+1)'(vector_imag);
  assign vector_difference = (VEC_BITS+1)'(vector_imag) - (VEC_BITS+1)'(vector_real);

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplied  <= '0;
      summed      <= '0;
      accumulated <= '0;
    end else begin
      multiplied  <= scaled;
      summed      <= multiplied;
      accumulated <= summed;
    end
  end

  always_ff @(posedge clk) begin
    shared_product <= GAUSS_BITS'(vector_real) * GAUSS_BITS'(entry_sum);
    real_product   <= GAUSS_BITS'(entry_imag_signed) * GAUSS_BITS'(vector_sum);
    imag_product   <= GAUSS_BITS'(entry_real) * GAUSS_BITS'(vector_difference);
  end

  always_ff @(posedge clk) begin
    sum_real <= SUM_BITS'(shared_product - real_product);
    sum_imag <= SUM_BITS'(shared_product + imag_product);
  end

  always_ff @(posedge clk) begin
    if (summed.multiply) begin
      if (summed.first) begin
        accumulate_real <= WIDE_BITS'(sum_real);
        accumulate_imag <= WIDE_BITS'(sum_imag);
      end else begin
        accumulate_real <= accumulate_real + WIDE_BITS'(sum_real);
        accumulate_imag <= accumulate_imag + WIDE_BITS'(sum_imag);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Product vector and its magnitude bound
  // ---------------------------------------------------------------------------
  // bitlen(max |c|) equals bitlen of the OR of all |c|, so an OR register
  // stands in for the maximum.
  logic                     iteration_done;
  logic [WIDE_BITS-2:0]     magnitude_or;
  logic [WIDE_BITS-2:0]     magnitude_real;
  logic [WIDE_BITS-2:0]     magnitude_imag;
  logic [5:0]               row_length;
  logic [EXPONENT_BITS-1:0] row_exponent;

  assign row_done       = accumulated.multiply && accumulated.last;
  assign magnitude_real = accumulate_real[WIDE_BITS-1] ? ~accumulate_real[WIDE_BITS-2:0]
                                                       : accumulate_real[WIDE_BITS-2:0];
  assign magnitude_imag = accumulate_imag[WIDE_BITS-1] ? ~accumulate_imag[WIDE_BITS-2:0]
                                                       : accumulate_imag[WIDE_BITS-2:0];

  assign row_length   = bit_length(magnitude_real | magnitude_imag);
  assign row_exponent = (row_length > 6'd17) ? EXPONENT_BITS'(row_length - 6'd17) : '0;

  always_ff @(posedge clk) begin
    if (row_done) begin
      for (int k = 0; k < CHAINS - 1; k++) begin
        product_sum[k] <= product_sum[k+1];
      end
      product_sum[CHAINS-1].exponent  <= row_exponent;
      product_sum[CHAINS-1].imag_part <= VEC_BITS'(accumulate_imag >>> row_exponent);
      product_sum[CHAINS-1].real_part <= VEC_BITS'(accumulate_real >>> row_exponent);
    end else if (captured.load) begin
      for (int k = 0; k < CHAINS - 1; k++) begin
        product_sum[k] <= product_sum[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_done <= 1'b0;
      magnitude_or   <= '0;
      norm_shift     <= '0;
    end else begin
      iteration_done <= row_done && accumulated.last_row;
      if (take || iteration_done) begin
        magnitude_or <= '0;
      end else if (row_done) begin
        magnitude_or <= magnitude_or | magnitude_real | magnitude_imag;
      end
      if (iteration_done) begin
        norm_shift <= bit_length(magnitude_or);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result file write port
  // ---------------------------------------------------------------------------
  // Word c holds the lag-zero correlation of chain c, word 16 + c its lag
  // minus and word 32 + c its lag plus, in the order of the result pass.
  // After the last pass vector[0] holds v_15 and vector[k] holds v_(k-1).
  assign result_write = captured.result;
  assign result_word  = captured.index;
  assign result_data  = captured_data;

  always_comb begin
    for (int i = 0; i < CHAINS; i++) begin
      result_vector[i] = vector[(i + 1) % CHAINS];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(result_write && result_valid));
      assert (!(read && matrix_release));
      assert (!(row_done && captured.load));
      assert (!(take && !matrix_ready));
    end
  end

endmodule
