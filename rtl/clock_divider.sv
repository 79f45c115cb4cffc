// ============================================================================
// clock_divider.sv : half- and quarter-rate clock gates on clk_ref
// ============================================================================

module clock_divider (
  input  logic clk_ref,
  input  logic rst,
  input  logic scan_en,
  output logic clk_half,
  output logic clk_quarter,
  output logic half_edge,
  output logic quarter_edge
);

  // ---------------------------------------------------------------------------
  // Reset hold
  // ---------------------------------------------------------------------------
  // The divider keeps its normal rate for the first twelve clk_ref cycles of
  // a reset and only then holds phase 0 with both gates open. The divided
  // domains take their reset through two synchronizer stages on their own
  // clock, so a full-rate clock on the first reset edge would give them short
  // periods while they are still running.
  // A shift register, not a counter, so that it also leaves an unknown
  // power-up state after twelve cycles of reset.
  logic [11:0] divider_reset_delay;
  logic        reset_hold;

  always_ff @(posedge clk_ref) begin
    if (rst) begin
      divider_reset_delay <= {divider_reset_delay[10:0], 1'b1};
    end else begin
      divider_reset_delay <= '0;
    end
  end

  assign reset_hold = rst & divider_reset_delay[11];

  // ---------------------------------------------------------------------------
  // Phase counter and gate enables
  // ---------------------------------------------------------------------------
  // Each enable is high in the clk_ref cycle that ends on a divided-clock
  // edge, which is phase 0 (quarter) or an even phase (half). The counter
  // and the enables are left off the scan chains, so the divided clocks
  // follow the counter and not scan data in capture.
  logic [1:0] divider_count;
  logic [1:0] divider_count_next;
  logic       divider_half_enable;
  logic       divider_quarter_enable;

  assign divider_count_next = scan_en ? divider_count : divider_count + 2'd1;

  always_ff @(posedge clk_ref) begin
    if (reset_hold) begin
      divider_count          <= 2'd0;
      divider_half_enable    <= 1'b1;
      divider_quarter_enable <= 1'b1;
    end else begin
      divider_count          <= divider_count_next;
      divider_half_enable    <= ~divider_count_next[0];
      divider_quarter_enable <= (divider_count_next == 2'd0);
    end
  end

  // The enables are the phase flags as well. Separate flag flops would have
  // the same inputs and be merged in synthesis.
  assign half_edge    = divider_half_enable;
  assign quarter_edge = divider_quarter_enable;

  // Every clk_quarter edge is a clk_half edge
  always_ff @(posedge clk_ref) begin
    if (!rst) begin
      assert (!divider_quarter_enable || divider_half_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  clock_gate u_half_gate (
    .clk        (clk_ref),
    .enable     (divider_half_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_half)
  );

  clock_gate u_quarter_gate (
    .clk        (clk_ref),
    .enable     (divider_quarter_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_quarter)
  );

endmodule
