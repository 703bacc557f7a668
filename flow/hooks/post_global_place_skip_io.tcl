# ============================================================================
# post_global_place_skip_io.tcl
# Scan chains stitched after the first placement
# ============================================================================

source $::env(PROJECT)/flow/scan_stitch.tcl
