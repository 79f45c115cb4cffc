# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# openroad -exit flow/check_floorplan.tcl, with FLOW_DIR or CHECK_DIR naming
# the folder of floorplan.odb and place.odb
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $::env(FLOW_DIR)}]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} { puts "ok   $message" }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization 54.0
set utilization_window 1.0
set target_aspect      1.5
set aspect_window      0.1
set halo_um            2.0
set tap_reach_um       30.0
set chain_count        16
set chain_limit        1000
set top_signal_layer   M7

set port_edges {
  west  {tap_iq* tap_valid tap_grp* tap_phase}
  east  {wt_valid wt_chain* wt_gain* wt_angle* wt_delay* wt_phase}
  south {slot_strobe clk_ref rst_n scan_en scan_in* scan_out*}
  north {ring_in_valid ring_in_data* ring_out_valid ring_out_data* clk_ring ring_rst_n scan_ring_in scan_ring_out}
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# ----------------------------------------------------------------------------
# Outline and utilization at the floorplan
# ----------------------------------------------------------------------------
set block [open_block $check_dir/floorplan.odb]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $target_utilization) <= $utilization_window} {
  pass [format "utilization at the floorplan %.1f%%" $utilization]
} else {
  fail [format "utilization at the floorplan %.1f%%, target %.1f%%" $utilization $target_utilization]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $target_aspect) <= $aspect_window} {
  pass [format "core %.2f x %.2f um, %.2f:1 with the long side west to east" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]
} else {
  fail [format "core aspect %.2f (width over height), target %.2f" $aspect $target_aspect]
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
set block [open_block $check_dir/place.odb]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set halo  [expr {round($halo_um * $dbu)}]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# ----------------------------------------------------------------------------
# Macros: count, rows, orientation, flush edges
# ----------------------------------------------------------------------------
set srams   {}
set files   {}
set results {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64    { lappend srams $inst }
    fakeregfile_64x64 {
      if {[string match u_array.* [$inst getName]]} { lappend files $inst } else { lappend results $inst }
    }
  }
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

# A macro counts as flush within one M4 pitch of the core edge, since the
# floorplan moves it inward by up to that much to put its pins on the tracks.
set flush_window [expr {round(0.048 * $dbu)}]
proc macro_row {inst} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  set below [expr {[$box yMin] - [$core yMin]}]
  set above [expr {[$core yMax] - [$box yMax]}]
  if {$below >= 0 && $below < $::flush_window} { return south }
  if {$above >= 0 && $above < $::flush_window} { return north }
  return none
}

set sram_rows {south 0 north 0 none 0}
set sram_faults 0
foreach inst $srams {
  set row [macro_row $inst]
  dict incr sram_rows $row
  set expected [expr {$row eq "north" ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} { fail "[$inst getName] is [$inst getOrient], expected $expected" }
  if {[[$inst getBBox] xMax] > $core_middle} {
    fail "[$inst getName] lies outside the west half"
    incr sram_faults
  }
}
if {!$sram_faults && [llength $srams] == 5 && [dict get $sram_rows south] == 3 && [dict get $sram_rows north] == 2} {
  pass "five capture SRAMs in the west half, three flush south (R0) and two flush north (MX)"
} else {
  fail "capture SRAMs: [llength $srams], rows $sram_rows"
}

set file_rows {south 0 north 0 none 0}
foreach inst $files {
  set row [macro_row $inst]
  dict incr file_rows $row
  set expected [expr {$row eq "north" ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} { fail "[$inst getName] is [$inst getOrient], expected $expected" }
}
set lanes [llength $files]
if {[dict get $file_rows north] == ($lanes + 1) / 2 && [dict get $file_rows south] == $lanes / 2} {
  pass "$lanes lane files, [dict get $file_rows north] flush north and [dict get $file_rows south] flush south"
} else {
  fail "register files: rows $file_rows for $lanes lanes"
}
foreach inst $results {
  if {[macro_row $inst] ne "south" || [$inst getOrient] ne "R0"} {
    fail "[$inst getName] is not flush south in R0"
  } else {
    pass "result file flush south (R0)"
  }
}
if {[llength $results] != 1} { fail "[llength $results] result files, expected one" }

# Macro signal pins on the M4 tracks (y) and under the M5 tracks (x)
set track_pitch  [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set off_grid 0
foreach inst [concat $srams $files $results] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $track_offset}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $track_offset}]
    if {$x % $track_pitch || $y % $track_pitch} { incr off_grid }
  }
}
if {$off_grid} { fail "$off_grid macro signal pins off the M4/M5 track grid" } else {
  pass "every macro signal pin on the M4/M5 track grid"
}

# ----------------------------------------------------------------------------
# Keep-outs and channels
# ----------------------------------------------------------------------------
set macros [concat $srams $files $results]
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      fail "row [$row getName] lies within $halo_um um of [$inst getName]"
      incr blocked
      break
    }
  }
}
if {!$blocked} { pass "no row within $halo_um um of a macro" }

# Every row segment reaches a tap within the kit's distance
set far 0
foreach row [$block getRows] { set taps([$row getName]) {} }
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] == [$box yMin] && [$box xMin] >= [$rbox xMin] && [$box xMax] <= [$rbox xMax]} {
      lappend taps([$row getName]) [expr {([$box xMin] + [$box xMax]) / 2}]
      break
    }
  }
}
set reach [expr {round($tap_reach_um * $dbu)}]
foreach row [$block getRows] {
  set rbox [$row getBBox]
  set points [lsort -integer $taps([$row getName])]
  if {![llength $points]} { incr far; continue }
  set previous [$rbox xMin]
  set gap [expr {[lindex $points 0] - $previous}]
  foreach x $points {
    set gap [expr {max($gap, ($x - $previous) / 2)}]
    set previous $x
  }
  set gap [expr {max($gap, [$rbox xMax] - $previous)}]
  if {$gap > $reach} { incr far }
}
if {$far} { fail "$far row segments have a site farther than $tap_reach_um um from a tap" } else {
  pass "every site within $tap_reach_um um of a tap in its row"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $port_edges {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $edge } }
  }
  incr counted
  if {![llength [$bterm getBPins]]} { fail "$name has no pin"; incr misplaced; continue }
  set edge [pin_edge $bterm]
  if {$expected eq "" || $edge ne $expected} {
    fail "$name on the $edge edge, expected [expr {$expected eq {} ? {none} : $expected}]"
    incr misplaced
  }
}
if {!$misplaced} { pass "$counted signal pins on their interface's edge" }

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
set min_level [$block getMinRoutingLayer]
if {$max_level > 0 && $max_level <= $top_level && $min_level >= 1} {
  pass "signal routing on routing levels $min_level to $max_level (top $top_signal_layer = $top_level)"
} else {
  fail "signal routing levels $min_level to $max_level, top allowed $top_signal_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "[$bterm getName] pin above $top_signal_layer" }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# From each scan input the chain is followed through buffers to the next
# scan-data pin, and from each flop's QN to the next, until an output port.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}
# {kind object}: {flop inst}, {port name}, or {none ""}
proc next_stage {net} {
  if {$net eq "NULL"} { return {none ""} }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan*out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      set beyond [next_stage [buffer_output $inst]]
      if {[lindex $beyond 0] ne "none"} { lappend found $beyond }
    }
  }
  if {[llength $found] != 1} { return [list none [llength $found]] }
  return [lindex $found 0]
}

set visited [dict create]
set chain_faults 0
set lengths {}
set chain_ports {}
for {set k 0} {$k < $chain_count} {incr k} { lappend chain_ports "scan_in\[$k\]" "scan_out\[$k\]" }
lappend chain_ports scan_ring_in scan_ring_out
foreach {in_port out_port} $chain_ports {
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL"} { fail "no port $in_port"; incr chain_faults; continue }
  set stage [next_stage [$bterm getNet]]
  set length 0
  while {[lindex $stage 0] eq "flop"} {
    set inst [lindex $stage 1]
    if {[dict exists $visited [$inst getName]]} { fail "[$inst getName] on two chains"; incr chain_faults; break }
    dict set visited [$inst getName] 1
    incr length
    set stage [next_stage [[$inst findITerm QN] getNet]]
  }
  lappend lengths $length
  if {[lindex $stage 0] ne "port" || [lindex $stage 1] ne $out_port} {
    fail "chain from $in_port ends at [lindex $stage 0] [lindex $stage 1] after $length flops, not at $out_port"
    incr chain_faults
  } elseif {$length > $chain_limit || $length == 0} {
    fail "chain from $in_port has $length flops"
    incr chain_faults
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [dict size $visited]} {
  fail "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops on no chain"
  incr chain_faults
}
if {!$chain_faults} {
  pass "[expr {$chain_count + 1}] chains from their own ports, [dict size $visited] flops, longest [tcl::mathfunc::max {*}$lengths]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
