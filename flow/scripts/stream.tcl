# ============================================================================
# stream.tcl : stream-out of a DEF to GDS with the kit's layer map
# ============================================================================
# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF; streamed from elsewhere, the vias would be lost.
# Returns an empty string, or the failure with the log's name.
proc stream_gds {def gds log} {
  set dir [file dirname $def]
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $dir/klayout.lyt \
    --lef-files $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS) \
    --reference-dir $dir
  set block [ord::get_db_block]
  if {[catch {exec klayout -zz -rd design_name=[$block getName] \
        -rd in_def=$def \
        -rd in_files=$::env(SC_GDS) \
        -rd seal_file= \
        -rd out_file=$gds \
        -rd tech_file=$dir/klayout.lyt \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $log} message]} {
    return "stream-out: see $log"
  }
  return ""
}
