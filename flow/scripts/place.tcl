# ============================================================================
# place.tcl : scan stitching, repair and legalization
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
source flow/scripts/checks.tcl

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $flow_dir/global_place.odb
read_checked_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched before any parasitics are estimated, since the edits go straight
# to the database
source flow/scripts/scan_stitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------
# The resizer leaves nets under case analysis alone, so scan_en, which
# reaches every scan flop, is released for the port buffers and the repair
# and held at 0 again after them.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair on placement estimates. The lane accumulate adders leave the
# mapper as carry chains; resizing and SLVT swaps on them close most of the
# clk_ref miss before the clock tree is built.
repair_timing -setup -setup_margin 10 -max_utilization 70

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies $block
check_macros $block
check_constrained

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst slack and negative total of each clock over all its endpoints
proc clock_slack {clock file} {
  report_checks -path_delay max -path_group $clock -format end \
    -group_path_count 1000000 -endpoint_path_count 1 > $file
  set stream [open $file]
  set worst ""
  set total 0.0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
  }
  close $stream
  return [list $worst $total]
}

set summary {}
foreach clock {clk_ref clk_half clk_quarter clk_ring} {
  lassign [clock_slack $clock $report_dir/place_endpoints_$clock.rpt] worst total
  lappend summary [format "%-12s %10s %12.1f" $clock $worst $total]
}

set report [open $report_dir/place_timing.rpt w]
puts $report "Setup at SS after placement, func constraints, ideal clocks (ps)"
puts $report [format "%-12s %10s %12s" clock wns tns]
foreach line $summary { puts $report $line; puts $line }
close $report

report_checks -path_delay max -group_path_count 5 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_tns
report_wns
report_design_area

# ----------------------------------------------------------------------------
# Database and picture
# ----------------------------------------------------------------------------
write_def $flow_dir/place.def
exec $::env(PYTHON_EXE) flow/scripts/picture.py $flow_dir/place.def $flow_dir/place.png
write_db $flow_dir/place.odb
