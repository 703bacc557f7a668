# ============================================================================
# report_timing.tcl
# Placed timing, area and worst paths of one stage
# ============================================================================

source $::env(PROJECT)/flow/load_stage.tcl
set out $::env(OUT)
set stage $::env(STAGE)
file mkdir $out
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

set flavors {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
dict for {flavor count} $flavors {
  puts [format "cells %-2s VT  %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout} -digits 1 > $out/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out/${stage}_hold.rpt
report_failing_paths -format tsv -file $out/${stage}_failing.tsv

# ----------------------------------------------------------------------------
# Worst paths, one line each
# ----------------------------------------------------------------------------
# Logic depth counts the cells after the launching register or port.
set table [open $out/${stage}_paths.txt w]
puts $table [format "%8s  %5s  %-60s  %s" slack depth startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 \
                -sort_by_slack] {
  set depth -1
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  puts $table [format "%8.1f  %5d  %-60s  %s" [get_property $path slack] [expr {max($depth, 0)}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
