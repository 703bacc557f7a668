# ============================================================================
# parasitics.tcl
# Wire values for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value is M2-like. Clock trees are routed on M5
# and above, which has about a third of that resistance.
set_wire_rc -clock -layer M5
