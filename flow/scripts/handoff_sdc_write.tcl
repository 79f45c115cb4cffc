# ============================================================================
# handoff_sdc_write.tcl : mode constraints written for the kit's clock gates
# ============================================================================

# Run by sta with the kit's Liberty as installed, the final netlist and its
# parasitics, so the port budgets take their reference register from the
# clock arrivals that the top will see.
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Once the condition (ENA) + (!ENA * SE) of a kit clock gate is 1, OpenSTA
# drops the gate's unconditional CLK to GCLK arc, and the conditional arc
# left in its place has a falling edge only. SE is therefore held at 0 in
# the timer. The enables are unknown in this mode, so each gate then passes
# both clock edges, as it does with SE at 1.
set gates [get_cells -filter "ref_name =~ ICG*" *]
set test_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
if {![llength $gates] || [llength $test_enables] != [llength $gates]} {
  puts "handoff_sdc_write: [llength $gates] clock gates with [llength $test_enables] SE pins in $::env(HANDOFF_NETLIST)"
  exit 1
}
set_case_analysis 0 $test_enables

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Each held gate must carry a clock, and the mode must hold its SE at 1.
# Otherwise holding SE at 0 would change what the gate does.
set failures {}
foreach pin $test_enables {
  set gate [get_full_name [get_cells -of_objects $pin]]
  if {![llength [get_property [get_pins $gate/CLK] clocks]]} {
    lappend failures "$gate carries no clock"
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1 || [sta::pin_sim_logic_value [lindex $drivers 0]] ne "1"} {
    lappend failures "$gate: SE is not held at 1 by $::env(HANDOFF_CONSTRAINTS)"
  }
}
if {[llength $failures]} {
  foreach failure $failures { puts "handoff_sdc_write: $failure" }
  exit 1
}
puts "handoff_sdc_write: SE held at 0 on [llength $test_enables] clock gates"

write_sdc -no_timestamp $::env(HANDOFF_WRITTEN)
