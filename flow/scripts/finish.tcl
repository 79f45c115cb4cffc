# ============================================================================
# finish.tcl : fill, final checks, stream-out and hand-off views
# ============================================================================

set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set step $::env(FINISH_STEP)
file mkdir $report_dir $flow_dir/views

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# Each view is written in a session that holds only its own corner, because
# with both loaded the fast view takes the slow clock-to-output. The port
# driving cell is left out of the constraints, since the model would count it
# into every arc.
if {$step eq "view"} {
  set corner $::env(VIEW_CORNER)
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib $libs { read_liberty $lib }
  read_db $flow_dir/final.odb
  read_spef $flow_dir/final.spef

  set source [open $::env(FLOW_SDC)]
  set text [read $source]
  close $source
  set view_sdc $flow_dir/views/view_[file tail $::env(FLOW_SDC)]
  set sink [open $view_sdc w]
  puts $sink [regsub -all -line {^\s*source\s+constraints/environment.sdc\s*$} $text \
    "source $flow_dir/views/view_environment.sdc"]
  close $sink
  set source [open constraints/environment.sdc]
  set text [read $source]
  close $source
  set sink [open $flow_dir/views/view_environment.sdc w]
  puts $sink [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
  close $sink

  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set design [[ord::get_db_block] getName]
  write_timing_model -library_name ${design}_$corner -cell_name $design $flow_dir/views/rcal_$corner.lib
  exit
}

# ----------------------------------------------------------------------------
# Timing summary of one mode at one corner
# ----------------------------------------------------------------------------
# One session a mode and corner with the extracted SPEF, since with both
# corners loaded a divided clock takes the slow latency up to its gate. The
# sign-off run times the design; this line is the flow's own view of it.
if {$step eq "summary"} {
  set corner $::env(SUMMARY_CORNER)
  set mode $::env(SDC_MODE)
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  source flow/scripts/icg_libs.tcl
  foreach lib [icg_open_libs $libs $flow_dir/liberty/$corner] { read_liberty $lib }
  read_db $flow_dir/final.odb
  read_spef $flow_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set summary [open $report_dir/final_summary_${mode}_$corner.rpt w]
  puts $summary [format "%-5s %-5s setup WNS %9.2f ps  TNS %11.2f ps  hold WNS %9.2f ps  TNS %11.2f ps" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_checks -path_delay min -format end -group_path_count 5 > $report_dir/final_hold_${mode}_$corner.rpt
  close $summary
  puts [exec cat $report_dir/final_summary_${mode}_$corner.rpt]
  exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode, written against the final layout
# ----------------------------------------------------------------------------
if {$step eq "sdc"} {
  foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
  read_db $flow_dir/final.odb
  read_spef $flow_dir/final.spef
  set mode $::env(SDC_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $flow_dir/final_$mode.sdc
  exit
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $flow_dir/eco.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set failures {}
if {![design_is_routed]} { lappend failures "unrouted nets" }

set block [ord::get_db_block]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "power grid $net: $message" }
}
check_antennas -report_file $report_dir/final_antennas.rpt

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins unconnected" }

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[string match CORE_SPACER $type] || [string match CORE_WELLTAP $type] || [string match ENDCAP* $type]
        || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
        || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}

write_db $flow_dir/final_unchecked.odb
write_def $flow_dir/final.def
exec $::env(PYTHON_EXE) flow/scripts/picture.py $flow_dir/final.def $flow_dir/final.png
write_verilog -remove_cells $physical_only $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/views/rcal.lef

# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/final.spef

report_design_area

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------
source flow/scripts/stream.tcl
set failure [stream_gds $flow_dir/final.def $flow_dir/final.gds $flow_dir/logs/stream.log]
if {$failure ne ""} { lappend failures $failure }

if {[llength $failures]} {
  foreach failure $failures { puts "final check failed: $failure" }
  error "[llength $failures] final checks failed"
}
file rename -force $flow_dir/final_unchecked.odb $flow_dir/final.odb
