# ============================================================================
# not_spare.patch
# Deliberate bad patch: a logic tie used as a spare
# ============================================================================

# Bit 0 is raised from the tie-high of version bit 1, a cell of the logic
# and not a spare, whose output therefore may not move to another net.
disconnect u_tap\/u_version\/g_bit1.u_version_bit1/H
connect    u_tap\/u_version\/g_bit1.u_version_bit1/H eco_version_bit0
disconnect _23373_/A2
disconnect _23373_/A3
connect    _23373_/A2 eco_version_bit0
connect    _23373_/A3 eco_version_bit0
