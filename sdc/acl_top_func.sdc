# ============================================================================
# acl_top_func.sdc
# Top-level constraints in functional mode
# ============================================================================

set sdc_mode func

# ============================================================================
# Case analysis
# ============================================================================
# test_mode low: the clock muxes pass clk and the shift divider is held clear.
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acl_top.sdc]

# ============================================================================
# Scan inputs
# ============================================================================
# With scan_en held low the scan inputs reach only the SI pins of scan
# flops, which the scan mux ignores, so their setup check is false. The
# routed netlist is proved equal to the RTL with scan_en low, and no RTL
# register reads scan_in. The hold check stays.
set_false_path -setup -from [get_ports scan_in*]
