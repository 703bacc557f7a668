# ============================================================================
# differs.patch
# Deliberate bad patch: the wrong version bit
# ============================================================================

# Raises version bit 2 through pin B1 of the AO221 _23353_ in place of
# bit 0, so the IDCODE reads version 14 while the patched RTL gives 11.
# The stage must find the routed netlist unlike the patched RTL.
disconnect _23353_/B1
connect    _23353_/B1 spare_03_00_high
