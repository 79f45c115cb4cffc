// ============================================================================
// sram_256x64.sv : capture buffer SRAM with gated clock
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  // The macro draws clock power on every edge, so it is clocked only on an
  // access. The gate enable is the chip enable itself.
  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (gated_clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
