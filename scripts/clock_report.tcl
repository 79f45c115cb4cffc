# ============================================================================
# clock_report.tcl : clock skew and insertion per domain and corner
# ============================================================================

set corners {SS FF}
set modes [dict create \
  func  {clk_ref clk_half clk_quarter clk_ring} \
  shift {clk_scan clk_ring}]
set core_domains {clk_ref clk_half clk_quarter}

# The skew limit binds the domains of the specification. clk_scan runs
# through all three core trees, so its spread is printed but not judged.
set skew_domains {clk_ref clk_half clk_quarter clk_ring}

# ----------------------------------------------------------------------------
# Session of one mode and corner, run by openroad
# ----------------------------------------------------------------------------
# Latency of a sink is midway between its early and late clock arrival, as
# sign-off takes it for port budgets. Registers and macro clock pins count,
# clock gates do not. A sink without exactly one clock or without a finite
# arrival is returned as unmeasured, with the reason.
if {[info commands ord::get_db] ne ""} {
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  foreach lib $::env(CLOCK_REPORT_LIBS) { read_liberty $lib }
  read_db $::env(CLOCK_REPORT_ODB)
  source [file join [file dirname [info script]] parasitics.tcl]
  load_parasitics $::env(CLOCK_REPORT_SPEF) $::env(PLATFORM_DIR)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_REPORT_SDC)
  set_propagated_clock [all_clocks]

  # A clock pin held by a tie cell (the spare flops) is no sink
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] { dict set sinks [get_full_name $pin] $pin }
  }

  set latencies [dict create]
  set unmeasured {}
  dict for {name pin} $sinks {
    set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$cell getMaster] getName]]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
      lappend unmeasured [list $name [expr {$clocks eq "" ? "no clock" : "clocks [join $clocks {, }]"}]]
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set finite 1
    foreach value [list $late $early] {
      if {![string is double -strict $value] || abs($value) > 1e6} { set finite 0 }
    }
    if {!$finite} {
      lappend unmeasured [list $name "arrival $early/$late on [lindex $clocks 0]"]
      continue
    }
    dict lappend latencies [lindex $clocks 0] [list $name [expr {($late + $early) / 2.0}]]
  }

  set out [open $::env(CLOCK_REPORT_OUT) w]
  puts $out [list latencies $latencies unmeasured $unmeasured]
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Arguments and limits, run by tclsh
# ----------------------------------------------------------------------------
set limits [dict create skew 80.0 ref_insertion 350.0 divided_insertion 420.0 band 60.0]
set odb build/flow/final.odb
set sdc_files [dict create func constraints/rcal_func.sdc shift constraints/rcal_shift.sdc]
set csv ""
set threads 4
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    -skew - -ref_insertion - -divided_insertion - -band {
      dict set limits [string range $argument 1 end] [lindex $argv [incr index]]
    }
    -sdc       { dict set sdc_files func [lindex $argv [incr index]] }
    -shift_sdc { dict set sdc_files shift [lindex $argv [incr index]] }
    -csv       { set csv [lindex $argv [incr index]] }
    -threads   { set threads [lindex $argv [incr index]] }
    default    { set odb $argument }
  }
}
foreach file [list $odb {*}[dict values $sdc_files]] {
  if {![file exists $file]} {
    puts "clock_report: $file does not exist"
    exit 1
  }
}
set spef [file rootname $odb].spef
puts "clock_report: $odb, parasitics [expr {[file exists $spef] ? $spef : {extracted from the database}}]"

source [file join [file dirname [info script]] corner_libraries.tcl]
set corner_tags [dict create SS slow FF fast]

# ----------------------------------------------------------------------------
# One session a mode and corner
# ----------------------------------------------------------------------------
set measured [dict create]
dict for {mode sdc} $sdc_files {
  foreach corner $corners {
    set out [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid]_${mode}_$corner.tcl]
    set ::env(CLOCK_REPORT_LIBS) [dict get $corner_libraries [dict get $corner_tags $corner]]
    set ::env(CLOCK_REPORT_ODB)  $odb
    set ::env(CLOCK_REPORT_SPEF) $spef
    set ::env(CLOCK_REPORT_SDC)  $sdc
    set ::env(CLOCK_REPORT_OUT)  $out
    set ::env(PLATFORM_DIR)      $platform_dir
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1} log] || ![file exists $out]} {
      puts [join [lrange [split $log \n] end-20 end] \n]
      puts "clock_report: the $mode $corner session failed"
      exit 1
    }
    set stream [open $out]
    dict set measured $mode $corner [read $stream]
    close $stream
    file delete -force $out
  }
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
# A domain's insertion delay is the latency of its latest sink. The insertion
# limits and the 60 ps band both bind that figure, and the spread of the mean
# insertions is printed beside the band.
set failures 0
set rows {}
set row_format "%-5s %-3s %-12s %6s %9s %9s %9s %9s %7s %7s  %s"
puts [format $row_format mode corner domain sinks min_ps mean_ps max_ps skew_ps skew<= ins<= result]
dict for {mode domains} $modes {
  foreach corner $corners {
    set result [dict get $measured $mode $corner]
    set latencies [dict get $result latencies]
    set unmeasured [dict get $result unmeasured]
    dict for {clock entries} $latencies {
      if {$clock ni $domains} {
        foreach entry $entries { lappend unmeasured [list [lindex $entry 0] "clock $clock is no domain of $mode"] }
      }
    }

    set largest [dict create]
    set means [dict create]
    foreach clock $domains {
      set values [expr {[dict exists $latencies $clock] ? [lmap entry [dict get $latencies $clock] { lindex $entry 1 }] : {}}]
      set judged [expr {$clock in $skew_domains}]
      set skew_limit [expr {$judged ? [dict get $limits skew] : "-"}]
      set insertion_limit [switch -- $clock {
        clk_ref                { dict get $limits ref_insertion }
        clk_half - clk_quarter { dict get $limits divided_insertion }
        default                { string cat - }
      }]
      if {$values eq ""} {
        puts [format $row_format $mode $corner $clock 0 - - - - $skew_limit $insertion_limit "FAIL (no sinks)"]
        lappend rows [list $mode $corner $clock 0 "" "" "" ""]
        incr failures
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set skew [expr {$high - $low}]
      set misses {}
      if {$skew_limit ne "-" && $skew > $skew_limit} { lappend misses skew }
      if {$insertion_limit ne "-" && $high > $insertion_limit} { lappend misses insertion }
      if {$clock in $core_domains} {
        dict set largest $clock $high
        dict set means $clock $mean
      }
      set verdict [expr {!$judged ? "no limit" : $misses eq "" ? "pass" : "FAIL ([join $misses {, }])"}]
      puts [format "%-5s %-3s %-12s %6d %9.1f %9.1f %9.1f %9.1f %7s %7s  %s" $mode $corner $clock [llength $values] \
        $low $mean $high $skew $skew_limit $insertion_limit $verdict]
      lappend rows [list $mode $corner $clock [llength $values] {*}[lmap value [list $low $mean $high $skew] { format %.1f $value }]]
      incr failures [llength $misses]
    }

    if {[dict size $largest] == [llength $core_domains]} {
      set spread [expr {[tcl::mathfunc::max {*}[dict values $largest]] - [tcl::mathfunc::min {*}[dict values $largest]]}]
      set mean_spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
      set verdict [expr {$spread <= [dict get $limits band] ? "pass" : "FAIL"}]
      puts [format "%-5s %-3s insertion of clk_ref, clk_half and clk_quarter within %.1f ps: largest spread %.1f ps  %s (mean spread %.1f ps)" \
        $mode $corner [dict get $limits band] $spread $verdict $mean_spread]
      if {$verdict ne "pass"} { incr failures }
    }

    if {[llength $unmeasured]} {
      puts [format "%-5s %-3s %d sinks could not be measured  FAIL" $mode $corner [llength $unmeasured]]
      foreach entry [lrange [lsort -index 0 $unmeasured] 0 9] { puts "      [lindex $entry 0]: [lindex $entry 1]" }
      if {[llength $unmeasured] > 10} { puts "      and [expr {[llength $unmeasured] - 10}] more" }
      incr failures
    }
  }
}

# ----------------------------------------------------------------------------
# Figures for the hand-off tables
# ----------------------------------------------------------------------------
if {$csv ne ""} {
  set stream [open $csv w]
  puts $stream mode,corner,domain,sinks,smallest_ps,mean_ps,largest_ps,skew_ps
  foreach row $rows { puts $stream [join $row ,] }
  close $stream
  puts "clock_report: wrote $csv"
}

if {$failures} {
  puts "clock_report: $failures misses"
  exit 1
}
puts "clock_report: all domains within their limits"
