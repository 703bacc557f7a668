# ============================================================================
# acl_slice_shift.sdc
# Slice constraints in scan shift mode
# ============================================================================

set sdc_mode shift

# ============================================================================
# Case analysis
# ============================================================================
# scan_en high: every scan flop takes its chain input and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] acl_slice.sdc]
