# ============================================================================
# flat_timing.tcl
# Setup and hold of one mode across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# A path lies inside a slice when both its ends do, so the hold figure can
# be set beside that of the slice timed alone.
proc place_of {pin} {
  if {[regexp {^(u_slice[0-3])/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

set worst [dict create]
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
               -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "TARGET ERROR no $delay paths in $mode"
    exit 1
  }
  foreach path $paths {
    set from [place_of [get_property $path startpoint]]
    set to   [place_of [get_property $path endpoint]]
    set where [expr {$from eq $to && $from ne "top" ? "slice" : "top"}]
    set slack [get_property $path slack]
    foreach key [list $delay $delay.$where] {
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    -fields {fanout} > $out/flat_${mode}_${corner}_$delay.rpt
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failed 0
foreach {delay name} {max setup min hold} {
  set slack [dict get $worst $delay]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "TARGET flat_%s_%s_%s %.1f ps (limit 0) %s" $name $mode $corner $slack $verdict]
  foreach where {slice top} {
    if {[dict exists $worst $delay.$where]} {
      puts [format "FIGURE flat_%s_%s_%s_%s %.1f ps" $name $mode $corner $where \
              [dict get $worst $delay.$where]]
    }
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
exit $failed
