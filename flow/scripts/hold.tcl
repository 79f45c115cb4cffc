# ============================================================================
# hold.tcl : hold repair and setup recovery, one corner a session
# ============================================================================

# HOLD_STEP=hold runs at the fast corner alone and repairs hold. HOLD_STEP=setup
# runs at the slow corner alone, recovers setup that the hold buffers cost and
# writes the stage's reports. With both corners in one session a divided clock
# takes the slow latency up to its gate at the fast corner, so each repair
# sees only the corner it judges, as sign-off does.
# HOLD_SDC, when set, names the mode's constraints for a hold session (mode
# shift; default FLOW_SDC), and HOLD_TAG names its reports (default the
# corner).
set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set step $::env(HOLD_STEP)
file mkdir $report_dir

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
set corner [expr {$step eq "hold" ? "fast" : "slow"}]
set hold_sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $::env(FLOW_SDC)}]
set tag [expr {[info exists ::env(HOLD_TAG)] ? $::env(HOLD_TAG) : $corner}]
set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libs { read_liberty $lib }
read_db $::env(HOLD_INPUT)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(FLOW_DONT_USE)

set ::clock_tree_built 1
read_sdc $hold_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts [format "%s before: setup WNS %.2f ps  hold WNS %.2f ps" $tag \
  [sta::worst_slack -max] [sta::worst_slack -min]]

if {$step eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
} else {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set line [format "%-10s setup WNS %9.2f ps  TNS %11.2f ps  hold WNS %9.2f ps" $tag \
  [sta::worst_slack -max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::worst_slack -min]]
puts $line
set summary [open $report_dir/cts_summary_$tag.rpt w]
puts $summary $line
close $summary

set kind [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $kind -group_path_count 5 -format full_clock_expanded > $report_dir/cts_$tag.rpt
report_design_area

write_db $::env(HOLD_OUTPUT)
if {$step eq "setup"} { write_sdc -no_timestamp $flow_dir/cts.sdc }
