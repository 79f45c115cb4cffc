// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CORE_CHAINS = 16;
  localparam int CHAINS      = CORE_CHAINS + 1;
  localparam int MAX_CYCLES  = 4096;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------
  // Both resets are held released. Every functional reset reaches a scan
  // flop only through its D input, which scan_en deselects, and the reset
  // synchronizers' first stages are off the chains, so the reset level does
  // not change what shifts. Released resets are also what a tester applies.
  logic        clk_ref = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [79:0] tap_iq = '0;
  logic        tap_valid = 1'b0;
  logic [1:0]  tap_grp = '0;
  logic        slot_strobe = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic        scan_ring_in = 1'b0;

  logic        tap_phase;
  logic        wt_valid;
  logic [3:0]  wt_chain;
  logic [11:0] wt_gain;
  logic [11:0] wt_angle;
  logic [8:0]  wt_delay;
  logic        wt_phase;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;
  logic        scan_ring_out;

  rcal dut (.*);

  // ---------------------------------------------------------------------------
  // Pattern and capture
  // ---------------------------------------------------------------------------
  // Chain k of the arrays is core chain k, and index 16 is the ring chain
  int cycles;
  int margin;
  logic [CHAINS-1:0] shifted_in  [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];
  logic [30:0]       prbs        [CHAINS];
  int                found_delay;
  logic              found_polarity;
  logic              polarity;
  int                mismatches;

  // PRBS31 per chain (x^31 + x^28 + 1), each from its own seed
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], feedback};
    return feedback;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Both clocks run at 10 ns in phase. scan_out is sampled and scan_in driven
  // in the low phase, so the sample taken before rising edge t holds the bit
  // driven before edge t - L for a chain of L flops.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("margin=%d", margin)) begin
      $display("SHIFT ERROR missing +cycles or +margin");
      $finish;
    end
    if (cycles > MAX_CYCLES || margin < 32 || margin >= cycles) begin
      $display("SHIFT ERROR cycles %0d or margin %0d out of range", cycles, margin);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      prbs[chain] = 31'h2545F491 ^ (31'(chain + 1) * 31'h0019_660D);

    for (int t = 0; t < cycles; t++) begin
      #2.5;
      shifted_out[t] = {scan_ring_out, scan_out};
      for (int chain = 0; chain < CHAINS; chain++)
        shifted_in[t][chain] = next_bit(chain);
      {scan_ring_in, scan_in} = shifted_in[t];
      #2.5;
      clk_ref  = 1'b1;
      clk_ring = 1'b1;
      #5.0;
      clk_ref  = 1'b0;
      clk_ring = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Delay and polarity per chain
    // -------------------------------------------------------------------------
    // The smallest delay at which every later sample equals the input that
    // many cycles earlier, all true or all inverted. The flops start unknown,
    // so a delay shorter than the chain fails on the unknown samples, and at
    // least margin samples are compared for every delay tried.
    for (int chain = 0; chain < CHAINS; chain++) begin
      found_delay = 0;
      for (int delay = 1; delay <= cycles - margin; delay++) begin
        if (found_delay == 0) begin
          polarity   = shifted_out[delay][chain] ^ shifted_in[0][chain];
          mismatches = (polarity === 1'b0 || polarity === 1'b1) ? 0 : 1;
          for (int t = delay; t < cycles && mismatches == 0; t++)
            if (shifted_out[t][chain] !== (shifted_in[t - delay][chain] ^ polarity))
              mismatches++;
          if (mismatches == 0) begin
            found_delay    = delay;
            found_polarity = polarity;
          end
        end
      end
      if (found_delay > 0)
        $display("SHIFT chain %0d delay %0d polarity %0d", chain, found_delay, found_polarity);
      else
        $display("SHIFT chain %0d no match", chain);
    end
    $finish;
  end

endmodule
