# ============================================================================
# missing_pin.patch
# Deliberate bad patch: a pin the cell lacks
# ============================================================================

# The trial with pin A3 typed as A4, which the AO32 lacks. The stage must
# stop before any edit.
disconnect _23373_/A2
disconnect _23373_/A3
connect    _23373_/A2 spare_01_04_high
connect    _23373_/A4 spare_01_04_high
