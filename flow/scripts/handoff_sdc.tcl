# ============================================================================
# handoff_sdc.tcl : compact constraints of one mode for the top
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set usage "usage: tclsh flow/scripts/handoff_sdc.tcl -mode MODE -constraints SDC -input WRITTEN_SDC -netlist VERILOG -output SDC"
if {[llength $argv] % 2} { error $usage }
set writer "flow/scripts/finish.tcl (step sdc)"
foreach {option value} $argv {
  switch -- $option {
    -mode        { set mode $value }
    -constraints { set constraints $value }
    -input       { set input $value }
    -netlist     { set netlist $value }
    -output      { set output $value }
    default      { error $usage }
  }
}
foreach name {mode constraints input netlist output} {
  if {![info exists $name]} { error $usage }
}

# ----------------------------------------------------------------------------
# Netlist ports and scan data inputs
# ----------------------------------------------------------------------------
set stream [open $netlist]
set verilog [read $stream]
close $stream

set bus_width [dict create]
foreach {match high low name} [regexp -all -inline {\n\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;} $verilog] {
  dict set bus_width $name [expr {abs($high - $low) + 1}]
}
set scan_inputs [regexp -all {\.SI\(} $verilog]
unset verilog

# ----------------------------------------------------------------------------
# Commands as written by write_sdc
# ----------------------------------------------------------------------------
set stream [open $input]
set lines [split [read $stream] \n]
close $stream

set commands {}
set pending ""
foreach line $lines {
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} continue
  if {[string index $line end] eq "\\"} {
    append pending [string range $line 0 end-1] " "
    continue
  }
  lappend commands [regsub -all {\s+} [string trim "$pending$line"] " "]
  set pending ""
}
if {$pending ne ""} { error "$input ends inside a command: $pending" }

# write_sdc prints four decimals, so 1017.25 comes back as 1017.2499
proc round_numbers {command} {
  set words {}
  foreach word [split $command " "] {
    if {[regexp {^-?\d+\.\d+$} $word]} {
      set word [regsub {\.$} [regsub {0+$} [format %.3f $word] ""] ""]
    }
    lappend words $word
  }
  return [join $words " "]
}
set commands [lmap command $commands { round_numbers $command }]

# ----------------------------------------------------------------------------
# Sort by kind
# ----------------------------------------------------------------------------
foreach section {design clocks mode ports exceptions derates} { set kept($section) {} }
set port_groups [dict create]
set dropped [dict create]

foreach command $commands {
  set verb [lindex [split $command " "] 0]
  switch -- $verb {
    current_design {
      lappend kept(design) $command
    }
    create_clock - create_generated_clock - set_clock_uncertainty - set_propagated_clock {
      lappend kept(clocks) $command
    }
    set_case_analysis {
      lappend kept(mode) $command
    }
    set_input_delay - set_output_delay {
      if {![regexp {^(.*) \[get_ports \{([^\}\s]+)\}\]$} $command -> key port]} {
        error "unparsed port delay in $input: $command"
      }
      dict lappend port_groups $key $port
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      set pins [regexp -all -inline {\[get_pins \{([^\}]+)\}\]} $command]
      if {[llength $pins] > 2} {
        # Every scan data input goes into one pattern, since the flat block
        # has no other pin of that name
        set names [lsort -unique [dict values $pins]]
        if {![regexp {^set_false_path -to \[list (\[get_pins \{[^\}]+/SI\}\] ?)+\]$} $command]
            || [llength $names] != $scan_inputs} {
          error "pin list in $input is not exactly the $scan_inputs scan data inputs of $netlist: [string range $command 0 200]"
        }
        set command "set_false_path -to \[get_pins */SI\]"
      }
      lappend kept(exceptions) $command
    }
    set_timing_derate {
      lappend kept(derates) $command
    }
    set_driving_cell - set_load {
      dict incr dropped $verb
    }
    default {
      error "unparsed command in $input: $command"
    }
  }
}

# The writer lists the macros' derates in no fixed order
set derates_all  [lsearch -all -inline -not $kept(derates) {*get_lib_cells*}]
set derates_cell [lsort [lsearch -all -inline $kept(derates) {*get_lib_cells*}]]
set kept(derates) [concat $derates_all $derates_cell]

# ----------------------------------------------------------------------------
# Port budgets, one command for each clock, edge and value
# ----------------------------------------------------------------------------
dict for {key ports} $port_groups {
  set bits [dict create]
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus index]} { dict lappend bits $bus $index }
  }
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[\d+\]$} $port -> bus]} {
      if {[llength [lsort -unique [dict get $bits $bus]]] == [dict get $bus_width $bus]} {
        if {"$bus\[*\]" ni $names} { lappend names "$bus\[*\]" }
        continue
      }
    }
    lappend names $port
  }
  lappend kept(ports) "$key \[get_ports {[join $names]}\]"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set titles {
  clocks     "Clocks"
  mode       "Mode"
  ports      "Port budgets against the mean clock arrival"
  exceptions "Exceptions"
  derates    "On-chip variation"
}
set rule "# [string repeat - 76]"

# Reasons of the exceptions, as the mode constraints give them
set reasons {
  {^set_max_delay .*-from \[get_clocks}     "Register ring crossings, bounded in place of the setup check since the data is held behind a synchronized handshake"
  {^set_false_path -hold -from \[get_clocks} "No common clock across the ring crossings, so no hold check"
  {^set_max_delay .*-from \[get_ports \{?scan_en\}?\]} "scan_en to the ring flip-flops, bounded at one clk_scan period, since the tester changes it only while clk_ring is held"
  {^set_max_delay .*-from (\[list )?\[get_ports} "Asynchronous resets into their synchronizers, bounded in place of the setup check"
  {^set_false_path -to \[get_pins \*/SI\]$}  "Scan data inputs carry no path while scan_en is held at 0"
}

set sink [open $output w]
puts $sink "# Generated by flow/scripts/handoff_sdc.tcl from [file tail $input], written by $writer from $constraints"
puts $sink "# Mode $mode of the flat block. Objects are named by instance path"
if {[dict size $dropped]} {
  puts $sink "# inside the block. The port drivers and loads of the block's own runs"
  puts $sink "# ([join [lsort [dict keys $dropped]] {, }]) are left to the top."
} else {
  puts $sink "# inside the block."
}
foreach command $kept(design) { puts $sink $command }
puts $sink "set_units -time ps"
foreach {section title} $titles {
  if {![llength $kept($section)]} continue
  puts $sink "\n$rule\n# $title\n$rule"
  set last_reason ""
  foreach command $kept($section) {
    set reason ""
    foreach {pattern text} $reasons {
      if {[regexp $pattern $command]} { set reason $text; break }
    }
    if {$reason ne "" && $reason ne $last_reason} { puts $sink "# $reason" }
    set last_reason $reason
    puts $sink $command
  }
}
close $sink
