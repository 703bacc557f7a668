# ============================================================================
# differs.patch
# Deliberate bad patch: half of the version change
# ============================================================================

# Rewires pin A2 alone. Pin A3 stays on its tie-low, so the IDCODE keeps
# version 2 while the patched RTL gives 3. The stage must find the routed
# netlist unlike the patched RTL.
disconnect _23373_/A2
connect    _23373_/A2 spare_01_04_high
