# ============================================================================
# corner_libraries.tcl : Liberty files of the slow and fast corners
# ============================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
proc corner_libs {platform_dir tag} {
  set lib_dir $platform_dir/lib/NLDM
  set libs {}
  foreach vt {L R SL} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
                 $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                 $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
                 $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
                 $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib
  return $libs
}
set corner_libraries [dict create \
  slow [expr {[info exists ::env(SLOW_LIBS)] ? $::env(SLOW_LIBS) : [corner_libs $platform_dir SS]}] \
  fast [expr {[info exists ::env(FAST_LIBS)] ? $::env(FAST_LIBS) : [corner_libs $platform_dir FF]}]]
