# ============================================================================
# grid_layout.tcl : the power grid and macros alone, streamed for the DRC deck
# ============================================================================
# The sign-off DRC runs on the final GDS only, hours after the grid is drawn.
# This layout holds the power grid stage's database without its standard
# cells (rails, straps, via stacks and macro grids), so that the deck can
# judge the grid right after pdn.tcl (make grid_drc).
set_thread_count $::env(FLOW_THREADS)
set flow_dir $::env(FLOW_DIR)
set out_dir $flow_dir/grid
file mkdir $out_dir $flow_dir/logs

read_db $flow_dir/pdn.odb
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "standard cells removed: $removed, macros kept: [llength [$block getInsts]]"
if {![llength [$block getInsts]]} { error "no macro left in the grid layout" }

write_db $out_dir/grid.odb
write_def $out_dir/grid.def
source flow/scripts/stream.tcl
set failure [stream_gds $out_dir/grid.def $out_dir/grid.gds $flow_dir/logs/grid_stream.log]
if {$failure ne ""} { error $failure }
