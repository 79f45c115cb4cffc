# ============================================================================
# spare_cells.tcl : spare cell groups for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The kit has no 2:1 multiplexer, so each group carries AO22 cells, which
# make one with a spare inverter on the select.
set spare_columns 6
set spare_rows    4
set spare_kinds {
  flop  SDFHx1_ASAP7_75t_L   6
  ao22  AO22x1_ASAP7_75t_L   6
  nand  NAND2x1_ASAP7_75t_L  8
  nor   NOR2x1_ASAP7_75t_L   8
  inv   INVx2_ASAP7_75t_L    8
}
set spare_groups [expr {$spare_columns * $spare_rows}]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
# Every input of a group, clock, scan enable and scan input of the flops
# included, is held low. Each kind has its own tie cell, so that no tie
# output carries more than 24 inputs (about 15 fF). Outputs are left open.
set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_area  0.0
set spare_count 0
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
for {set group 0} {$group < $spare_groups} {incr group} {
  set prefix [format spare_%02d $group]
  foreach {kind master_name count} $spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name for the spare cells" }
    set low [odb::dbNet_create $spare_block ${prefix}_${kind}_low]
    set tie [odb::dbInst_create $spare_block $tie_master ${prefix}_${kind}_tie]
    [$tie findITerm L] connect $low
    set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight] / double($spare_dbu * $spare_dbu)}]
    incr spare_count
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $spare_block $master ${prefix}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { $iterm connect $low }
      }
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
      incr spare_count
    }
  }
}
puts [format "spare cells     %10.1f um2 (%d in %d groups)" $spare_area $spare_count $spare_groups]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Free site nearest to (x, y) for a cell of the given width, returned as
# {x row_y orient}. The segments come sorted by their distance from y.
proc spare_nearest_slot {segments taken width x y} {
  set best {}
  set best_cost -1
  foreach segment $segments {
    lassign $segment row_y row_x0 row_x1 orient site height
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$best_cost >= 0 && $dy >= $best_cost} break
    set blocked [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set gaps {}
    set start $row_x0
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval from to
      if {$to <= $start} continue
      if {$from >= $row_x1} break
      lappend gaps $start $from
      set start $to
    }
    lappend gaps $start $row_x1
    foreach {low high} $gaps {
      if {$high - $low < $width} continue
      set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
      set left [expr {$row_x0 + $site * round(($left - $row_x0) / double($site))}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $left $row_y $orient]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Groups on a regular grid over the core, each packed around its grid point
# on the free sites nearest to it. A point on a macro or its halo moves to
# the macro's inner end, so that no group takes the pin channels beside the
# macros. The cells are FIRM, so that the placers take them as
# obstacles, and dont_touch, so that no repair, tree or ECO step resizes,
# removes or reconnects them.
proc place_spare_groups {block report_file} {
  global spare_columns spare_rows spare_kinds
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Row segments, and the cells already placed in each row
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth] [$box dy]]
  }
  set row_height [lindex $segments 0 5]
  set taken [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  set report [open $report_file w]
  puts $report "# Spare cells, written by flow/scripts/spare_cells.tcl"
  puts $report "# Inputs on the group's tie net and outputs open, every cell FIRM and dont_touch"
  puts $report [format "%-6s %-20s %-22s %10s %10s %-6s %s" group instance master x_um y_um orient tie_net]

  set group 0
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set prefix [format spare_%02d $group]
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]
      set clear [expr {round(4.0 * $dbu)}]
      foreach macro $macros {
        set box [$macro getBBox]
        if {$x < [$box xMin] - $clear || $x > [$box xMax] + $clear} continue
        if {$y < [$box yMin] - $clear || $y > [$box yMax] + $clear} continue
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        set y [expr {[$box yMin] > $middle ? [$box yMin] - $clear : [$box yMax] + $clear}]
      }

      set nearby {}
      foreach segment $segments {
        lappend nearby [list [expr {abs([lindex $segment 0] + [lindex $segment 5] / 2 - $y)}] $segment]
      }
      set nearby [lmap entry [lsort -integer -index 0 $nearby] { lindex $entry 1 }]

      foreach {kind master_name count} $spare_kinds {
        set names [list ${prefix}_${kind}_tie]
        for {set n 0} {$n < $count} {incr n} { lappend names ${prefix}_${kind}_$n }
        foreach name $names {
          set inst  [$block findInst $name]
          set width [[$inst getMaster] getWidth]
          set slot  [spare_nearest_slot $nearby $taken $width $x $y]
          if {$slot eq ""} { error "no free site for [$inst getName]" }
          lassign $slot left row_y orient
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          dict lappend taken $row_y [list $left [expr {$left + $width}]]
          puts $report [format "%-6s %-20s %-22s %10.3f %10.3f %-6s %s" $group $name [[$inst getMaster] getName] \
            [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}] $orient ${prefix}_${kind}_low]
        }
      }
      incr group
    }
  }
  close $report

  # Supplies are connected before dont_touch is set, since the database
  # refuses any later connection to a dont_touch instance
  add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
  global_connect

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }
}
