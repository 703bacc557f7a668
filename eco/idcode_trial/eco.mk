# ============================================================================
# eco.mk
# Release and level of the IDCODE trial
# ============================================================================

# Release 2.1.1 carries release 2.1's RTL and netlist (IDCODE version 8)
# on the layouts whose scan chains follow their clock gates.
ECO_RELEASE := 2.1.1
ECO_LEVEL   := acl_top
