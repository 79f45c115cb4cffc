# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  read_db $::env(ECO_INPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}

# ----------------------------------------------------------------------------
# Corners, database and parasitics
# ----------------------------------------------------------------------------
# The swaps run with both corners in mode func. Slew and hold run at the
# fast corner alone, since with both loaded a divided clock takes the slow
# latency up to its gate, and in one mode a session: the slew splits first,
# then func hold on their extracted wires, then shift hold on the database
# and extraction that the func round left.
set step $::env(ECO_STEP)
if {$step eq "swap"} {
  source flow/scripts/corners.tcl
  read_db $flow_dir/route.odb
  set corners {slow fast}
  set eco_sdc $::env(FLOW_SDC)
  set eco_spef $flow_dir/route.spef
} else {
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  define_corners fast
  foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
  read_db $::env(ECO_INPUT)
  set corners {fast}
  set eco_sdc $::env(ECO_SDC)
  set eco_spef $::env(ECO_SPEF)
  set tag $::env(ECO_TAG)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# The kit has one set of extraction rules, so one SPEF serves both corners.
# Threshold swaps keep every wire, so the SPEF of the routed database holds.
foreach corner $corners { read_spef -corner $corner $eco_spef }

set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

proc summary {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%-6s %-5s setup WNS %9.2f ps  TNS %11.2f ps  hold WNS %9.2f ps  TNS %11.2f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
summary before

set block [ord::get_db_block]
set db [ord::get_db]
# Margins and slacks here are in ps, the Liberty time unit
set setup_margin $::env(SETUP_MARGIN)
set hold_margin  $::env(HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Setup: threshold swaps on failing paths
# ----------------------------------------------------------------------------
if {$step eq "swap"} {
  # An LVT cell and its SLVT twin have the same footprint and pin shapes, so a
  # swap leaves placement and wiring as they are and the extracted parasitics
  # stay valid. Clock-tree cells are left alone, so the tree keeps its balance.
  proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "NULL" }
    return [$::db findMaster $twin]
  }

  proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
  }

  set swaps {}
  for {set round 1} {$round <= 30} {incr round} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $setup_margin]
    if {![llength $ends]} break
    set candidates [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} continue
        if {[on_clock_network $inst]} continue
        set twin [slvt_twin $inst]
        if {$twin eq "NULL"} continue
        dict set candidates [$inst getName] [list $cell $inst $twin]
      }
    }
    if {![dict size $candidates]} break
    dict for {name entry} $candidates {
      lassign $entry cell inst twin
      lappend swaps [list $name [[$inst getMaster] getName] [$twin getName]]
      replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
    }
    puts [format "swap round %d: %d failing endpoints, %d cells to SLVT, setup WNS %.2f ps" $round \
      [llength $ends] [dict size $candidates] [sta::worst_slack -max]]
  }

  set report [open $report_dir/eco_swaps.rpt w]
  foreach swap $swaps { puts $report [join $swap "  "] }
  close $report
  puts "threshold swaps: [llength $swaps]"
  summary swapped
  report_design_area
  write_db $flow_dir/eco_swap.odb
  exit
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# Only new and moved cells move, and only their nets are routed again
proc eco_begin {} {
  remove_fillers
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.5
  set_global_routing_layer_adjustment M4 0.3
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -start_incremental
  return $before
}

proc eco_route {before} {
  set block $::block
  set report_dir $::report_dir

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] != [[$inst getMaster] getWidth]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getWidth] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }

  # Kept wires that meet a pin on a gcell line, off its access point, stop
  # the route with DRT-1231 (see eco_pin_wires.py): their nets are routed anew
  set pin_wires 0
  set stream [open $::env(ECO_PIN_WIRES)]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)\s} $line -> name pin]} { error "unreadable line in $::env(ECO_PIN_WIRES): $line" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of $::env(ECO_PIN_WIRES) is not in the database" }
    if {![dict exists $touched $name]} { incr pin_wires }
    dict set touched $name $net
  }
  close $stream
  puts "nets routed anew for a wire on a pin at a gcell line: $pin_wires"

  # Pins that stopped an earlier session's route (see below)
  set access_file $::flow_dir/eco_${::tag}_access_pins.txt
  if {[file exists $access_file]} {
    set stream [open $access_file]
    foreach pin [split [string trim [read $stream]] \n] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { error "pin $pin of $access_file is not in the database" }
      set net [$iterm getNet]
      dict set touched [$net getName] $net
      puts "routed again for pin access: $pin, net [$net getName]"
    }
    close $stream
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
    -congestion_report_file $report_dir/eco_${::tag}_congestion.rpt

  # Should the route still stop on a pin without access point, the pin is
  # added to a list and the make recipe runs this session again, which
  # routes its net anew as well. A second detailed route in the same
  # session, after the first had stopped, routed the whole design again.
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $report_dir/eco_${::tag}_drc.rpt \
      -output_maze $::flow_dir/eco_${::tag}_maze.log \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} { error "ECO route failed: $message" }
    set stream [open $access_file a]
    foreach {line pin} $pins {
      puts $stream $pin
      puts "DRT-1231 on $pin: its net is routed again in the next session"
    }
    close $stream
    puts "ECO route stopped on pin access; run the session again"
    exit 3
  }
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
  }
  source flow/scripts/route_checks.tcl
  set violations [route_violations $report_dir/eco_${::tag}_drc.rpt]
  if {$violations} {
    error "$violations routing violations remain after the ECO route"
  }
}

# ----------------------------------------------------------------------------
# Max slew on the extracted wires
# ----------------------------------------------------------------------------
# The placement and tree stages repair slew on estimated wires. A long
# high-fanout net can still pass the Liberty limit (320 ps) on its extracted
# wires: in route-6 a select line of 74 loads on one BUFx10 reached 321 ps at
# FF on its farthest loads, although its driver's output slew was 16 ps.
# repair_design leaves such a net alone, since it judges the wire by its own
# estimate. Each signal net with loads above the target below gets one
# buffer at the centre of those loads, driving them. The target leaves 30 ps
# for the change of the wires after the route.
set slew_target 290.0

# Load pins over the target, by net. The timer's report is read line by line,
# and its count must equal the timer's own count of violations.
proc slew_violations {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count [sta::max_slew_violation_count]
  set parsed 0
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $line -> name]} continue
    incr parsed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {[llength $pin] != 1} { error "slew report names an unknown pin: $line" }
    if {[get_property $pin direction] ne "input"} { error "slew over the target at a driver: $line" }
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] $pin
  }
  if {$parsed != $count} { error "slew report: $parsed violations read, the timer counts $count" }
  return $nets
}

set slew_nets [slew_violations $slew_target]
# Tie cells drive constants, whose slew does not matter
foreach name [dict keys $slew_nets] {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
  if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    puts "slew over ${slew_target} ps on constant net $name ([llength [dict get $slew_nets $name]] loads), left alone"
    set slew_nets [dict remove $slew_nets $name]
  }
}
puts "nets with loads over the slew target of $slew_target ps: [dict size $slew_nets]"

proc split_slew_nets {slew_nets} {
  set dbu [$::block getDbUnitsPerMicron]
  set index 0
  dict for {name pins} $slew_nets {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set loc [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [expr {$x + [lindex $loc 0]}]
      set y [expr {$y + [lindex $loc 1]}]
    }
    set x [expr {$x / [llength $pins] / $dbu}]
    set y [expr {$y / [llength $pins] / $dbu}]
    incr index
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_${::tag}_slew_$index -net_name eco_${::tag}_slew_net_$index
    puts [format "slew: net %s, %d loads over %.0f ps moved to a buffer at (%.2f, %.2f) um" \
      $name [llength $pins] $::slew_target $x $y]
  }
}

# ----------------------------------------------------------------------------
# Slew round
# ----------------------------------------------------------------------------
# The splits are routed and extracted before any hold repair, so that hold
# is judged on the split wires' parasitics. A hold round that reads the
# loads behind a split on their old wires sees them as faster than they are:
# in eco-4 the func round added 121 hold buffers, against 42 without splits.
if {$step eq "slew"} {
  if {[dict size $slew_nets]} {
    set before [eco_begin]
    split_slew_nets $slew_nets
    eco_route $before
  } else {
    puts "no load is over the slew target, so no cell is added"
  }
  report_design_area
  write_db $::env(ECO_OUTPUT)
  exit
}

# ----------------------------------------------------------------------------
# Hold round
# ----------------------------------------------------------------------------
# Hold under 5 ps, the allowance for timing the block flat at the top, is
# repaired to the full margin. Above it the database is left as routed. A
# load still over the slew target here is split as well.
set hold_worst [sta::worst_slack -min]
if {$hold_worst < 5.0 || [dict size $slew_nets]} {
  set before [eco_begin]
  split_slew_nets $slew_nets
  if {$hold_worst < 5.0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  }
  eco_route $before
} else {
  puts [format "hold WNS %.2f ps meets the margin and no load is over the slew target, so no cell is added" $hold_worst]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
report_design_area
write_db $::env(ECO_OUTPUT)
