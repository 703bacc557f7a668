# ============================================================================
# report_timing.tcl
# Placed timing, area and worst paths of one stage
# ============================================================================

source $::env(PROJECT)/flow/load_stage.tcl
set out $::env(OUT)
set stage $::env(STAGE)
if {[info exists ::env(REPORT_MODE)]} {
  append stage _$::env(REPORT_MODE)
}
if {[info exists ::env(REPORT_CORNER)]} {
  append stage _$::env(REPORT_CORNER)
}
file mkdir $out

# Estimated wires, unless a routed stage's SPEF was read
if {![info exists ::env(STAGE_SPEF)]} {
  source $::env(PROJECT)/flow/stage_parasitics.tcl
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Hold buffers are the cells that hold repair added, named hold*.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flavors {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
dict for {flavor count} $flavors {
  puts [format "cells %-2s VT  %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts [format "cells %d, area %.1f um2" $cells $cell_area]
puts [format "hold buffers %d, area %.1f um2, %.2f%% of cell area" $hold_buffers $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]

# Scan enable tree, level by level from the port, through buffers and
# the inverter pairs that repair builds
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set next {}
  set widest 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts [format "scan_en level %d: %d nets, largest fanout %d" $level [llength $nets] $widest]
  set nets $next
  incr level
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout} -digits 1 > $out/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out/${stage}_hold.rpt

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

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
set sram_clock_report $out/${stage}_sram_clocks.txt
source $::env(PROJECT)/flow/sram_clocks.tcl
