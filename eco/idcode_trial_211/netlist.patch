# ============================================================================
# netlist.patch
# IDCODE version 8 to 9 on the spares
# ============================================================================

# IDCODE version 8 to 9: bit 0 turns from 0 to 1.
#
# Version bit 0 reaches the IDCODE capture through pin B1 of the AO221
# _23356_, on the net of its own tie-low cell. The pin leaves that net for
# the high net of spare group 03_00, the nearest to the version ties, which
# spare_03_00_tiehi drives. Release 2.0's trial used group 02_00.
disconnect _23356_/B1
connect    _23356_/B1 spare_03_00_high
