# ============================================================================
# shift_phases.tcl
# Spacing of the four shift phases at the flops
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set period  10000.0
set spacing 2500.0
set limit   150.0

# ----------------------------------------------------------------------------
# Arrival at each flop
# ----------------------------------------------------------------------------
# The arrival is midway between early and late, and counts from the start
# of the divider, so it holds the phase's own offset. SRAM clock pins and
# clock gates are no flops.
set failed 0
foreach phase {0 1 2 3} {
  set clock shift_clk$phase
  set head "($clock ^) r "
  set times {}
  set places [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      puts "TARGET ERROR no arrival of $clock at [get_full_name $pin]"
      exit 1
    }
    set time [expr {($early + $late) / 2.0}]
    lappend times $time
    regexp {^(u_slice[0-3])/} [get_full_name $pin] -> place
    if {![regexp {^u_slice[0-3]/} [get_full_name $pin]]} {
      set place top
    }
    dict incr places $place
  }
  if {[llength $times] == 0} {
    puts "TARGET ERROR no flop clocked by $clock"
    exit 1
  }
  set mean($phase) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low($phase)  [tcl::mathfunc::min {*}$times]
  set high($phase) [tcl::mathfunc::max {*}$times]
  puts [format "FIGURE shift_clk%d_flops %d (%s)" $phase [llength $times] $places]
  puts [format "FIGURE shift_clk%d_arrival mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f" \
          $phase $mean($phase) $low($phase) $high($phase) [expr {$high($phase) - $low($phase)}]]
}

# ----------------------------------------------------------------------------
# Gaps between adjacent phases
# ----------------------------------------------------------------------------
# The closest and widest gaps pair the latest flop of one phase with the
# earliest of the next, and the other way round.
foreach {from to wrap} {0 1 0 1 2 0 2 3 0 3 0 1} {
  set offset [expr {$wrap * $period}]
  set gap     [expr {$mean($to) + $offset - $mean($from)}]
  set closest [expr {$low($to) + $offset - $high($from)}]
  set widest  [expr {$high($to) + $offset - $low($from)}]
  set within [expr {abs($closest - $spacing) <= $limit && abs($widest - $spacing) <= $limit}]
  if {!$within} {
    set failed 1
  }
  puts [format "TARGET shift_phase_gap_%d_%d %.0f ps, flops %.0f to %.0f ps (limit %.0f +- %.0f) %s" \
          $from $to $gap $closest $widest $spacing $limit [expr {$within ? "PASS" : "FAIL"}]]
}
exit $failed
