# ============================================================================
# shift_power.tcl
# Shift power and static IR drop of one level
# ============================================================================

set level  $::env(POWER_LEVEL)
set out    $::env(POWER_OUT)
set supply 0.7
set limits {acl_slice 0.48 acl_top 1.92}
file mkdir $out

foreach file [concat $::env(POWER_LIBS) $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_SDC) \
                $::env(POWER_VCD)] {
  if {![file readable $file]} {
    puts "TARGET ERROR cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Power from the simulated activity
# ----------------------------------------------------------------------------
# Each scope is one placement of this level in the simulation. The level's
# drop is taken at the scope of highest power.
proc total_power {} {
  with_output_to_variable text {report_power -digits 6}
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq "Total" && [string is double -strict [lindex $line 4]]} {
      return [lindex $line 4]
    }
  }
  puts "TARGET ERROR no total in the power report"
  exit 1
}

set worst 0.0
foreach scope $::env(POWER_SCOPES) {
  if {[catch {with_output_to_variable text {read_vcd -scope $scope $::env(POWER_VCD)}} message]} {
    puts "TARGET ERROR cannot read the activity at $scope: $message"
    exit 1
  }
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
    puts "TARGET ERROR no activity read from $scope"
    exit 1
  }
  puts "FIGURE shift_activity_pins $annotated ($scope)"
  set power [total_power]
  puts [format "FIGURE shift_power_%s %.3f mW (%s)" $level [expr {$power * 1e3}] $scope]
  if {$power > $worst} {
    set worst $power
    set worst_scope $scope
  }
}
read_vcd -scope $worst_scope $::env(POWER_VCD)
report_power -digits 6 > $out/${level}_power.rpt

# The slices are boxes at the top. Each draws the power that its own run
# gives, so the top's grid carries their current.
set grid $worst
if {[info exists ::env(POWER_SLICE_MW)]} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set_pdnsim_inst_power -inst $slice -power [expr {$::env(POWER_SLICE_MW) * 1e-3}]
    set grid [expr {$grid + $::env(POWER_SLICE_MW) * 1e-3}]
  }
  puts [format "FIGURE shift_power_block %.3f mW" [expr {$grid * 1e3}]]
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The slice is fed at its supply pins. The top is fed at its bump points,
# which the flow's bump script lists.
proc write_sources {net volts file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $file w]
  set count 0
  if {[info exists ::env(POWER_BUMPS)]} {
    set text [read [set bumps [open $::env(POWER_BUMPS)]]]
    close $bumps
    foreach line [split $text "\n"] {
      if {[regexp "^sources\\.$net = \\\[(.*)\\\]\$" $line -> points]} {
        foreach {all x y} [regexp -all -inline {"M\d+", ([\d.]+), ([\d.]+)} $points] {
          puts $channel "$x, $y, 1.0, $volts"
          incr count
        }
      }
    }
  } else {
    foreach term [[$block findNet $net] getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
          puts $channel [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts]
          incr count
        }
      }
    }
  }
  close $channel
  if {$count == 0} {
    puts "TARGET ERROR no sources for $net"
    exit 1
  }
  return $count
}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
set failed 0
set limit [dict get $limits $level]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources [write_sources $net $volts $out/${level}_$net.vsrc]
  analyze_power_grid -net $net -vsrc $out/${level}_$net.vsrc -voltage_file $out/${level}_$net.csv
  set channel [open $out/${level}_$net.csv]
  gets $channel
  set drop 0.0
  set pins 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      puts "TARGET ERROR cannot read '$line' in $out/${level}_$net.csv"
      exit 1
    }
    set drop [expr {max($drop, abs($voltage - $volts))}]
    incr pins
  }
  close $channel
  if {$pins == 0} {
    puts "TARGET ERROR no pin voltages for $net"
    exit 1
  }
  set percent [expr {100.0 * $drop / $supply}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "TARGET shift_ir_%s_%s %.3f%%, %.2f mV at %.3f mW, %d sources (limit %.2f) %s" \
          $level $net $percent [expr {$drop * 1e3}] [expr {$grid * 1e3}] $sources $limit $verdict]
}
exit $failed
