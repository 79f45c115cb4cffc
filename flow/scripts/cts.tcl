# ============================================================================
# cts.tcl : clock trees, macro clock gates and post-tree repair
# ============================================================================

set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Corners, database and constraints
# ----------------------------------------------------------------------------
source flow/scripts/corners.tcl
read_db $flow_dir/place.odb
read_sdc $::env(FLOW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Gates and macros are kept as timer objects; names with bus brackets are
# escaped differently in the timer and the database.
set gate_cells {}
set macro_cells {}
foreach cell [get_cells -hierarchical *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} { lappend macro_cells $cell }
  if {[string match ICG* [$master getName]]} { lappend gate_cells $cell }
}

proc db_net_of {pin} { return [[sta::sta_to_db_pin $pin] getNet] }
proc pin_of {cell port} { return [get_pins -of_objects $cell -filter "lib_pin_name == $port"] }

# Macro clock pin driven by a gate, or nothing for a gate that drives registers
proc macro_clock_pin {gate} {
  set net [db_net_of [pin_of $gate GCLK]]
  foreach macro $::macro_cells {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[db_net_of $pin] eq $net} { return $pin }
    }
  }
  return ""
}

# The divided clocks are defined on their gate outputs, so the gates are
# found from the clock definitions rather than by name.
set divider_gates {}
foreach clock {clk_half clk_quarter} {
  foreach pin [get_property [get_clocks $clock] sources] {
    lappend divider_gates [get_cells -of_objects $pin]
  }
}

# Only the gates on the clk_ref net are moved. The result file's gates sit
# on the divided clocks and stay sinks of those trees.
set root_net [[$block findBTerm clk_ref] getNet]
set macro_gates {}
foreach gate $gate_cells {
  if {[macro_clock_pin $gate] ne "" && [db_net_of [pin_of $gate CLK]] eq $root_net} { lappend macro_gates $gate }
}
puts "divider gates: [llength $divider_gates], macro clock gates: [llength $macro_gates]"

# The clk_ref registers that talk to a macro, found while its gate is still
# connected. Registers of the divided clocks are left out, so that a gate is
# never hung on their trees.
proc registers_of {macro} {
  set inputs  [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set found {}
  foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    }
    if {[lsort -unique $clocks] ne "clk_ref"} continue
    lappend found $cell
  }
  return [lsort -unique $found]
}

set partners [dict create]
foreach gate $macro_gates {
  dict set partners $gate [registers_of [get_cells -of_objects [macro_clock_pin $gate]]]
}

# Both kinds of gate come off the clk_ref net, so the tree builder treats
# them as neither sinks nor roots of the clk_ref tree.
foreach gate [concat $divider_gates $macro_gates] {
  [sta::sta_to_db_pin [pin_of $gate CLK]] disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set cts_buffers [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L]
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# The divider gates are fed from the port net ahead of the first tree
# buffer, so each divided tree starts at the root.
foreach gate $divider_gates {
  [sta::sta_to_db_pin [pin_of $gate CLK]] connect $root_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock gates on the clk_ref register tree
# ----------------------------------------------------------------------------
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { return "" }
  return $value
}

proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set value [late_arrival $pin]
    if {$value ne ""} { lappend values $value }
  }
  if {$values eq ""} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  return $pins
}

# Tree nets above a register, root side first, down to its leaf net
proc tree_path {cell} {
  set nets {}
  foreach pin [clock_pins_of $cell] {
    set net [db_net_of $pin]
    while {$net ne "NULL" && $net ne $::root_net} {
      set nets [linsert $nets 0 $net]
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || [[$driver getMaster] isSequential]} break
      set input [$driver getFirstInput]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return $nets
}

# One candidate a tree level: the net above the partner registers whose
# driver is nearest the gate, so each trial costs one parasitic estimate.
proc candidate_nets {gate registers} {
  lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
  set nearest [dict create]
  foreach register $registers {
    set level 0
    foreach net [tree_path $register] {
      set driver [$net getFirstDriverInst]
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {![dict exists $nearest $level] || $distance < [lindex [dict get $nearest $level] 1]} {
        dict set nearest $level [list $net $distance]
      }
      incr level
    }
  }
  set nets [list $::root_net]
  dict for {level entry} $nearest { lappend nets [lindex $entry 0] }
  return $nets
}

# Each gate goes to the tree net that brings its macro's clock pin closest to
# the mean clock arrival of the registers that talk to the macro.
set hang_report {}
foreach gate $macro_gates {
  set clock_pin [macro_clock_pin $gate]
  set gate_input [sta::sta_to_db_pin [pin_of $gate CLK]]
  set registers [dict get $partners $gate]
  if {$registers eq ""} { set registers [lrange [all_registers -clock clk_ref -cells] 0 0] }
  set target [mean_arrival [clock_pins_of $registers]]

  set candidates [candidate_nets $gate $registers]

  set best_net $root_net
  set best_error ""
  foreach net $candidates {
    $gate_input connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $clock_pin]
    $gate_input disconnect
    if {$arrival eq "" || $target eq ""} continue
    set error [expr {$arrival - $target}]
    if {$best_error eq "" || abs($error) < abs($best_error)} {
      set best_net $net
      set best_error $error
    }
  }
  $gate_input connect $best_net
  lappend hang_report [list [get_full_name $gate] [$best_net getName] [llength $registers] \
    [llength $candidates] $target $best_error]
}
estimate_parasitics -placement

set report [open $report_dir/cts_macro_gates.rpt w]
puts $report [format "%-52s %-36s %9s %10s %10s %10s" gate net registers candidates mean_ps error_ps]
proc picoseconds {value} {
  if {$value eq ""} { return "-" }
  return [format %.1f $value]
}
# A row that cannot be formatted is written raw with the reason, so the
# report never stops the stage after the gates have been hung.
foreach row $hang_report {
  lassign $row gate_name net_name register_count candidate_count target_ps error_ps
  if {[catch {format "%-52s %-36s %9s %10s %10s %10s" $gate_name $net_name $register_count \
         $candidate_count [picoseconds $target_ps] [picoseconds $error_ps]} line]} {
    set line "$row ($line)"
  }
  puts $report $line
}
close $report
puts [exec cat $report_dir/cts_macro_gates.rpt]

# ----------------------------------------------------------------------------
# Root balance between clk_ref and the divided clocks
# ----------------------------------------------------------------------------
proc domain_mean {clock} {
  set mean [mean_arrival [all_registers -clock $clock -clock_pins]]
  return [expr {$mean eq "" ? 0.0 : $mean}]
}

# Each domain enters the tree at one root load: the first clk_ref tree buffer
# or a divider gate. The earliest domain gets a buffer ahead of its root load
# until the three mean arrivals lie within the band.
set balance_band [expr {[info exists ::env(CLOCK_BALANCE_PS)] ? $::env(CLOCK_BALANCE_PS) : 25.0}]
set divider_insts {}
foreach gate $divider_gates { lappend divider_insts [sta::sta_to_db_inst $gate] }
set root_loads [dict create]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set index [lsearch -exact $divider_insts [$iterm getInst]]
  set clock [expr {$index < 0 ? "clk_ref" : [lindex {clk_half clk_quarter} $index]}]
  dict set root_loads $clock $iterm
}

for {set step 0} {$step < 8} {incr step} {
  set means [dict create]
  foreach clock {clk_ref clk_half clk_quarter} { dict set means $clock [domain_mean $clock] }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [lindex [lsort -stride 2 -index 1 -real $means] 0]
  puts [format "root balance %d: clk_ref %.1f  clk_half %.1f  clk_quarter %.1f ps" $step \
    [dict get $means clk_ref] [dict get $means clk_half] [dict get $means clk_quarter]]
  if {$latest - [dict get $means $earliest] <= $balance_band || ![dict exists $root_loads $earliest]} break

  set load [dict get $root_loads $earliest]
  set load_pin [get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "lib_pin_name == [[$load getMTerm] getName]"]
  set net [$load getNet]
  lassign [[$load getInst] getLocation] x y
  insert_buffer -net [$net getName] -load_pins $load_pin -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${earliest}_balance_$step -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  estimate_parasitics -placement
}

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup > $report_dir/cts_skew_tree.rpt
report_clock_skew -hold >> $report_dir/cts_skew_tree.rpt

# ----------------------------------------------------------------------------
# Post-tree constraints and repair
# ----------------------------------------------------------------------------
# Port budgets follow the tree through at_mean_arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose

detailed_placement
check_placement -verbose

# Hold is repaired in a session of the fast corner alone (hold.tcl). With
# both corners loaded, a divided clock takes the slow corner's latency up to
# its gate at the fast corner too, which in cts-3 read some hold slacks 40 ps
# too low and brought in 2,682 hold buffers.
write_db $flow_dir/cts_tree.odb
