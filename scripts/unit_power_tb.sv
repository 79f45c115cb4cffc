// ============================================================================
// unit_power_tb.sv : rcal_tb with a SAIF dump of the design
// ============================================================================

`timescale 1ns/1ps

module unit_power_tb;

  rcal_tb bench ();

  // The dump covers the whole run, reset included, and is closed by the
  // bench's own $finish. Verilator takes the trace scope from unit_power.vlt.
  string saif_path;

  initial begin
    if (!$value$plusargs("saif=%s", saif_path))
      $fatal(1, "unit_power_tb: no +saif=PATH given");
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
  end

endmodule
