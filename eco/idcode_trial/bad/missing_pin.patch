# ============================================================================
# missing_pin.patch
# Deliberate bad patch: a pin the cell lacks
# ============================================================================

# The trial with pin A3 typed as A4, which the AO32 lacks. The stage must
# stop before any edit.
disconnect _23963_/A2
connect    _23963_/A2 spare_02_00_high
disconnect _23963_/A4
connect    _23963_/A4 spare_02_00_high
