# ============================================================================
# scan.tcl : swap flops for mux-D scan flops
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
set flow_dir $::env(FLOW_DIR)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $flow_dir/1_synth.v
link_design rcal

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops left off the chains
# ----------------------------------------------------------------------------
# Synchronizer first stages stay plain flops, so that no chain starts or ends
# on a metastable node. The clock divider's counter and enables stay plain,
# so that the divided clocks follow the counter and not scan data.
proc kept_plain {name} {
  if {[regexp {(^|\.)meta(_n)?(\$|\[|$)} $name]} { return 1 }
  if {[string match "u_divider.*" $name]} { return 1 }
  return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# scan_replace fails on ASAP7, so each DFFHQNxN becomes an SDFHxN of the same
# threshold voltage, under the same name, with D, CLK and QN on the same nets.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en in the netlist" }

set swapped 0
set plain {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} { lappend others "[$inst getName] ($master_name)" }
    continue
  }
  set name [$inst getName]
  if {[kept_plain $name]} {
    lappend plain $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# A sequential cell of any other kind would silently stay off the chains
foreach cell $others { puts "sequential cell not swapped: $cell" }
if {[llength $others]} { error "[llength $others] sequential cells of an unexpected type" }

puts "scan flops: $swapped"
puts "plain flops: [llength $plain]"
foreach name [lsort $plain] { puts "  $name" }

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $flow_dir/scan.odb
