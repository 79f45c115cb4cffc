# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# Core chains take every flop on clk_ref, clk_half and clk_quarter, which all
# shift on clk_scan. The ring flops form a chain of their own on clk_ring.
# The spare flops (spare_*) stay off every chain.
proc scan_flops_on {clocks} {
  set found {}
  foreach inst [get_cells [all_registers -edge_triggered -clock $clocks]] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match spare_* [$db_inst getName]]} continue
    if {[string match SDFH* [[$db_inst getMaster] getName]]} { lappend found $db_inst }
  }
  return $found
}

set core_flops [scan_flops_on {clk_ref clk_half clk_quarter}]
# In shift mode clk_scan reaches the clk_half and clk_quarter flops through
# the divider's gates and their own trees, about 35 ps after the clk_ref
# flops at SS (mean insertion 275 and 277 ps against 241 ps in route-4). A
# chain that steps from a clk_ref flop to a later-clocked one misses hold by
# that much, so each chain takes its clk_half flops first, then its
# clk_quarter flops, then its clk_ref flops: it crosses between trees twice,
# and from the later tree to the earlier one the second time.
# A flop that the timer finds on two of these clocks goes with the first
# in this order, the later-clocked tree.
set domain_order {clk_half clk_quarter clk_ref}
set domain_of [dict create]
set on_two 0
foreach clock $domain_order {
  foreach inst [scan_flops_on $clock] {
    if {[dict exists $domain_of [$inst getName]]} {
      if {[incr on_two] <= 10} { puts "[$inst getName] is on [dict get $domain_of [$inst getName]] and $clock" }
      continue
    }
    dict set domain_of [$inst getName] $clock
  }
}
puts "scan flops on two clocks: $on_two"
set ring_flops [scan_flops_on clk_ring]

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_total} {
  error "scan flops on no clock or on two: $scan_total in all,\
    [llength $core_flops] core, [llength $ring_flops] ring"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Core flops are cut into equal strips from west to east, one a chain, in
# the order of the scan pins along the south edge. Each chain runs north
# along the west half of its strip and back south along the east half.
proc strip_order {flops} {
  set placed {}
  foreach inst $flops { lappend placed [list $inst {*}[center $inst]] }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $west $east] { lappend order [lindex $entry 0] }
  return $order
}

# The ring chain follows the nearest unvisited flop from its input pin
proc nearest_order {flops x y} {
  set left {}
  foreach inst $flops { lappend left [list $inst {*}[center $inst]] }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A net that drives nothing loses its drivers, and their inputs in turn.
# This removes the tie-off and buffer that held a scan output low.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { drop_unloaded $input }
}

# SDFH has QN only, so every stage inverts the shifted data
proc stitch {order in_port out_port} {
  set in_bterm  [$::block findBTerm $in_port]
  set out_bterm [$::block findBTerm $out_port]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} { error "no port $in_port or $out_port" }

  # The last flop must not drive a port already, so the nearest one that
  # does not is moved to the end
  if {[llength [[output_net [lindex $order end]] getBTerms]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $order $i]
      if {![llength [[output_net $candidate] getBTerms]]} {
        set order [lreplace $order $i $i]
        lappend order $candidate
        break
      }
    }
  }

  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $in_port]
    $in_bterm connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { error "[$inst getName] is on two chains" }
    $si connect $net
    set net [output_net $inst]
  }
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    drop_unloaded $old_net
  }
  $out_bterm connect $net
}

set chains [llength [get_ports scan_in*]]
set core_sorted {}
foreach inst $core_flops { lappend core_sorted [list $inst {*}[center $inst]] }
set core_sorted [lsort -integer -index 1 $core_sorted]
set total [llength $core_sorted]

set longest 0
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last  [expr {($k + 1) * $total / $chains - 1}]
  set strip {}
  set order {}
  foreach entry [lrange $core_sorted $first $last] { lappend strip [lindex $entry 0] }
  foreach clock $domain_order {
    set group {}
    foreach inst $strip {
      if {[dict get $domain_of [$inst getName]] eq $clock} { lappend group $inst }
    }
    lappend order {*}[strip_order $group]
  }
  if {[llength $order] != [llength $strip]} { error "chain $k lost flops in its clock order" }
  stitch $order "scan_in\[$k\]" "scan_out\[$k\]"
  puts [format "chain %2d  %4d flops" $k [llength $strip]]
  set longest [expr {max($longest, [llength $strip])}]
}

set ring_pin [[lindex [[$block findBTerm scan_ring_in] getBPins] 0] getBBox]
set ring_order [nearest_order $ring_flops [$ring_pin xMin] [$ring_pin yMin]]
stitch $ring_order scan_ring_in scan_ring_out
puts [format "ring chain %4d flops" [llength $ring_order]]

if {$longest > 1000 || [llength $ring_order] > 1000} { error "a chain is longer than 1000 flops" }
