# ============================================================================
# write_parasitics.tcl
# Extracted parasitics of a routed level at one corner
# ============================================================================

read_db $::env(RESULTS)/$::env(STAGE).odb

# The ASAP7 rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

file mkdir [file dirname $::env(SPEF_FILE)]
write_spef $::env(SPEF_FILE)
