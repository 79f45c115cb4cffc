# ============================================================================
# route.tcl : global route, repair on its parasitics and antennas
# ============================================================================

set_thread_count $::env(THREADS)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Corners, database and constraints
# ----------------------------------------------------------------------------
source flow/scripts/corners.tcl
read_db $flow_dir/cts.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M1 carries the cell pins and rails, so routing starts on M2 and ends on M7,
# below the M8 and M9 power straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# Pin access crowds M2 and M3, where the stock flat 25% left most of the
# detailed router's shorts, so the global router is steered up to M4 to M6.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
# No hold repair here: with both corners loaded the divided clocks read hold
# too pessimistically at the fast corner (see hold.tcl). Hold after routing is
# repaired by the ECO at the fast corner alone.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and no diode cell, so the
# repair finds nothing to do here. It stays in the flow so that a rule
# added to the LEF is acted on.
if {[catch {repair_antennas -iterations 5 -ratio_margin 10} message]} {
  puts "repair_antennas: $message"
}
check_antennas -report_file $report_dir/route_antennas_global.rpt
write_guides $flow_dir/route.guide

report_design_area
write_db $flow_dir/groute.odb
