# ============================================================================
# path_groups.tcl
# Setup endpoints under the goal, with their start points
# ============================================================================

source $::env(PROJECT)/flow/load_stage.tcl

# Every endpoint below the limit, one path each, in every path group
set limit $::env(PATH_GROUPS_LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $limit -sort_by_slack]

set out [open $::env(PATH_GROUPS_OUT) w]
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock"
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] \
    [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
}
close $out
puts "path_groups: [llength $paths] endpoints under $limit ps"
report_worst_slack -max -digits 1
