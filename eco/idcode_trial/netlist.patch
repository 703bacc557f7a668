# ============================================================================
# netlist.patch
# IDCODE version 2 to 3 on the spares
# ============================================================================

# IDCODE version 2 to 3: bit 0 turns from 0 to 1.
#
# Version bit 0 reaches the IDCODE capture through pins A2 and A3 of the
# AO32 _23373_, both on the net of its own tie-low cell. Both pins leave
# that net for the high net of the spare group nearest the version ties,
# which spare_01_04_tiehi drives.
disconnect _23373_/A2
disconnect _23373_/A3
connect    _23373_/A2 spare_01_04_high
connect    _23373_/A3 spare_01_04_high
