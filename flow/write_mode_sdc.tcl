# ============================================================================
# write_mode_sdc.tcl
# Times a mode's constraints and writes them resolved
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# Sign-off reads the constraints behind the built tree and after the
# parasitics, so the port budgets count from the same reference pins.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

source $::env(PROJECT)/flow/report_slack.tcl

if {[info exists ::env(WRITE_SDC)]} {
  file mkdir [file dirname $::env(WRITE_SDC)]
  write_sdc -no_timestamp -digits 4 $::env(WRITE_SDC)
}
