# ============================================================================
# handoff_sdc_check.tcl : hand-off constraints in a bare timer session
# ============================================================================

# Run by sta, not openroad, with the kit's Liberty as installed, the final
# netlist and one hand-off SDC alone, as the top will read them.
set sdc $::env(HANDOFF_SDC)
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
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
# check_setup counts an endpoint that no clock edge reaches as unconstrained
# and fails on it.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "handoff_sdc_check: clocks $clocks"
if {![check_setup -verbose]} {
  puts "handoff_sdc_check: $sdc: check_setup found problems"
  exit 1
}
puts "handoff_sdc_check: $sdc loads and check_setup is clean"
