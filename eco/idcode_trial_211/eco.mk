# ============================================================================
# eco.mk
# Release and level of the IDCODE trial on release 2.1.1
# ============================================================================

# The trial on release 2.1.1, version 8 to 9, kept as it was run (R34). The
# build and CI leave it out; it runs as make eco at commit f47b54d, where it
# stood as eco/idcode_trial, with that commit's sign-off configuration.
ECO_RELEASE := 2.1.1
ECO_LEVEL   := acl_top
