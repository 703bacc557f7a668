# ============================================================================
# hold_groups.tcl
# Hold cells with the worst hold path through each
# ============================================================================

source $::env(PROJECT)/flow/load_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PATH_GROUPS_OUT) w]
puts $out "slack_ps\tstart\tend\tcell\tarea_um2"
set cells 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr cells
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y]] 0]
  if {$path eq ""} {
    puts $out [format "INF\t-\t-\t%s\t%.4f" [$master getName] $area]
    continue
  }
  puts $out [format "%.1f\t%s\t%s\t%s\t%.4f" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [$master getName] $area]
}
close $out
puts "hold_groups: $cells hold cells"
