# ============================================================================
# eco.mk
# Release and level of the IDCODE trial
# ============================================================================

ECO_RELEASE := 2.1
ECO_LEVEL   := acl_top
