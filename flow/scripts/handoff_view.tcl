# ============================================================================
# handoff_view.tcl : setup or hold timing view of one corner
# ============================================================================

set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set work_dir $::env(VIEW_WORK_DIR)
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set view $::env(VIEW_FILE)
if {$kind ni {setup hold}} { error "view: VIEW_KIND is '$kind', not setup or hold" }
set tag ${kind}_view_$corner
file mkdir $work_dir

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs { read_liberty $lib }
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set view_sdc $work_dir/${tag}_[file tail $::env(FLOW_SDC)]
set sink [open $view_sdc w]
puts $sink [regsub -all -line {^\s*source\s+constraints/environment.sdc\s*$} $text \
  "source $work_dir/${tag}_environment.sdc"]
close $sink
set source [open constraints/environment.sdc]
set environment [read $source]
close $source

# The output load is left out. The installed writer keeps set_load while it
# finds the clock-to-output delays and then adds the load's own delay from
# the driver's table, so the load would be counted twice.
set sink [open $work_dir/${tag}_environment.sdc w]
puts $sink [regsub -all -line {^\s*set_load\s.*$} $environment ""]
close $sink

# The top's driver delay is derated like any cell of the top
foreach side {early late} {
  if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+-cell_delay\\s+(\[0-9.\]+)\\s*\$" $environment -> factor]} {
    error "view: no plain -$side -cell_delay derate in constraints/environment.sdc"
  }
  set derate($side) $factor
}
if {![regexp -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]\s*$} $environment -> driver driver_pin]} {
  error "view: no set_driving_cell on all inputs in constraints/environment.sdc"
}

# The port delays are skipped while the constraints are read. OpenSTA can
# neither unset a delay that has a reference pin nor time one whose clock is
# deleted below, and the model writer sets port delays aside in any case.
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $view_sdc
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The writer gives arcs only to clocks defined on ports
set divided [get_clocks -quiet {clk_half clk_quarter}]
if {[llength $divided] != 2} { error "view: clk_half and clk_quarter not both defined by $::env(FLOW_SDC)" }
delete_generated_clock $divided

# ----------------------------------------------------------------------------
# Nominal model of the writer
# ----------------------------------------------------------------------------
set design [[ord::get_db_block] getName]
set library [expr {$kind eq "setup" ? "${design}_$corner" : "${design}_${corner}_hold"}]
set model $work_dir/${tag}_model.lib
write_timing_model -library_name $library -cell_name $design $model

set source [open $model]
set lines [split [read $source] \n]
close $source

# ----------------------------------------------------------------------------
# Arcs of the model
# ----------------------------------------------------------------------------
# Each table is recorded with its line, pin, clock pin and timing type. The
# writer puts related_pin and timing_type ahead of the tables of a group.
set tables {}
set depth 0
set pin ""
set group_depth -1
set table_depth -1
set capacitance [dict create]
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
    set pin $name
    set pin_depth $depth
  } elseif {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    set group_depth $depth
    set related ""
    set type ""
  } elseif {$group_depth >= 0 && [regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$} $line -> related]} {
  } elseif {$group_depth >= 0 && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;\s*$} $line -> type]} {
  } elseif {$group_depth >= 0 && [regexp {^\s*(\w+)\((\w+)\)\s*\{\s*$} $line -> table]} {
    set table_depth $depth
  } elseif {$table_depth >= 0 && [regexp {^\s*values\("([^"]+)"\)\s*;\s*$} $line -> values]} {
    lappend tables [dict create line $number pin $pin related $related type $type table $table values [split $values ,]]
  } elseif {$table_depth >= 0 && [regexp {^\s*index_1\("([^"]+)"\)\s*;\s*$} $line -> index]} {
    dict set axes $pin $related $type $table [split [string map {" " ""} $index] ,]
  } elseif {$pin ne "" && $group_depth < 0 && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;\s*$} $line -> value]} {
    dict set capacitance $pin $value
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth <= $table_depth} { set table_depth -1 }
  if {$depth <= $group_depth} { set group_depth -1 }
  if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
}
if {$depth != 0} { error "view: unbalanced braces in $model" }

# Clock of each clock pin and the pins whose arcs are rewritten
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
}
set inputs [dict create]
set outputs [dict create]
set clock_pins [dict create]
foreach entry $tables {
  dict with entry {
    switch -- $type {
      rising_edge                               { set group outputs }
      hold_rising - setup_rising                { set group inputs }
      min_clock_tree_path - max_clock_tree_path { continue }
      default { error "view: no rule for timing type '$type' on pin $pin of $model" }
    }
    if {![dict exists $clock_of $related]} { error "view: $pin is timed to $related, which carries no clock" }
    set clock [dict get $clock_of $related]
    if {[dict exists [set $group] $pin] && [dict get [set $group] $pin] ne $clock} {
      error "view: $pin is timed to two clocks"
    }
    dict set $group $pin $clock
    dict set clock_pins $related 1
  }
}

# ----------------------------------------------------------------------------
# Driver delay that the top adds
# ----------------------------------------------------------------------------
# Every input is characterised behind the block's own driving cell, because
# the clock nets run from the pins to root buffers far inside the outline and
# their wire delay depends on that driver. The top adds the same cell's delay
# into the pin's lumped capacitance, less its delay at no load as SDC counts
# a driving cell, so that delay is taken out of every arc again. It is found
# in a bare sta session with one cell a pin and one without load.
set probe_pins [lsort -unique [concat [dict keys $inputs] [dict keys $clock_pins]]]
set probe_loads {}
foreach pin $probe_pins {
  if {![dict exists $capacitance $pin]} { error "view: no capacitance for pin $pin in $model" }
  lappend probe_loads [dict get $capacitance $pin]
}
lappend probe_loads 0
set sink [open $work_dir/${tag}_probe.v w]
set indices [lsearch -all $probe_loads *]
puts $sink "module driver_probe ([join [lmap index $indices {string cat a$index , y$index}] {, }]);"
foreach index $indices {
  puts $sink "  input a$index;\n  output y$index;\n  $driver u$index (.A(a$index), .$driver_pin\(y$index));"
}
puts $sink "endmodule"
close $sink
set sink [open $work_dir/${tag}_probe.tcl w]
puts $sink "foreach lib {$libs} { read_liberty \$lib }"
puts $sink "read_verilog $work_dir/${tag}_probe.v"
puts $sink "link_design driver_probe"
puts $sink "create_clock -name probe -period 1000"
puts $sink "set_input_delay 0 -clock probe \[all_inputs\]"
puts $sink "set_input_transition 0 \[all_inputs\]"
puts $sink "set_output_delay 0 -clock probe \[all_outputs\]"
foreach index $indices load $probe_loads { puts $sink "set_load $load \[get_ports y$index\]" }
puts $sink "foreach index {$indices} {"
puts $sink "  set values {}"
puts $sink "  foreach rf {rise fall} {"
puts $sink "    set end \[find_timing_paths -\${rf}_to \[get_ports y\$index\] -path_delay max\]"
puts $sink "    lappend values \[expr {\[\$end data_arrival_time\] * 1e12}\]"
puts $sink "  }"
puts $sink "  puts \"probe \$index \[join \$values\]\""
puts $sink "}"
close $sink
set probe_log [exec sta -no_init -no_splash -exit $work_dir/${tag}_probe.tcl 2>@1]
set probed [dict create]
foreach line [split $probe_log \n] {
  if {![regexp {^probe (\d+) (\S+) (\S+)$} $line -> index rise fall]} continue
  if {![string is double -strict $rise] || ![string is double -strict $fall]} { error "view: probe line not numeric: $line" }
  dict set probed $index [dict create rise $rise fall $fall]
}
if {[dict size $probed] != [llength $indices]} {
  error "view: driver probe gave [dict size $probed] of [llength $indices] loads:\n$probe_log"
}
set unloaded [dict get $probed [lindex $indices end]]
set driver_delay [dict create]
foreach pin $probe_pins index [lrange $indices 0 end-1] {
  foreach rf {rise fall} {
    dict set driver_delay $pin $rf [expr {[dict get $probed $index $rf] - [dict get $unloaded $rf]}]
  }
}

# ----------------------------------------------------------------------------
# Timing from the pins
# ----------------------------------------------------------------------------
# The writer takes each margin relative to the clock edge at the clock pin
# and from the input's own arrival, the worst over the endpoints. The full
# margin also holds the block's driver delay at the data pin. Results in ps.
proc input_margins {port} {
  set result [dict create]
  foreach rf {rise fall} {
    foreach side {min max} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set full [expr {[$end data_arrival_time] * 1e12}]
        set clock [expr {[$end target_clk_delay] * 1e12}]
        set check [expr {[$end margin] * 1e12}]
        foreach {name data} [list writer [expr {$full - $start}] full $full] {
          set value [expr {$side eq "min" ? $clock - $data + $check : $data - $clock + $check}]
          if {![dict exists $result $name $side $rf] || $value > [dict get $result $name $side $rf]} {
            dict set result $name $side $rf $value
          }
        }
      }
    }
  }
  return $result
}

proc output_arrivals {port} {
  set result [dict create]
  foreach rf {rise fall} {
    foreach side {min max} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        dict set result $side $rf [expr {[$end data_arrival_time] * 1e12}]
      }
    }
  }
  return $result
}

# Requirements with the block's derates, as the flat block sees them. The
# top's -cell_delay and -net_delay derates do not reach check arcs.
dict for {pin clock} $inputs { set_input_delay 0 -clock $clock [get_ports $pin] }
set derated [dict create]
dict for {pin clock} $inputs { dict set derated $pin [input_margins [get_ports $pin]] }

# Nominal margins, to compare with the writer's, and nominal clock-to-output
# delays, as the writer takes them
unset_timing_derate
set nominal [dict create]
dict for {pin clock} $inputs { dict set nominal $pin [input_margins [get_ports $pin]] }
dict for {pin clock} $outputs { set_output_delay 0 -clock $clock [get_ports $pin] }
set arrivals [dict create]
dict for {pin clock} $outputs { dict set arrivals $pin [output_arrivals [get_ports $pin]] }

# Late arrivals of a setup view with the block's output load on the far end
# of each extracted pin net. The parasitics are read again after set_load,
# because a load set on a timed design is lumped at the driver and the wire
# delay under it is lost.
if {$kind eq "setup"} {
  if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $environment -> output_load]} {
    error "view: no set_load on all outputs in constraints/environment.sdc"
  }
  set_load $output_load [all_outputs]
  read_spef $flow_dir/final.spef
  set loaded [dict create]
  dict for {pin clock} $outputs { dict set loaded $pin [output_arrivals [get_ports $pin]] }
}

# Value of a one-axis table at a load, linear between its two nearest loads
proc table_value {axis values load} {
  set index 0
  while {$index < [llength $axis] - 2 && $load > [lindex $axis $index+1]} { incr index }
  lassign [lrange $axis $index $index+1] load_0 load_1
  lassign [lrange $values $index $index+1] value_0 value_1
  return [expr {$value_0 + ($value_1 - $value_0) * ($load - $load_0) / ($load_1 - $load_0)}]
}

# ----------------------------------------------------------------------------
# Rewritten arcs
# ----------------------------------------------------------------------------
# A check value of the writer must equal the nominal margin above within its
# printed precision. It is replaced by the derated full margin, less the
# top's derated driver delays at the data and clock pins. A clock-to-output
# table must give the late arrival at the pin's own load, extrapolated from
# the first two loads, within the bound below, which covers the curvature of
# the driver's delay over that step. It loses the clock pin's driver delay.
# A setup table then moves so that it gives the late arrival under the
# block's output load, and a hold table by the difference of the early and
# late arrival, which leaves it without the wire delay under a load.
set check_precision 0.001
set table_bound 0.05
set worst_table 0.0
set worst_wire 0.0
set counts [dict create hold 0 setup 0 clock_to_output 0]
foreach entry $tables {
  dict with entry {
    set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
    switch -glob -- $type,$table {
      hold_rising,*_constraint - setup_rising,*_constraint {
        set side [expr {$type eq "hold_rising" ? "min" : "max"}]
        if {[llength $values] != 1} { error "view: $type table of $pin is not scalar" }
        if {![dict exists $nominal $pin writer $side $rf]} { error "view: no $side path from $pin ($rf)" }
        set expected [dict get $nominal $pin writer $side $rf]
        if {abs($values - $expected) > $check_precision} {
          error "view: $type $rf of $pin is $values in the model and [format %.5f $expected] from the paths"
        }
        set data_driver [dict get $driver_delay $pin $rf]
        set clock_driver [dict get $driver_delay $related rise]
        if {$side eq "max"} {
          set value [expr {[dict get $derated $pin full max $rf] - $derate(late) * $data_driver + $derate(early) * $clock_driver}]
        } else {
          set value [expr {[dict get $derated $pin full min $rf] - $derate(late) * $clock_driver + $derate(early) * $data_driver}]
        }
        lset lines $line [regsub {values\("[^"]+"\)} [lindex $lines $line] "values(\"[format %.5f $value]\")"]
        dict incr counts [expr {$side eq "min" ? "hold" : "setup"}]
      }
      rising_edge,cell_rise - rising_edge,cell_fall {
        if {![dict exists $arrivals $pin min $rf] || ![dict exists $arrivals $pin max $rf]} {
          error "view: no clocked path to $pin ($rf)"
        }
        set axis [dict get $axes $pin $related $type $table]
        if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
          error "view: $table of $pin has [llength $values] values on [llength $axis] loads"
        }
        lassign $axis load_0 load_1
        lassign $values value_0 value_1
        set load [dict get $capacitance $pin]
        set extrapolated [expr {$value_0 + ($value_1 - $value_0) * ($load - $load_0) / ($load_1 - $load_0)}]
        set late [dict get $arrivals $pin max $rf]
        set residual [expr {abs($extrapolated - $late)}]
        if {$residual > $table_bound} {
          error "view: $table of $pin gives [format %.3f $extrapolated] ps at its load against a late arrival of [format %.3f $late] ps"
        }
        set worst_table [expr {max($worst_table, $residual)}]
        set shift [expr {-[dict get $driver_delay $related rise]}]
        if {$kind eq "hold"} {
          set shift [expr {$shift + [dict get $arrivals $pin min $rf] - $late}]
        } else {
          if {![dict exists $loaded $pin max $rf]} { error "view: no clocked path to $pin ($rf) under load" }
          set at_load [table_value $axis $values [expr {$load + $output_load}]]
          set shift [expr {$shift + [dict get $loaded $pin max $rf] - $at_load}]
          set worst_wire [expr {max($worst_wire, [dict get $loaded $pin max $rf] - $at_load)}]
        }
        set shifted {}
        foreach value $values { lappend shifted [format %.5f [expr {$value + $shift}]] }
        lset lines $line [regsub {values\("[^"]+"\)} [lindex $lines $line] "values(\"[join $shifted ,]\")"]
        dict incr counts clock_to_output
      }
      rising_edge,*_transition - *_clock_tree_path,* {}
      default { error "view: no rule for table $table of $type on pin $pin" }
    }
  }
}
foreach count {hold setup clock_to_output} {
  if {[dict get $counts $count] == 0} { error "view: no $count table rewritten in $model ($counts)" }
}
set clock_drivers {}
foreach clock_pin [dict keys $clock_pins] {
  lappend clock_drivers "$clock_pin [format %.2f [dict get $driver_delay $clock_pin rise]] ps"
}
puts "$kind view: [dict get $counts setup] setup, [dict get $counts hold] hold and [dict get $counts clock_to_output]\
  clock-to-output tables rewritten, driver delay taken out at [join $clock_drivers {, }],\
  largest table residual [format %.3f $worst_table] ps[expr {$kind eq "setup" ? ", largest wire delay under the\
  $output_load fF load [format %.3f $worst_wire] ps" : ""}]"

# ----------------------------------------------------------------------------
# Supply pins and header
# ----------------------------------------------------------------------------
set text [join $lines \n]
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "view: no nom_voltage in $model" }
set text [regsub -line {^(\s*nom_voltage\s*:.*)$} $text \
  "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"]
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set power_pin "pg_pin ($net) {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
  if {![regsub $pattern $text $power_pin text]} { error "view: no supply pin $net in $model" }
}
set corner_name [expr {$corner eq "slow" ? "SS" : "FF"}]
set sink [open $work_dir/$tag.lib w]
puts $sink "/* Generated by flow/scripts/handoff_view.tcl ($kind) from final.odb, final.spef and $::env(FLOW_SDC) at $corner_name */"
puts -nonewline $sink $text
close $sink
file rename -force $work_dir/$tag.lib $view
