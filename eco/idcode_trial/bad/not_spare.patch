# ============================================================================
# not_spare.patch
# Deliberate bad patch: a logic tie used as a spare
# ============================================================================

# Bit 0 is raised from the tie-high of version bit 2, a cell of the logic
# and not a spare, whose output therefore may not move to another net.
disconnect u_tap\/u_version\/g_bit2.u_version_bit2/H
connect    u_tap\/u_version\/g_bit2.u_version_bit2/H eco_version_bit0
disconnect _23963_/A2
connect    _23963_/A2 eco_version_bit0
disconnect _23963_/A3
connect    _23963_/A3 eco_version_bit0
