// ============================================================================
// unit_power.vlt : trace scope of the power simulation
// ============================================================================

`verilator_config

// Only the design is traced. A traced bench variable stops Verilator 5.046
// with an internal error in V3Localize at the forked tasks of rcal_tb, and
// OpenSTA reads a single top instance from a SAIF, so the package stays out.
tracing_off -scope "rcal_pkg"
tracing_off -scope "unit_power_tb.bench"
tracing_on  -scope "unit_power_tb.bench.dut"
