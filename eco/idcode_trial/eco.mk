# ============================================================================
# eco.mk
# Release and level of the IDCODE trial
# ============================================================================

# The trial raises version 10 of release 2.1.2 to 11.
ECO_RELEASE := 2.1.2
ECO_LEVEL   := acl_top
