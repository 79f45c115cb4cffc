# ============================================================================
# corners.tcl : slow and fast corners for the back-end stages
# ============================================================================

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
