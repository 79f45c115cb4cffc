# ============================================================================
# handoff_sdc_check.tcl : hand-off constraints in a bare timer session
# ============================================================================

# Run by sta, not openroad, with the kit's Liberty, the final netlist and one
# hand-off SDC alone, as the top will read them.
set sdc $::env(HANDOFF_SDC)
set libs $::env(HANDOFF_LIBS)

# In mode shift the kit's clock gates pass no rising clock edge with
# scan_en held at 1, so that mode reads the clock gate copies of the flow.
if {[info exists ::env(HANDOFF_ICG_DIR)] && $::env(HANDOFF_ICG_DIR) ne ""} {
  source flow/scripts/icg_libs.tcl
  set libs [icg_open_libs $libs $::env(HANDOFF_ICG_DIR)]
  puts "handoff_sdc_check: clock gate arcs without condition, from $::env(HANDOFF_ICG_DIR)"
}
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A pattern that matches nothing is only a warning to read_sdc, so its
# output is taken and any warning fails the check.
sta::redirect_string_begin
set failed [catch { read_sdc -echo $sdc } message]
set output [sta::redirect_string_end]
puts $output
if {$failed} {
  puts "handoff_sdc_check: $sdc does not load: $message"
  exit 1
}
set warnings [regexp -all -line -inline {^.*(?:Warning|Error).*$} $output]
if {[llength $warnings]} {
  puts "handoff_sdc_check: $sdc: [llength $warnings] warnings while loading"
  exit 1
}

# ----------------------------------------------------------------------------
# Setup checks
# ----------------------------------------------------------------------------
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "handoff_sdc_check: clocks $clocks"
if {![check_setup -verbose]} {
  puts "handoff_sdc_check: $sdc: check_setup found problems"
  exit 1
}
puts "handoff_sdc_check: $sdc loads and check_setup is clean"
