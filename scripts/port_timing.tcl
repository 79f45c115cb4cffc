# ============================================================================
# port_timing.tcl : port budgets and pin timing for the chip top
# ============================================================================

set corners {slow fast}
set mode_groups [dict create \
  func [dict create \
    tap_iq        {tap_iq*} \
    tap_valid     {tap_valid} \
    tap_grp       {tap_grp*} \
    tap_phase     {tap_phase} \
    weight        {wt_valid wt_chain* wt_gain* wt_angle* wt_delay*} \
    wt_phase      {wt_phase} \
    slot_strobe   {slot_strobe} \
    ring_in       {ring_in_valid ring_in_data*} \
    ring_out      {ring_out_valid ring_out_data*} \
    scan_out      {scan_out*} \
    scan_ring_out {scan_ring_out}] \
  shift [dict create \
    scan_in       {scan_in*} \
    scan_en       {scan_en} \
    scan_out      {scan_out*} \
    scan_ring_in  {scan_ring_in} \
    scan_ring_out {scan_ring_out}]]

# ----------------------------------------------------------------------------
# Corner session, run by openroad
# ----------------------------------------------------------------------------
proc sdc_delays {file ports} {
  # Port delays and their reference pins as the constraints left them, read
  # back from write_sdc
  set delays [dict create]
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*-(max|min)\s} $line -> direction value side]} continue
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> names] && ![regexp {\[get_ports (\S+)\]\s*$} $line -> names]} continue
    set reference ""
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
      regexp {\-reference_pin \[get_pins (\S+)\]} $line -> reference
    }
    foreach name $names {
      if {[lsearch -exact $ports $name] < 0} continue
      dict lappend delays $side $value
      if {[regexp {\-clock \[get_clocks \{?([^\}\]]+)\}?\]} $line -> clock]} { dict set delays clock $clock 1 }
      if {$reference ne ""} { dict set delays reference $reference 1 }
    }
  }
  close $stream
  return $delays
}

proc clock_uncertainty {file clock side} {
  set value 0.0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp "^set_clock_uncertainty -$side (\\S+) \\{?$clock\\}?\\s*\$" $line -> found]} { set value $found }
  }
  close $stream
  return $value
}

# A timed value: a number that is not the timer's infinity of an untimed pin
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Worst of the rise and fall values of a pin property; "" where none is set
proc pin_extreme {pin property side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[finite $value]} { lappend values $value }
  }
  return [expr {$values eq "" ? "" : [tcl::mathfunc::$side {*}$values]}]
}

# Time after the launching edge by which an input must arrive (max) or
# before which it must not change (min), from arrival plus slack
proc pin_required {pin side} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {![finite $arrival] || ![finite $slack]} continue
    lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  if {$values eq ""} { return "" }
  return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

proc register_latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} { return "" }
  return [expr {($late + $early) / 2.0}]
}

if {[info commands ord::get_db] ne ""} {
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  foreach lib $::env(PORT_TIMING_LIBS) { read_liberty $lib }
  read_db $::env(PORT_TIMING_ODB)
  source [file join [file dirname [info script]] parasitics.tcl]
  load_parasitics $::env(PORT_TIMING_SPEF) $::env(PLATFORM_DIR)
  set ::clock_tree_built 1
  read_sdc $::env(PORT_TIMING_SDC)
  set_propagated_clock [all_clocks]
  set written $::env(PORT_TIMING_OUT).sdc
  write_sdc -no_timestamp $written

  set result [dict create]
  dict for {group patterns} [dict create {*}$::env(PORT_TIMING_GROUPS)] {
    set ports [join [get_ports -quiet $patterns]]
    set names {}
    foreach port $ports { lappend names [get_full_name $port] }
    set entry [dict create ports [llength $ports]]
    if {![llength $ports]} { dict set result $group $entry; continue }

    set direction [get_property [lindex $ports 0] direction]
    if {$direction eq "input"} {
      set cells [get_fanout -from $ports -flat -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $ports -flat -startpoints_only -only_cells]
    }
    set latencies {}
    set clocks {}
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        set value [register_latency $pin]
        if {$value ne ""} { lappend latencies $value }
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
      }
    }

    set setup ""
    set hold ""
    foreach port $ports {
      foreach {side property} {setup slack_max hold slack_min} {
        set value [get_property $port $property]
        if {![finite $value]} continue
        if {[set $side] eq "" || $value < [set $side]} { set $side $value }
      }
    }

    dict set entry direction $direction
    dict set entry clocks [lsort -unique $clocks]
    dict set entry latencies $latencies
    dict set entry setup $setup
    dict set entry hold $hold
    set delays [sdc_delays $written $names]
    dict set entry delays $delays

    # Budget clock and the register its delays count from
    set budget_clocks [expr {[dict exists $delays clock] ? [dict keys [dict get $delays clock]] : {}}]
    set references [expr {[dict exists $delays reference] ? [dict keys [dict get $delays reference]] : {}}]
    dict set entry budget_clocks $budget_clocks
    dict set entry references [llength $references]
    if {[llength $budget_clocks] == 1} {
      set clock [lindex $budget_clocks 0]
      dict set entry period [get_property [get_clocks $clock] period]
      dict set entry setup_uncertainty [clock_uncertainty $written $clock setup]
      dict set entry hold_uncertainty [clock_uncertainty $written $clock hold]
    }
    if {[llength $references] == 1} {
      set pin [get_pins [lindex $references 0]]
      dict set entry reference_early [get_property $pin arrival_min_rise]
      dict set entry reference_late [get_property $pin arrival_max_rise]
    } elseif {![llength $references]} {
      dict set entry reference_early 0.0
      dict set entry reference_late 0.0
    }

    # Pin timing against the clock edge at the block's clock port
    set late {}
    set early {}
    foreach port $ports {
      set pin [sta::get_port_pin $port]
      if {$direction eq "input"} {
        set value [pin_required $pin max]
        if {$value ne ""} { lappend late $value }
        set value [pin_required $pin min]
        if {$value ne ""} { lappend early $value }
      } else {
        set value [pin_extreme $pin arrival_max max]
        if {$value ne ""} { lappend late $value }
        set value [pin_extreme $pin arrival_min min]
        if {$value ne ""} { lappend early $value }
      }
    }
    if {$direction eq "input"} {
      dict set entry required_max [expr {$late eq "" ? "" : [tcl::mathfunc::min {*}$late]}]
      dict set entry required_min [expr {$early eq "" ? "" : [tcl::mathfunc::max {*}$early]}]
    } else {
      dict set entry output_max [expr {$late eq "" ? "" : [tcl::mathfunc::max {*}$late]}]
      dict set entry output_min [expr {$early eq "" ? "" : [tcl::mathfunc::min {*}$early]}]
    }
    dict set result $group $entry
  }
  file delete $written

  set out [open $::env(PORT_TIMING_OUT) w]
  puts $out $result
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Arguments, run by tclsh
# ----------------------------------------------------------------------------
set odb build/flow/final.odb
set sdc constraints/rcal_func.sdc
set mode func
set csv ""
set threads 4
set extra_groups [dict create]
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    -sdc     { set sdc [lindex $argv [incr index]] }
    -mode    { set mode [lindex $argv [incr index]] }
    -csv     { set csv [lindex $argv [incr index]] }
    -threads { set threads [lindex $argv [incr index]] }
    -group   {
      dict set extra_groups [lindex $argv [incr index]] [lindex $argv [incr index]]
    }
    default  { set odb $argument }
  }
}
if {![dict exists $mode_groups $mode]} {
  puts "port_timing: no port groups for mode $mode (one of [dict keys $mode_groups])"
  exit 1
}
set groups [dict merge [dict get $mode_groups $mode] $extra_groups]
if {![file exists $odb]} {
  puts "port_timing: $odb does not exist"
  exit 1
}

source [file join [file dirname [info script]] corner_libraries.tcl]

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------
set measured [dict create]
foreach corner $corners {
  set out [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] port_timing_[pid]_$corner.tcl]
  set ::env(PORT_TIMING_LIBS)   [dict get $corner_libraries $corner]
  set ::env(PORT_TIMING_ODB)    $odb
  set ::env(PORT_TIMING_SPEF)   [file rootname $odb].spef
  set ::env(PORT_TIMING_SDC)    $sdc
  set ::env(PORT_TIMING_OUT)    $out
  set ::env(PORT_TIMING_GROUPS) $groups
  set ::env(PLATFORM_DIR)       $platform_dir
  set failed [catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1} log]
  file delete -force $out.sdc
  if {$failed || ![file exists $out]} {
    puts [join [lrange [split $log \n] end-20 end] \n]
    puts "port_timing: the $corner session failed"
    exit 1
  }
  set stream [open $out]
  dict set measured $corner [read $stream]
  close $stream
  file delete $out
}

# ----------------------------------------------------------------------------
# Table, figures and verdict
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the port registers. For an
# input, the accepted window is the latest and earliest external delay that
# still meets setup and hold. For an output, it is the largest and smallest
# external delay that the block's clock-to-pin time leaves room for.
#
# The pin figures refer to the clock edge at the block's clock port. An
# input's setup time counts back from the capturing edge of the budget
# clock, its hold time forward from the launching edge, both without the
# block's own uncertainty. An output's delays count from the launching edge.
proc bound {values side} {
  if {$values eq ""} { return "" }
  return [tcl::mathfunc::$side {*}$values]
}
proc number {value} { return [expr {$value eq "" ? "-" : [format %.1f $value]}] }
proc field {entry key} { return [expr {[dict exists $entry $key] ? [dict get $entry $key] : ""}] }

set columns {mode corner group direction clock ports budget_max_ps budget_min_ps setup_slack_ps hold_slack_ps
  reference_early_ps reference_late_ps period_ps setup_uncertainty_ps hold_uncertainty_ps
  input_setup_ps input_hold_ps output_max_ps output_min_ps register_min_ps register_mean_ps register_max_ps result}
set rows {}

set failures 0
puts [format "%-6s %-13s %-4s %-12s %5s %8s %8s %8s %8s %9s %9s %8s %8s %8s  %s" \
  corner group dir clock ports max_ps min_ps setup_ps hold_ps accept_max accept_min clk_min clk_mean clk_max result]
foreach corner $corners {
  dict for {group entry} [dict get $measured $corner] {
    if {[dict get $entry ports] == 0} {
      puts [format "%-6s %-13s %s" $corner $group "FAIL (no port matches [dict get $groups $group])"]
      lappend rows [list $mode $corner $group - - 0 {*}[lrepeat 16 ""] "no port"]
      incr failures
      continue
    }
    set delays [dict get $entry delays]
    set budget_max [bound [expr {[dict exists $delays max] ? [dict get $delays max] : ""}] max]
    set budget_min [bound [expr {[dict exists $delays min] ? [dict get $delays min] : ""}] min]
    set setup [dict get $entry setup]
    set hold [dict get $entry hold]
    set latencies [dict get $entry latencies]
    set accept_max [expr {$budget_max eq "" || $setup eq "" ? "" : $budget_max + $setup}]
    set accept_min [expr {$budget_min eq "" || $hold eq "" ? "" : $budget_min - $hold}]

    set misses {}
    if {$budget_max eq "" || $budget_min eq ""} { lappend misses "no delay" }
    if {[llength [field $entry budget_clocks]] != 1} { lappend misses "budget clocks [join [field $entry budget_clocks] ,]" }
    if {[field $entry references] > 1} { lappend misses "several reference pins" }
    if {$setup eq "" || $setup < 0} { lappend misses setup }
    if {$hold eq "" || $hold < 0} { lappend misses hold }
    if {$latencies eq ""} { lappend misses "no registers" }
    set mean [expr {$latencies eq "" ? "" : [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set verdict [expr {$misses eq "" ? "pass" : "FAIL ([join $misses {, }])"}]
    set direction [dict get $entry direction]
    puts [format "%-6s %-13s %-4s %-12s %5d %8s %8s %8s %8s %9s %9s %8s %8s %8s  %s" \
      $corner $group [string range $direction 0 2] [join [dict get $entry clocks] ,] \
      [dict get $entry ports] [number $budget_max] [number $budget_min] [number $setup] [number $hold] \
      [number $accept_max] [number $accept_min] [number [bound $latencies min]] [number $mean] \
      [number [bound $latencies max]] $verdict]
    incr failures [llength $misses]

    set input_setup ""
    set input_hold ""
    if {$direction eq "input" && [field $entry period] ne ""} {
      set required [field $entry required_max]
      if {$required ne ""} { set input_setup [expr {[dict get $entry period] - $required - [dict get $entry setup_uncertainty]}] }
      set required [field $entry required_min]
      if {$required ne ""} { set input_hold [expr {$required - [dict get $entry hold_uncertainty]}] }
    }
    set row [list $mode $corner $group $direction [join [field $entry budget_clocks] " "] [dict get $entry ports]]
    foreach value [list $budget_max $budget_min $setup $hold [field $entry reference_early] [field $entry reference_late] \
        [field $entry period] [field $entry setup_uncertainty] [field $entry hold_uncertainty] $input_setup $input_hold \
        [field $entry output_max] [field $entry output_min] [bound $latencies min] $mean [bound $latencies max]] {
      lappend row [expr {$value eq "" ? "" : [format %.2f $value]}]
    }
    lappend rows [linsert $row end [expr {$misses eq "" ? "pass" : [join $misses "; "]}]]
  }
}

if {$csv ne ""} {
  set stream [open $csv w]
  puts $stream "# Generated by scripts/port_timing.tcl from [file normalize $odb] and $sdc"
  puts $stream [join $columns ,]
  foreach row $rows { puts $stream [join $row ,] }
  close $stream
}

if {$failures} {
  puts "port_timing: $failures misses"
  exit 1
}
puts "port_timing: every port group meets its budget at both corners"
