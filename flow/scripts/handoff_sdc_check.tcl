# ============================================================================
# handoff_sdc_check.tcl : hand-off constraints in a bare timer session
# ============================================================================

# Run by sta, not openroad, with the kit's Liberty as installed, the final
# netlist and one hand-off SDC alone, as the top will read them.
set sdc $::env(HANDOFF_SDC)
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Register clock pins held by a tie cell (the spare flops), taken before the
# constraints add their case analysis
set tied [dict create]
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict set tied [get_full_name $pin] 1 }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A pattern that matches nothing is only a warning to read_sdc, so its
# output is taken and any warning fails the check.
sta::redirect_string_begin
set failed [catch { read_sdc -echo $sdc } message]
set output [sta::redirect_string_end]
puts $output
if {$failed} {
  puts "handoff_sdc_check: $sdc does not load: $message"
  exit 1
}
set warnings [regexp -all -line -inline {^.*(?:Warning|Error).*$} $output]
if {[llength $warnings]} {
  puts "handoff_sdc_check: $sdc: [llength $warnings] warnings while loading"
  exit 1
}

# ----------------------------------------------------------------------------
# Setup checks
# ----------------------------------------------------------------------------
# check_setup counts an endpoint that no clock edge reaches as unconstrained
# and fails on it. It also reports the tied clock pins as unclocked, so the
# clock of each register is checked apart and those pins are left out, as
# in sign-off.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "handoff_sdc_check: clocks $clocks"
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
        -loops -generated_clocks]} {
  puts "handoff_sdc_check: $sdc: check_setup found problems"
  exit 1
}
sta::redirect_string_begin
check_setup -verbose -no_clock
set output [sta::redirect_string_end]
set unclocked {}
foreach line [split $output "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name] && ![dict exists $tied $pin_name]} { lappend unclocked $pin_name }
}
if {[llength $unclocked]} {
  puts "handoff_sdc_check: $sdc: [llength $unclocked] unclocked register pins, first [lindex $unclocked 0]"
  exit 1
}
puts "handoff_sdc_check: [dict size $tied] register clock pins tied off"
puts "handoff_sdc_check: $sdc loads and check_setup is clean"
