# ============================================================================
# sram_power.tcl
# Liberty power of every SRAM at one access a cycle
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 54} {
  puts "TARGET ERROR [llength $srams] SRAMs found, 54 expected"
  exit 1
}

# The table clocks pass clock gates, whose enables would otherwise take the
# default activity. Every SRAM clock is set to run each cycle of clk.
set period [get_property [get_clocks clk] period]
set_power_activity -pins [get_pins -of_objects $srams -filter "name == clk"] -density [expr {2.0 / $period}]

with_output_to_variable text {report_power -instances $srams -digits 6}
set found 0
foreach line [split $text "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    set name [lindex $line 4]
    set master [get_property [get_cells $name] ref_name]
    puts [format "SRAM %-18s %9.4f mW %9.4f mW  %s" $master [expr {[lindex $line 3] * 1e3}] \
      [expr {[lindex $line 2] * 1e3}] $name]
    incr found
  }
}
if {$found != 54} {
  puts "TARGET ERROR power read for $found SRAMs, 54 expected"
  exit 1
}
puts [format "FIGURE sram_clock_period %.0f ps" $period]
