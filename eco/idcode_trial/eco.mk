# ============================================================================
# eco.mk
# Release and level of the IDCODE trial
# ============================================================================

ECO_RELEASE := 1.2
ECO_LEVEL   := acl_top
