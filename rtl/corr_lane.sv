// ============================================================================
// corr_lane.sv : complex MAC lane with its own register file
// ============================================================================

module corr_lane
  import rcal_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     half_edge,

  input  logic                     walk_valid,
  input  logic                     walk_step,
  input  logic                     walk_first,
  input  logic [5:0]               walk_word,

  input  logic [SNAPSHOT_BITS-1:0] current_view,
  input  logic [SNAPSHOT_BITS-1:0] previous_view,

  input  logic                     absorbing,
  input  logic                     engine_read,
  input  logic [2:0]               engine_lane,
  input  logic [5:0]               engine_word,
  output logic [63:0]              read_data
);

  // ---------------------------------------------------------------------------
  // Operand select table
  // ---------------------------------------------------------------------------
  // One code per word: {operand A from the previous view, chain of A,
  // operand B from the previous view, chain of B}. Words past the last
  // entry keep code zero and are never written.
  typedef struct packed {
    logic       a_previous;
    logic [3:0] a_chain;
    logic       b_previous;
    logic [3:0] b_chain;
  } select_t;

  localparam int LAST_WORD       = LANE_WORDS - 1;
  localparam bit LAST_WORD_VALID = (LAST_WORD * LANES + INDEX) < ENTRIES;

  function automatic select_t [63:0] select_codes();
    select_t [63:0] codes;
    select_t        code;
    int             entry;
    int             row_start;
    codes = '0;
    for (int word = 0; word < LANE_WORDS; word++) begin
      entry = word * LANES + INDEX;
      code  = '0;
      if (entry < COV_ENTRIES) begin
        for (int row = 0; row < CHAINS; row++) begin
          row_start = CHAINS * row - row * (row - 1) / 2;
          if (entry >= row_start && entry < row_start + CHAINS - row) begin
            code.a_chain = 4'(row);
            code.b_chain = 4'(row + entry - row_start);
          end
        end
      end else if (entry < LAG_PLUS_BASE) begin
        code.a_previous = 1'b1;
        code.a_chain    = 4'(entry - LAG_MINUS_BASE);
      end else if (entry < ENTRIES) begin
        code.a_chain    = 4'(entry - LAG_PLUS_BASE);
        code.b_previous = 1'b1;
      end
      codes[word] = code;
    end
    return codes;
  endfunction

  localparam select_t [63:0] SELECT_CODES = select_codes();

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       step;
    logic       first;
    logic [5:0] word;
  } stage_t;

  stage_t     select_stage;
  stage_t     operand_stage;
  stage_t     multiply_stage;
  logic       sum_valid;
  logic       sum_step;
  logic [5:0] sum_word;
  select_t    select_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_stage   <= '0;
      operand_stage  <= '0;
      multiply_stage <= '0;
      sum_valid      <= 1'b0;
      sum_step       <= 1'b0;
      sum_word       <= '0;
    end else begin
      select_stage   <= {walk_valid, walk_step, walk_first, walk_word};
      operand_stage  <= select_stage;
      multiply_stage <= operand_stage;
      sum_valid      <= multiply_stage.valid;
      sum_step       <= multiply_stage.step;
      sum_word       <= multiply_stage.word;
    end
  end

  always_ff @(posedge clk) begin
    select_code <= SELECT_CODES[walk_word];
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------
  logic signed [SAMPLE_BITS-1:0] a_real;
  logic signed [SAMPLE_BITS-1:0] a_imag;
  logic signed [SAMPLE_BITS-1:0] b_real;
  logic signed [SAMPLE_BITS-1:0] b_imag;
  logic [SAMPLE_PAIR-1:0]        a_current;
  logic [SAMPLE_PAIR-1:0]        a_previous;
  logic [SAMPLE_PAIR-1:0]        b_current;

  assign a_current  = current_view[select_code.a_chain * SAMPLE_PAIR +: SAMPLE_PAIR];
  assign a_previous = previous_view[select_code.a_chain * SAMPLE_PAIR +: SAMPLE_PAIR];
  assign b_current  = current_view[select_code.b_chain * SAMPLE_PAIR +: SAMPLE_PAIR];

  always_ff @(posedge clk) begin
    {a_imag, a_real} <= select_code.a_previous ? a_previous : a_current;
    {b_imag, b_real} <= select_code.b_previous ? previous_view[SAMPLE_PAIR-1:0] : b_current;
  end

  // ---------------------------------------------------------------------------
  // Complex multiply, A conj(B)
  // ---------------------------------------------------------------------------
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS;

  logic signed [PRODUCT_BITS-1:0] real_real;
  logic signed [PRODUCT_BITS-1:0] imag_imag;
  logic signed [PRODUCT_BITS-1:0] imag_real;
  logic signed [PRODUCT_BITS-1:0] real_imag;
  logic signed [PRODUCT_BITS:0]   product_real;
  logic signed [PRODUCT_BITS:0]   product_imag;

  always_ff @(posedge clk) begin
    real_real <= a_real * b_real;
    imag_imag <= a_imag * b_imag;
    imag_real <= a_imag * b_real;
    real_imag <= a_real * b_imag;
  end

  // An empty slot gives a zero product, so the accumulator holds without a
  // load enable in its one-cycle loop.
  always_ff @(posedge clk) begin
    if (multiply_stage.valid) begin
      product_real <= real_real + imag_imag;
      product_imag <= imag_real - real_imag;
    end else begin
      product_real <= '0;
      product_imag <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register file read port
  // ---------------------------------------------------------------------------
  // The walk reads each word once a pair, ahead of its first product, and
  // skips the first pair. The engine's address comes from clk_half registers
  // and is read on the clk_ref edge in the middle of the clk_half period.
  logic       walk_read;
  logic [5:0] walk_read_word;
  logic       engine_hit;
  logic       read_enable;
  logic [5:0] read_address;
  logic       read_pending;
  logic [63:0] file_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_read      <= 1'b0;
      walk_read_word <= '0;
    end else begin
      walk_read      <= select_stage.valid && !select_stage.step && !select_stage.first;
      walk_read_word <= select_stage.word;
    end
  end

  assign engine_hit   = engine_read && engine_lane == 3'(INDEX) && !half_edge;
  assign read_enable  = absorbing ? walk_read : engine_hit;
  assign read_address = absorbing ? walk_read_word : engine_word;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  // Shared by the accumulate loop and the engine read path
  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= file_read_data;
  end

  // ---------------------------------------------------------------------------
  // Accumulate loop
  // ---------------------------------------------------------------------------
  // Word layout: I in [31:0], Q in [63:32]. The first product of an entry
  // adds to the read data (zero in the first pair), the second to the write
  // register. Both sums are formed in parallel and selected after the adders,
  // so the loop is one 32-bit add and one multiplexer, and the selects have
  // the whole add time to reach their loads.
  logic                keep_sum;
  logic                take_read;
  logic [ACC_BITS-1:0] sum_real;
  logic [ACC_BITS-1:0] sum_imag;
  logic [ACC_BITS-1:0] addend_real;
  logic [ACC_BITS-1:0] addend_imag;
  logic [ACC_BITS-1:0] forward_real;
  logic [ACC_BITS-1:0] forward_imag;
  logic [ACC_BITS-1:0] reread_real;
  logic [ACC_BITS-1:0] reread_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_sum  <= 1'b1;
      take_read <= 1'b0;
    end else begin
      keep_sum  <= !multiply_stage.valid || multiply_stage.step;
      take_read <= multiply_stage.valid && !multiply_stage.step && !multiply_stage.first;
    end
  end

  assign addend_real = {{(ACC_BITS - PRODUCT_BITS - 1){product_real[PRODUCT_BITS]}}, product_real};
  assign addend_imag = {{(ACC_BITS - PRODUCT_BITS - 1){product_imag[PRODUCT_BITS]}}, product_imag};

  assign forward_real = sum_real + addend_real;
  assign forward_imag = sum_imag + addend_imag;
  assign reread_real  = read_data[ACC_BITS-1:0] + addend_real;
  assign reread_imag  = read_data[2*ACC_BITS-1:ACC_BITS] + addend_imag;

  always_ff @(posedge clk) begin
    if (keep_sum) begin
      sum_real <= forward_real;
      sum_imag <= forward_imag;
    end else if (take_read) begin
      sum_real <= reread_real;
      sum_imag <= reread_imag;
    end else begin
      sum_real <= addend_real;
      sum_imag <= addend_imag;
    end
  end

  // ---------------------------------------------------------------------------
  // Register file write port
  // ---------------------------------------------------------------------------
  logic       write_enable;
  logic [5:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_word   <= '0;
    end else begin
      write_enable <= sum_valid && sum_step && (LAST_WORD_VALID || sum_word != 6'(LAST_WORD));
      write_word   <= sum_word;
    end
  end

  regfile_64x64 u_file (
    .read_clk     (clk),
    .write_clk    (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (file_read_data),
    .write_enable (write_enable),
    .write_address(write_word),
    .write_data   ({sum_imag, sum_real})
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_enable && write_enable && read_address == write_word));
    end
  end

endmodule
