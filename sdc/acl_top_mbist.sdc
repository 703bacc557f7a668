# ============================================================================
# acl_top_mbist.sdc
# Top-level constraints in memory BIST mode
# ============================================================================

set sdc_mode mbist

# ============================================================================
# Case analysis
# ============================================================================
# test_mode low: the clock muxes pass clk and the shift divider is held clear.
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acl_top.sdc]
