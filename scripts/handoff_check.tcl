# ============================================================================
# handoff_check.tcl : Liberty views against the flat port timing
# ============================================================================

set corners {slow fast}
# View of each check
set kinds {setup setup hold hold}

# Port groups that the top times on the views: wrapper clock, multicycle
# factor of the integration notes, ports
set checked [dict create \
  tap_iq      {clk_ref  2 {tap_iq[*]}} \
  tap_valid   {clk_ref  2 {tap_valid}} \
  tap_grp     {clk_ref  2 {tap_grp[*]}} \
  tap_phase   {clk_ref  1 {tap_phase}} \
  weight      {clk_ref  4 {wt_valid wt_chain[*] wt_gain[*] wt_angle[*] wt_delay[*]}} \
  wt_phase    {clk_ref  1 {wt_phase}} \
  slot_strobe {clk_ref  1 {slot_strobe}} \
  ring_in     {clk_ring 1 {ring_in_valid ring_in_data[*]}} \
  ring_out    {clk_ring 1 {ring_out_valid ring_out_data[*]}}]

# A view may give less slack than the flat block, never more. The views are
# characterised behind the same driver and under the same load as the check
# uses, so what remains is arithmetic: values printed to 0.00001 ps, the
# figures rounded to 0.01 ps and the table interpolation. 1 ps is an eighth
# of the 8 ps hold uncertainty, and any larger gain comes from the view.
set tolerance 1.0

# ----------------------------------------------------------------------------
# Wrapper session, run by sta
# ----------------------------------------------------------------------------
# Worst slack over the group's paths and the number of ports that have one.
# The slack property of a port without a path is not empty, so the paths
# are counted instead.
proc group_paths {direction ports delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  set timed {}
  foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set value [get_property $end slack]
    set point [get_property [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]] full_name]
    dict set timed $point 1
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return [list $worst [dict size $timed]]
}

if {[namespace exists ::sta]} {
  foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
  read_liberty $::env(HANDOFF_VIEW)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design rcal_wrapper

  foreach {clock period} $::env(HANDOFF_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]

  # Drivers, loads and derates of the block's own constraints
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -net_delay  1.05

  # Budgets move from the mean register arrival to the clock pin. The top
  # takes the divided-clock paths as multicycle paths of clk_ref, because a
  # tap beat is held for one clk_half period (tap_phase) and a weight write
  # for one clk_quarter period (wt_phase).
  set budgets [dict create {*}$::env(HANDOFF_BUDGETS)]
  dict for {group budget} $budgets {
    dict with budget {
      set ports [get_ports $patterns]
      if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$budget_max + $reference_late}] $ports
        set_input_delay -clock $clock -min [expr {$budget_min + $reference_early}] $ports
        if {$multicycle > 1} {
          set_multicycle_path $multicycle -setup -from $ports
          set_multicycle_path [expr {$multicycle - 1}] -hold -from $ports
        }
      } else {
        set_output_delay -clock $clock -max [expr {$budget_max - $reference_late}] $ports
        set_output_delay -clock $clock -min [expr {$budget_min - $reference_early}] $ports
        if {$multicycle > 1} {
          set_multicycle_path $multicycle -setup -to $ports
          set_multicycle_path [expr {$multicycle - 1}] -hold -to $ports
        }
      }
    }
  }

  # Each group with the uncertainty of its own budget clock
  set result [dict create]
  dict for {group budget} $budgets {
    dict with budget {
      set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
      set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
      set ports [get_ports $patterns]
      lassign [group_paths $direction $ports max] setup setup_ports
      lassign [group_paths $direction $ports min] hold hold_ports
      dict set result $group [dict create ports [llength $ports] \
        setup $setup setup_ports $setup_ports hold $hold hold_ports $hold_ports]
      if {$::env(HANDOFF_REPORT) ne ""} {
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        report_checks $side $ports -path_delay min_max -format full_clock_expanded -digits 2 >> $::env(HANDOFF_REPORT)
      }
    }
  }

  set out [open $::env(HANDOFF_OUT) w]
  puts $out $result
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Arguments, run by tclsh
# ----------------------------------------------------------------------------
set flat ""
set report ""
set views [dict create]
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    -flat      { set flat [lindex $argv [incr index]] }
    -slow      { dict set views slow setup [lindex $argv [incr index]] }
    -fast      { dict set views fast setup [lindex $argv [incr index]] }
    -slow_hold { dict set views slow hold [lindex $argv [incr index]] }
    -fast_hold { dict set views fast hold [lindex $argv [incr index]] }
    -tolerance { set tolerance [lindex $argv [incr index]] }
    -report    { set report [lindex $argv [incr index]] }
    default    { puts "handoff_check: unknown argument $argument"; exit 1 }
  }
}
set files [list $flat]
foreach corner $corners {
  foreach {kind check} $kinds {
    if {![dict exists $views $corner $kind]} {
      puts "handoff_check: give the $kind view of the $corner corner (-slow, -fast, -slow_hold, -fast_hold)"
      exit 1
    }
    lappend files [dict get $views $corner $kind]
  }
}
foreach file $files {
  if {$file eq "" || ![file exists $file]} {
    puts "handoff_check: input file '$file' does not exist (give -flat, -slow, -fast, -slow_hold and -fast_hold)"
    exit 1
  }
}

source [file join [file dirname [info script]] corner_libraries.tcl]
set temporary [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]

# ----------------------------------------------------------------------------
# Flat figures of port_timing.tcl, mode func
# ----------------------------------------------------------------------------
set stream [open $flat]
set lines [split [string trim [read $stream]] \n]
close $stream
set header {}
set figures [dict create]
foreach line $lines {
  if {[string match #* $line]} continue
  set fields [split $line ,]
  if {$header eq ""} { set header $fields; continue }
  if {[llength $fields] != [llength $header]} {
    puts "handoff_check: $flat has a row of [llength $fields] fields against [llength $header] names: $line"
    exit 1
  }
  set row [dict create]
  foreach name $header value $fields { dict set row $name $value }
  if {[dict get $row mode] ne "func"} continue
  dict set figures [dict get $row corner] [dict get $row group] $row
}

# ----------------------------------------------------------------------------
# Wrapper netlist from the view's pins
# ----------------------------------------------------------------------------
proc view_ports {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set ports [dict create]
  foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set bits [expr {[dict exists $ports $base bits] ? [dict get $ports $base bits] : {}}]
      dict set ports $base direction $direction
      dict set ports $base bits [linsert $bits end $bit]
    } else {
      dict set ports $name direction $direction
    }
  }
  return $ports
}

proc write_wrapper {ports file} {
  set names [dict keys $ports]
  set stream [open $file w]
  puts $stream "module rcal_wrapper ([join $names {, }]);"
  dict for {name port} $ports {
    set range ""
    if {[dict exists $port bits]} {
      set bits [dict get $port bits]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $stream "  [dict get $port direction] $range$name;"
  }
  set connections {}
  foreach name $names { lappend connections ".$name\($name\)" }
  puts $stream "  rcal u_rcal ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
}

# ----------------------------------------------------------------------------
# One session a corner and view
# ----------------------------------------------------------------------------
set measured [dict create]
set problems [dict create]
foreach corner $corners {
  set budgets [dict create]
  set clocks [dict create]
  dict for {group setting} $checked {
    lassign $setting clock multicycle patterns
    if {![dict exists $figures $corner $group]} {
      dict set problems $corner $group "no flat figures"
      continue
    }
    set row [dict get $figures $corner $group]
    set period [expr {[dict get $row period_ps] / $multicycle}]
    if {[dict exists $clocks $clock] && abs([dict get $clocks $clock] - $period) > 0.01} {
      dict set problems $corner $group "budget clock period [dict get $row period_ps] ps is not $multicycle $clock periods"
      continue
    }
    dict set clocks $clock $period
    set budget [dict create patterns $patterns clock $clock multicycle $multicycle]
    foreach key {direction budget_max_ps budget_min_ps reference_early_ps reference_late_ps setup_uncertainty_ps hold_uncertainty_ps} {
      dict set budget [regsub {_ps$} $key ""] [dict get $row $key]
    }
    dict set budgets $group $budget
  }

  foreach {kind check} $kinds {
    set view [dict get $views $corner $kind]
    set name [expr {$kind eq "setup" ? $corner : "${corner}_$kind"}]
    set wrapper [file join $temporary handoff_[pid]_$name.v]
    write_wrapper [view_ports $view] $wrapper
    set out [file join $temporary handoff_[pid]_$name.tcl]
    set ::env(HANDOFF_LIBS)    [lsearch -all -inline -not [dict get $corner_libraries $corner] *fake*]
    set ::env(HANDOFF_VIEW)    $view
    set ::env(HANDOFF_WRAPPER) $wrapper
    set ::env(HANDOFF_CLOCKS)  $clocks
    set ::env(HANDOFF_BUDGETS) $budgets
    set ::env(HANDOFF_OUT)     $out
    set ::env(HANDOFF_REPORT)  [expr {$report eq "" ? "" : "[file rootname $report]_$name[file extension $report]"}]
    if {$report ne ""} { file delete $::env(HANDOFF_REPORT) }
    if {[catch {exec sta -no_init -no_splash -exit [info script] 2>@1} log] || ![file exists $out]} {
      puts [join [lrange [split $log \n] end-20 end] \n]
      puts "handoff_check: the $name session failed"
      exit 1
    }
    set stream [open $out]
    dict set measured $corner $kind [read $stream]
    close $stream
    file delete $out $wrapper
  }
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
proc number {value} { return [expr {$value eq "" ? "-" : [format %.1f $value]}] }

set failures 0
set pessimism [dict create]
foreach corner $corners {
  foreach {kind check} $kinds {
    puts "handoff_check: $check at $corner on [dict get $views $corner $kind]"
  }
}
puts "handoff_check: against the flat figures of $flat"
puts "handoff_check: a view may give at most $tolerance ps more slack than the flat block"
puts [format "%-6s %-12s %-6s %9s %9s %8s  %s" corner group check flat_ps view_ps diff_ps result]
foreach corner $corners {
  dict for {group setting} $checked {
    if {[dict exists $problems $corner $group]} {
      puts [format "%-6s %-12s %-6s %9s %9s %8s  %s" $corner $group - - - - "FAIL ([dict get $problems $corner $group])"]
      incr failures
      continue
    }
    set row [dict get $figures $corner $group]
    foreach {kind check} $kinds {
      set entry [dict get $measured $corner $kind $group]
      set flat_slack [dict get $row ${check}_slack_ps]
      set view_slack [dict get $entry $check]
      set difference ""
      set ports [dict get $entry ports]
      set timed [dict get $entry ${check}_ports]
      if {$ports == 0} {
        set verdict "FAIL (the view has no port [lindex $setting 2])"
      } elseif {$timed < $ports} {
        set verdict "FAIL ([expr {$ports - $timed}] of $ports ports without a $check arc in the view)"
      } elseif {$flat_slack eq ""} {
        set verdict "FAIL (no flat figure)"
      } else {
        set difference [expr {$view_slack - $flat_slack}]
        set verdict [expr {$difference <= $tolerance ? "pass" : "FAIL (optimistic by more than $tolerance ps)"}]
        if {![dict exists $pessimism $group] || -$difference > [lindex [dict get $pessimism $group] 0]} {
          dict set pessimism $group [list [expr {-$difference}] $corner $check]
        }
      }
      if {$verdict ne "pass"} { incr failures }
      puts [format "%-6s %-12s %-6s %9s %9s %8s  %s" $corner $group $check \
        [number $flat_slack] [number $view_slack] [number $difference] $verdict]
    }
  }
}

puts "handoff_check: largest pessimism of each group, flat slack less view slack"
dict for {group worst} $pessimism {
  lassign $worst value corner check
  puts [format "handoff_check:   %-12s %7.1f ps (%s, %s)" $group $value $check $corner]
}

if {$failures} {
  puts "handoff_check: $failures misses"
  exit 1
}
puts "handoff_check: no view gives more slack than the flat block at either corner"
