# ============================================================================
# post_floorplan.tcl
# Scan flops in place of functional flops
# ============================================================================

source $::env(PROJECT)/flow/scan_swap.tcl
