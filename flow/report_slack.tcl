# ============================================================================
# report_slack.tcl
# Worst setup and hold slack on one line
# ============================================================================

# Every path group counts, bounds on asynchronous inputs included.
set worst {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    error "report_slack.tcl: no constrained $delay path"
  }
  lappend worst [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
puts [format "slack %s setup %.4f %s hold %.4f %s" $::env(SLACK_LABEL) {*}$worst]
