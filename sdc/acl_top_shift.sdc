# ============================================================================
# acl_top_shift.sdc
# Top-level constraints in scan shift mode
# ============================================================================

set sdc_mode shift

# ============================================================================
# Case analysis
# ============================================================================
# test_mode high: the clock muxes pass the shift phases and hold clk off.
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes its chain input and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] acl_top.sdc]
