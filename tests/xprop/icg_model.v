// ============================================================================
// icg_model.v : behavioural integrated clock gate for Icarus
// ============================================================================

// The sign-off flow builds its own cell models from Liberty; Icarus gets this
// latch-based equivalent of the kit's ICGx2 with the same pin names.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
