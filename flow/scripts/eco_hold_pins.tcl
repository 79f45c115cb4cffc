# ============================================================================
# eco_hold_pins.tcl : delay cells at hold endpoints the ECO rounds left
# ============================================================================

# repair_timing -hold judges the paths that it does not touch on the round's
# SPEF and the ones it changes on estimates. In eco-7 its shift round ended
# at +10.0 ps in its own view, while the extracted database still missed at
# one SRAM data pin (-0.43 ps at FF). This stage times the extracted ECO
# database at the fast corner alone, one mode a session (PINS_STEP=find,
# PINS_MODE, PINS_SDC), and then puts a delay cell right ahead of every load
# pin under the flat-timing allowance of 5 ps and routes only those nets
# again (PINS_STEP=add). The cell goes at the pin, so the driver keeps its
# wire: placed at the driver, it took the wire's load off the driver and
# added only 0.7 ps.
set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set allowance 5.0
set delay_cell BUFx2_ASAP7_75t_L

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach lib $::env(FAST_LIBS) { read_liberty $lib }
read_db $flow_dir/eco.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Endpoints under the allowance, one mode
# ----------------------------------------------------------------------------
if {$::env(PINS_STEP) eq "find"} {
  read_spef $flow_dir/eco.spef
  set ::clock_tree_built 1
  read_sdc $::env(PINS_SDC)
  set_propagated_clock [all_clocks]
  set list [open $flow_dir/eco_pins_$::env(PINS_MODE).txt w]
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 \
                 -endpoint_path_count 1 -slack_max $allowance] {
    set line [format "%s %.2f" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    puts $list $line
    puts "$::env(PINS_MODE) hold under $allowance ps: $line"
  }
  close $list
  exit
}

# ----------------------------------------------------------------------------
# Pins of both modes, each at its worse slack
# ----------------------------------------------------------------------------
set endpoints [dict create]
foreach mode $::env(PINS_MODES) {
  set stream [open $flow_dir/eco_pins_$mode.txt]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (-?[\d.]+)$} $line -> name slack]} { error "unreadable line in eco_pins_$mode.txt: $line" }
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} { dict set endpoints $name $slack }
  }
  close $stream
}

set report [open $report_dir/eco_hold_pins.rpt w]
puts $report "# Load pins under $allowance ps of hold at FF after the ECO rounds, and their delay cells"
if {![dict size $endpoints]} {
  puts $report "none"
  close $report
  puts "no hold endpoint under $allowance ps, so no cell is added"
  write_db $flow_dir/eco_pins.odb
  exit
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers adjustment} {M2 0.6 M3 0.5 M4 0.3 M5-M7 0.15} {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Existing cells are locked, so that legalising moves only the new ones
set locked [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] { list $inst [$inst getPlacementStatus] }] PLACED]
foreach entry $locked { [lindex $entry 0] setPlacementStatus LOCKED }

set dbu [$block getDbUnitsPerMicron]
set index 0
set changed_nets {}
dict for {name slack} $endpoints {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "no shape for pin $name" }
  incr index
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_pins_hold_$index -net_name eco_pins_hold_net_$index
  # insert_buffer may append a number to the names given, so the new cell is
  # found from its load pin
  set cell [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  foreach iterm [[$cell getInst] getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lappend changed_nets [$iterm getNet]
  }
  puts $report [format "%-60s %7.2f ps  %s %s" $name $slack [[$cell getInst] getName] $delay_cell]
}
close $report

detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -verbose
detailed_route -output_drc $report_dir/eco_pins_drc.rpt -verbose 1
if {![design_is_routed]} { error "unrouted nets remain after the route of the delay cells" }
source flow/scripts/route_checks.tcl
set violations [route_violations $report_dir/eco_pins_drc.rpt]
if {$violations} { error "$violations routing violations remain after the route of the delay cells" }

puts "delay cells added: $index, nets routed again: [llength $changed_nets]"
report_design_area
write_db $flow_dir/eco_pins.odb
