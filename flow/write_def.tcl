# ============================================================================
# write_def.tcl
# DEF copy of one saved stage
# ============================================================================

read_db $::env(RESULTS)/$::env(STAGE).odb
file mkdir $::env(OUT)
write_def $::env(OUT)/$::env(STAGE).def
