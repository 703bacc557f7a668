# ============================================================================
# spef_slack.tcl
# Functional slack of a routed level on one SPEF
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# Read in sign-off's order: parasitics first, then the constraints behind
# the built tree.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Drivers that the file leaves bare are listed with their net's terminal
# count, so that the comparison can tell an unwired net from a lost one.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  # A spare's output has no net at all.
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
    puts "bare $name net none terminals 1"
    continue
  }
  set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  puts "bare $name net [get_full_name $net] terminals $terminals"
}

source $::env(PROJECT)/flow/report_slack.tcl
