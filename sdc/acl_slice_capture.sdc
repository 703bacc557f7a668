# ============================================================================
# acl_slice_capture.sdc
# Slice constraints in scan capture mode
# ============================================================================

set sdc_mode capture

# ============================================================================
# Case analysis
# ============================================================================
# scan_en stays free, because it switches between the shift and capture pulses.

source [file join [file dirname [info script]] acl_slice.sdc]
