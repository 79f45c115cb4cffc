# ============================================================================
# write_netlist.tcl : netlist of a database for the shift test
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
