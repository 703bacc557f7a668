# ============================================================================
# parasitics.tcl
# Wire values for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value is M2-like. Clock trees are routed on M5
# and above, which has about a third of that resistance.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the top's grid. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
