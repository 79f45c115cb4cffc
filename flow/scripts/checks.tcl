# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns on a name that matches nothing. The SDC is read with its
# messages captured, and any warning stops the stage.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "$file: $message" }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings while reading the constraints"
  }
}

# Every endpoint timed, no unclocked register, no combinational loop. A
# register clock pin driven by a tie cell (the spare flops) is reported as
# unclocked by check_setup but is not counted, as in sign-off.
proc tied_off {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { return 0 }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set faults 0
  set tied 0
  set unclocked 0
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
      set unclocked 1
    } elseif {$unclocked && [regexp {^\s+(\S+)$} $line -> pin_name]} {
      if {[tied_off $pin_name]} { incr tied } else { incr faults }
    } else {
      set unclocked 0
      if {[regexp {^Warning:|\[WARNING STA-[0-9]+\]} $line]} { incr faults }
    }
  }
  if {$tied} { puts "register clock pins tied off: $tied" }
  if {$faults} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on VDD or VSS
proc check_supplies {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$open < 10} { puts "supply pin open: [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are not on their supply net" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Inside the core, on the manufacturing grid, unrotated and apart
proc check_macros {block} {
  set grid [expr {round([[$block getTech] getManufacturingGrid])}]
  if {$grid < 1} { set grid 1 }
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} { puts "macro not fixed: $name"; incr faults }
    if {[$inst getOrient] ni {R0 MX}} { puts "macro rotated: $name [$inst getOrient]"; incr faults }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { puts "macro off grid: $name"; incr faults }
    if {[lindex $rect 0] < [$core xMin] || [lindex $rect 1] < [$core yMin] ||
        [lindex $rect 2] > [$core xMax] || [lindex $rect 3] > [$core yMax]} {
      puts "macro outside the core: $name"
      incr faults
    }
    foreach {other other_rect} $boxes {
      if {[lindex $rect 0] < [lindex $other_rect 2] && [lindex $other_rect 0] < [lindex $rect 2] &&
          [lindex $rect 1] < [lindex $other_rect 3] && [lindex $other_rect 1] < [lindex $rect 3]} {
        puts "macros overlap: $name $other"
        incr faults
      }
    }
    lappend boxes $name $rect
  }
  if {$faults} { error "$faults macro placement faults" }
}
