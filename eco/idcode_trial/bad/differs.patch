# ============================================================================
# differs.patch
# Deliberate bad patch: the wrong version bit
# ============================================================================

# Raises version bit 1 through pin B1 of the AO221 _23446_ in place of bit
# 0, so the IDCODE reads version 6 while the patched RTL gives 5. The stage
# must find the routed netlist unlike the patched RTL.
disconnect _23446_/B1
connect    _23446_/B1 spare_01_05_high
