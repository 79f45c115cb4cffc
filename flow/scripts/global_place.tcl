# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
set flow_dir   $::env(FLOW_DIR)
source flow/scripts/checks.tcl

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $flow_dir/pdn.odb
read_checked_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The mapper's fanout buffers come out first. Chains of them cost over a
# nanosecond on some nets, and repair after placement builds real trees.
remove_buffers
global_placement -timing_driven -density 0.65

write_db $flow_dir/global_place.odb
