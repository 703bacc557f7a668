# ============================================================================
# missing_pin.patch
# Deliberate bad patch: a pin the cell lacks
# ============================================================================

# The trial with pin B1 typed as B3, which the AO221 lacks. The stage must
# stop before any edit.
disconnect _23347_/B3
connect    _23347_/B3 spare_03_00_high
