# ============================================================================
# load_stage.tcl
# Opens one saved stage with slow-corner timing
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb
read_sdc $::env(STAGE_SDC)
source $::env(PROJECT)/flow/parasitics.tcl
file mkdir $::env(OUT)
