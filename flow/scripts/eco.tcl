# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Corners, database and parasitics
# ----------------------------------------------------------------------------
source flow/scripts/corners.tcl
read_db $flow_dir/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Sign-off's own extraction when it exists, so the ECO sees the figures that
# sign-off judged. Its files are named after the kit's corners (SS, FF).
# Otherwise the finishing stage's extraction serves both corners. Nothing is
# extracted here before routing, because extraction drops the router's
# patches from the database.
set spef_dir [expr {[info exists ::env(SIGNOFF_SPEF_DIR)] ? $::env(SIGNOFF_SPEF_DIR) : ""}]
set spef_files [dict create slow $flow_dir/final.spef fast $flow_dir/final.spef]
foreach {corner patterns} {slow {*SS*.spef *slow*.spef} fast {*FF*.spef *fast*.spef}} {
  foreach pattern $patterns {
    set found [expr {$spef_dir eq "" ? {} : [glob -nocomplain -directory $spef_dir $pattern]}]
    if {[llength $found]} { dict set spef_files $corner [lindex $found 0]; break }
  }
}
dict for {corner file} $spef_files {
  puts "parasitics of $corner: $file"
  read_spef -corner $corner $file
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-6s %-5s setup WNS %9.2f ps  TNS %11.2f ps  hold WNS %9.2f ps  TNS %11.2f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
summary before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
remove_fillers

# Record every instance, so that only new and changed cells move and only
# their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# On a database read from disk, the setup repair of this OpenROAD build can
# stop with RSZ-0074 when it re-estimates a changed net from the empty global
# route. The failure is reported and the hold repair still runs, so the ECO
# gives a result. A pin swap here crashes in the router's net journal.
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -verbose} message]} {
  puts "setup repair failed: $message"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "instances new, resized or moved: $changed, nets rerouted: [dict size $touched]"

# The incremental router can leave a few overflowing edges next to new
# buffers, which it cannot rip up. Detailed routing clears them, and its
# violation count below decides.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -output_maze $flow_dir/eco_maze.log \
  -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO route"
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set stream [open $report_dir/eco_drc.rpt]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $stream
}
puts "detailed route violations: $violations"
if {$violations} {
  error "$violations routing violations remain after the ECO route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The database is written ahead of extraction, which drops the router's patches.
write_db $flow_dir/eco_unchecked.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/eco.spef
summary after
file rename -force $flow_dir/eco_unchecked.odb $flow_dir/eco.odb
