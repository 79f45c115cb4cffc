// ============================================================================
// seq_divider.sv : restoring divider with quotient limit
// ============================================================================

module seq_divider #(
  parameter int NUMERATOR_BITS   = 42,
  parameter int DENOMINATOR_BITS = 36,
  parameter int QUOTIENT_BITS    = 12
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        start,
  input  logic [NUMERATOR_BITS-1:0]   numerator,
  input  logic [DENOMINATOR_BITS-1:0] denominator,
  input  logic [QUOTIENT_BITS-1:0]    limit,
  output logic                        busy,
  output logic                        done,
  output logic [QUOTIENT_BITS-1:0]    quotient
);

  localparam int HIGH_BITS      = NUMERATOR_BITS - QUOTIENT_BITS;
  localparam int REMAINDER_BITS = DENOMINATOR_BITS + 1;
  localparam int COMPARE_BITS   = (HIGH_BITS > DENOMINATOR_BITS) ? HIGH_BITS : DENOMINATOR_BITS;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic [$clog2(QUOTIENT_BITS+1)-1:0] count;
  logic                               finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy   <= 1'b0;
      finish <= 1'b0;
      done   <= 1'b0;
      count  <= '0;
    end else begin
      finish <= busy && count == 1;
      done   <= finish;
      if (start) begin
        busy  <= 1'b1;
        count <= ($clog2(QUOTIENT_BITS+1))'(QUOTIENT_BITS);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == 1) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  // A numerator whose high part reaches the denominator gives a quotient of
  // at least 2^QUOTIENT_BITS, so the limit applies and no step is needed.
  logic [REMAINDER_BITS-1:0]   remainder;
  logic [QUOTIENT_BITS-1:0]    numerator_low;
  logic [DENOMINATOR_BITS-1:0] divisor;
  logic [QUOTIENT_BITS-1:0]    quotient_bits;
  logic [QUOTIENT_BITS-1:0]    limit_value;
  logic                        overflow;
  logic [REMAINDER_BITS:0]     trial;
  logic [REMAINDER_BITS:0]     difference;

  assign trial      = {remainder, numerator_low[QUOTIENT_BITS-1]};
  assign difference = trial - (REMAINDER_BITS+1)'(divisor);

  always_ff @(posedge clk) begin
    if (start) begin
      remainder     <= REMAINDER_BITS'(numerator[NUMERATOR_BITS-1:QUOTIENT_BITS]);
      numerator_low <= numerator[QUOTIENT_BITS-1:0];
      divisor       <= denominator;
      limit_value   <= limit;
      overflow      <= COMPARE_BITS'(numerator[NUMERATOR_BITS-1:QUOTIENT_BITS])
                       >= COMPARE_BITS'(denominator);
      quotient_bits <= '0;
    end else if (busy) begin
      numerator_low <= numerator_low << 1;
      if (!difference[REMAINDER_BITS]) begin
        remainder     <= difference[REMAINDER_BITS-1:0];
        quotient_bits <= {quotient_bits[QUOTIENT_BITS-2:0], 1'b1};
      end else begin
        remainder     <= trial[REMAINDER_BITS-1:0];
        quotient_bits <= {quotient_bits[QUOTIENT_BITS-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      quotient <= (overflow || quotient_bits > limit_value) ? limit_value : quotient_bits;
    end
  end

endmodule
