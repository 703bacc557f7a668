# ============================================================================
# acl_slice_mbist.sdc
# Slice constraints in memory BIST mode
# ============================================================================

set sdc_mode mbist

# ============================================================================
# Case analysis
# ============================================================================
# scan_en low: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acl_slice.sdc]
