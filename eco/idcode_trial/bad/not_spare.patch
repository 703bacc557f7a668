# ============================================================================
# not_spare.patch
# Deliberate bad patch: a logic tie used as a spare
# ============================================================================

# Drives version bit 0 from a tie-high of the logic, the one that layout
# gave pin A3 of bit 1's AO32, as if it were a spare. The stage must stop
# before any edit.
disconnect _23376__3766/H
connect    _23376__3766/H eco_version_bit0
disconnect _23373_/A2
disconnect _23373_/A3
connect    _23373_/A2 eco_version_bit0
connect    _23373_/A3 eco_version_bit0
