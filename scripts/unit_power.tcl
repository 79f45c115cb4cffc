# ============================================================================
# unit_power.tcl : instance power of a database from a SAIF
# ============================================================================

set database     $::env(UNIT_POWER_DB)
set saif         $::env(UNIT_POWER_SAIF)
set saif_scope   $::env(UNIT_POWER_SCOPE)
set out          $::env(UNIT_POWER_OUT)
set min_share    $::env(UNIT_POWER_MIN_SHARE)

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
source scripts/corner_libraries.tcl
foreach lib [corner_libs $platform_dir TT] { read_liberty $lib }
read_db $database
read_sdc constraints/rcal_func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired > 0} {
  source scripts/parasitics.tcl
  load_parasitics [file rootname $database].spef $platform_dir
  puts "parasitics: extracted from $wired routed nets"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Before clock tree synthesis each clock is one unbuffered net, whose slew at
# the register clock pins reaches about 11 ns on a placed database. The
# flops' internal power is then read far beyond the Liberty tables, so a
# database whose clock slew exceeds the specification's limit keeps its
# clocks ideal.
set slew_limit 320.0
set_propagated_clock [all_clocks]
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $clock_slew} { set clock_slew $slew }
  }
}
if {$clock_slew > $slew_limit} {
  unset_propagated_clock [all_clocks]
  puts [format "clocks: ideal, no clock tree (register clock slew %.0f ps, limit %.0f ps)" $clock_slew $slew_limit]
} else {
  puts [format "clocks: propagated (register clock slew %.1f ps)" $clock_slew]
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $saif_scope $saif

# A load pin reports the activity of its net's driver, so the sinks of the
# clk_ref port count as clock pins here, not as SAIF pins.
set pins 0
set annotated 0
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell] {
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} { incr annotated }
  }
}
if {$pins == 0} {
  puts "no instance pin in $database"
  exit 1
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "pins annotated from the SAIF: %d of %d (%.1f%%)" $annotated $pins $share]
if {$share < $min_share} {
  puts [format "annotated share %.1f%% is below %.0f%%" $share $min_share]
  exit 1
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power > $out/power.rpt
report_power -instances [get_cells *] -digits 6 > $out/instances.txt
report_power
