# ============================================================================
# differs.patch
# Deliberate bad patch: the wrong version bit
# ============================================================================

# Raises version bit 1 through pin B1 of the AO221 _23375_ in place of
# bit 0, so the IDCODE reads version 10 while the patched RTL gives 9.
# The stage must find the routed netlist unlike the patched RTL.
disconnect _23375_/B1
connect    _23375_/B1 spare_03_00_high
