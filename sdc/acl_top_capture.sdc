# ============================================================================
# acl_top_capture.sdc
# Top-level constraints in scan capture mode
# ============================================================================

set sdc_mode capture

# ============================================================================
# Case analysis
# ============================================================================
# test_mode high: the clock muxes pass the shift phases and hold clk off.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, because it switches between the shift and capture pulses.

source [file join [file dirname [info script]] acl_top.sdc]
