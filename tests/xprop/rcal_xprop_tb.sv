// ============================================================================
// rcal_xprop_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module rcal_xprop_tb;

  logic        clk_ref = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [79:0] tap_iq = '0;
  logic        tap_valid = 1'b0;
  logic [1:0]  tap_grp = '0;
  logic        slot_strobe = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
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

  always #0.508625 clk_ref = ~clk_ref;
  always #5.0 clk_ring = ~clk_ring;

  int errors = 0;
  int samples = 0;

  // Control outputs sampled on every clk_ref edge once both resets have acted
  task automatic check_controls();
    samples++;
    // Reduction XOR, because Icarus misreports $isunknown on a concatenation
    if ((^{tap_phase, wt_phase, wt_valid, ring_out_valid}) === 1'bx) begin
      errors++;
      if (errors <= 10)
        $display("X on a control output at %0t: tap_phase=%b wt_phase=%b wt_valid=%b ring_out_valid=%b",
                 $time, tap_phase, wt_phase, wt_valid, ring_out_valid);
    end
  endtask

  initial begin
    // Resets held for their minimum lengths plus the synchronizer latency
    repeat (40) @(posedge clk_ref);
    repeat (6) @(posedge clk_ring);

    // Check while still in reset
    repeat (16) begin
      @(posedge clk_ref);
      #0.1 check_controls();
    end

    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Check after both resets end, idle inputs and a ring read of the ID
    repeat (200) begin
      @(posedge clk_ref);
      #0.1 check_controls();
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {2'd1, 1'b0, 5'd0, 8'h00, 16'h0000};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    repeat (2000) begin
      @(posedge clk_ref);
      #0.1 check_controls();
    end

    if (errors == 0)
      $display("XPROP PASS: %0d samples, no unknown control output after reset", samples);
    else
      $display("XPROP FAIL: %0d of %0d samples had an unknown control output", errors, samples);
    $finish;
  end

endmodule
