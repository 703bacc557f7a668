# ============================================================================
# not_spare.patch
# Deliberate bad patch: a logic tie used as a spare
# ============================================================================

# Bit 0 is raised from the tie-high of version bit 3, a cell of the logic
# and not a spare, whose output therefore may not move to another net.
disconnect u_tap\/u_version\/g_bit3.u_version_bit3/H
connect    u_tap\/u_version\/g_bit3.u_version_bit3/H eco_version_bit0
disconnect _23356_/B1
connect    _23356_/B1 eco_version_bit0
