# ============================================================================
# read_handoff_sdc.tcl
# Times a hand-off SDC alone on the routed level
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# The check reads every message after this line.
puts "hand-off constraints follow"
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(SPEF_FILE)

source $::env(PROJECT)/flow/report_slack.tcl
