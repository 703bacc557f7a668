# ============================================================================
# netlist.patch
# IDCODE version 6 to 7 on the spares
# ============================================================================

# IDCODE version 6 to 7: bit 0 turns from 0 to 1.
#
# Version bit 0 reaches the IDCODE capture through pins A2 and A3 of the
# AO32 _23963_, on the net of its own tie-low cell. Both pins leave that net
# for the high net of the spare group nearest the version ties, which
# spare_02_00_tiehi drives.
disconnect _23963_/A2
connect    _23963_/A2 spare_02_00_high
disconnect _23963_/A3
connect    _23963_/A3 spare_02_00_high
