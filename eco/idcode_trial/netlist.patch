# ============================================================================
# netlist.patch
# IDCODE version 10 to 11 on the spares
# ============================================================================

# IDCODE version 10 to 11: bit 0 turns from 0 to 1.
#
# Version bit 0 reaches the IDCODE capture through pin B1 of the AO221
# _23347_, on the net of its own tie-low cell. The pin leaves that net for
# the high net of spare group 03_00, the nearest to that cell, which
# spare_03_00_tiehi drives.
disconnect _23347_/B1
connect    _23347_/B1 spare_03_00_high
