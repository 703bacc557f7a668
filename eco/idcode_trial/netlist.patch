# ============================================================================
# netlist.patch
# IDCODE version 4 to 5 on the spares
# ============================================================================

# IDCODE version 4 to 5: bit 0 turns from 0 to 1.
#
# Version bit 0 reaches the IDCODE capture through pin B1 of the AO221
# _23443_, on the net of its own tie-low cell. The pin leaves that net for
# the high net of the spare group nearest the version ties, which
# spare_01_05_tiehi drives.
disconnect _23443_/B1
connect    _23443_/B1 spare_01_05_high
