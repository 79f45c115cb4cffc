# ============================================================================
# floorplan.tcl : outline, macros, taps and pins
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
set flow_dir $::env(FLOW_DIR)
source flow/scripts/checks.tcl

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $flow_dir/scan.odb
read_checked_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Created ahead of the outline, so that their area is in the starting
# utilization, and placed once the rows and taps exist
source flow/scripts/spare_cells.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at 54% starting utilization, 3:2 with the long side west to east.
# Both sides are whole rows and sites.
set utilization  0.54
set aspect       1.5
set site_width   0.054
set row_height   0.270
set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set core_height  [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width   [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin       1.08
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

puts [format "standard cells  %10.1f um2" $cell_area]
puts [format "macros          %10.1f um2 (%d)" $macro_area [llength $macros]]
puts [format "core            %10.1f um2, %.3f x %.3f um" [expr {$core_width * $core_height}] $core_width $core_height]
puts [format "die             %.3f x %.3f um" $die_width $die_height]
puts [format "utilization     %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M1 holds the cell pins and rails, so signals start on M2. M8 and M9 are
# left to the power grid.
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Capture SRAMs in the west half, three flush with the south edge and two
# with the north edge. Lane register files in the centre, the first half
# (rounded up) flush with the north edge, and the result file east of the
# south lane files, between the engine and the estimator. The pins of both
# macros are on the
# west edge, so each macro has a channel to its west for the pin nets and
# their hold buffers. The north row is mirrored, so that the clock and
# control pins of both rows face the gap between them.
set core_x0 [expr {$margin}]
set core_y0 [expr {$margin}]
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

set tap_band    18.0
set channel     12.0

proc by_index {a b} {
  set index_a 99
  set index_b 99
  regexp {\[([0-9]+)\\?\]} [$a getName] -> index_a
  regexp {\[([0-9]+)\\?\]} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}
proc instances_of {macros master_name} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command by_index $found]
}

# Track grids of the macro pin layers, in database units (M4 runs west to
# east, M5 south to north; see the platform's track definitions)
set m4_pitch  [um 0.048]
set m4_offset [um 0.012]
set m5_pitch  [um 0.048]
set m5_offset [um 0.012]

# Signal pin centres of a placed macro
proc signal_pin_centres {inst} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set box [$iterm getBBox]
    lappend centres [list [$iterm getMTerm] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

# Smallest non-negative move that puts the first signal pin's centre on an
# M4 track and an M5 track
proc pin_grid_offset {inst} {
  lassign [lindex [signal_pin_centres $inst] 0] mterm cx cy
  set dx [expr {($::m5_offset - $cx) % $::m5_pitch}]
  set dy [expr {($::m4_offset - $cy) % $::m4_pitch}]
  return [list $dx $dy]
}

proc check_pins_on_grid {inst} {
  set off 0
  foreach centre [signal_pin_centres $inst] {
    lassign $centre mterm cx cy
    if {($cy - $::m4_offset) % $::m4_pitch != 0 || ($cx - $::m5_offset) % $::m5_pitch != 0} { incr off }
  }
  if {$off > 0} { error "[$inst getName]: $off signal pins off the M4/M5 track grid" }
}

proc place_row {insts x edge} {
  global core_y0 core_y1 channel
  foreach inst $insts {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    if {$edge eq "south"} {
      set y $core_y0
      set orient R0
    } else {
      set y [expr {$core_y1 - $height}]
      set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    # Move the macro inward by less than one pitch so that its pins sit on
    # the M4 tracks (y) and under the M5 tracks (x). Pins off the grid give
    # the detailed router off-track access only, and one such pin was left
    # unconnected (DRT-0206) in the first routing run.
    lassign [pin_grid_offset $inst] dx dy
    if {$edge eq "north" && $dy > 0} { set dy [expr {$dy - $::m4_pitch}] }
    set x [expr {$x + $dx / double($::dbu)}]
    set y [expr {$y + $dy / double($::dbu)}]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
    $inst setPlacementStatus FIRM
    check_pins_on_grid $inst
    puts [format "  %-48s %8.3f %8.3f %s" [$inst getName] $x $y $orient]
    set x [expr {$x + $width + $channel}]
  }
  return $x
}

# The result file is the register file outside the correlation array
set srams   [instances_of $macros fakeram_256x64]
set files   {}
set results {}
foreach inst [instances_of $macros fakeregfile_64x64] {
  if {[string match u_array.* [$inst getName]]} { lappend files $inst } else { lappend results $inst }
}
set north   [expr {([llength $files] + 1) / 2}]
if {[llength $srams] != 5 || [llength $files] < 3 || [llength $results] != 1} {
  error "expected five capture SRAMs, three to five lane files and one result file"
}

puts "macro placement"
set sram_x0 [expr {$core_x0 + $tap_band}]
set sram_end [place_row [lrange $srams 0 2] $sram_x0 south]
place_row [lrange $srams 3 4] $sram_x0 north

# The lane files start one channel east of the SRAM rows
set file_x0 [expr {$sram_end}]
place_row [lrange $files 0 [expr {$north - 1}]] $file_x0 north
set file_end [place_row [concat [lrange $files $north end] $results] $file_x0 south]
if {$file_end > $core_x1 - 20.0} { error "the register files leave no east band" }

foreach inst $macros { $inst setPlacementStatus FIRM }
check_macros $block

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# Rows are cut 2 um around each macro, which leaves 8 um of rows in each
# channel. The tap cell also serves as end cap, so every row segment ends on
# a tap and no short row beside a macro is left without one.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25
foreach inst $macros { $inst setHalo [um $halo] [um $halo] [um $halo] [um $halo] 0 }

# Spare groups, clear of the taps
place_spare_groups $block $flow_dir/reports/spare_cells.rpt

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Scan pins in chain order along the south edge, each scan_in beside its
# scan_out, so that chain k runs in the k-th strip from the west.
set chains [llength [get_ports scan_in*]]
set strip  [expr {$core_width / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set x [expr {$core_x0 + ($k + 0.5) * $strip}]
  set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  place_pin -pin_name "scan_in\[$k\]"  -layer M5 -location [list [expr {$x - 0.48}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer M5 -location [list [expr {$x + 0.48}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
}

proc edge_span {edge from to} {
  global die_width die_height
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  return "$edge:[expr {$from * $length}]-[expr {$to * $length}]"
}

set_io_pin_constraint -region [edge_span left 0.05 0.95] \
  -pin_names [get_ports {tap_iq[*] tap_valid tap_grp[*] tap_phase}]
set_io_pin_constraint -region [edge_span right 0.1 0.9] \
  -pin_names [get_ports {wt_valid wt_chain[*] wt_gain[*] wt_angle[*] wt_delay[*] wt_phase}]
set_io_pin_constraint -region [edge_span bottom 0.4 0.6] \
  -pin_names [get_ports {clk_ref rst_n slot_strobe scan_en}]
set_io_pin_constraint -region [edge_span top 0.3 0.8] \
  -pin_names [get_ports {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] clk_ring ring_rst_n scan_ring_in scan_ring_out}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 0.5

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $flow_dir/floorplan.odb
