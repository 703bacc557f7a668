# ============================================================================
# differs.patch
# Deliberate bad patch: the wrong version bit
# ============================================================================

# Raises version bit 3 through pins A2 and A3 of the AO32 _23972_ in place
# of bit 0, so the IDCODE reads version 14 while the patched RTL gives 7.
# The stage must find the routed netlist unlike the patched RTL.
disconnect _23972_/A2
connect    _23972_/A2 spare_02_00_high
disconnect _23972_/A3
connect    _23972_/A3 spare_02_00_high
