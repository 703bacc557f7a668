# ============================================================================
# flat_design.tcl
# Both levels' routed netlists with their extracted parasitics
# ============================================================================

foreach variable {FLAT_LIBS SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF MODE_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "TARGET ERROR $variable is not set"
    exit 1
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(SLICE_NETLIST) $::env(TOP_NETLIST) \
                $::env(SLICE_SPEF) $::env(TOP_SPEF) $::env(MODE_SDC)] {
  if {![file readable $file]} {
    puts "TARGET ERROR cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# No LEF is read, so the slice stays a module of its own netlist and not
# the abstract's leaf cell.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design acl_top

set slices [get_cells -quiet {u_slice0 u_slice1 u_slice2 u_slice3}]
if {[llength $slices] != 4} {
  puts "TARGET ERROR [llength $slices] slice instances found, 4 expected"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  puts "TARGET ERROR cannot read $::env(TOP_SPEF): $message"
  exit 1
}
foreach slice $slices {
  if {[catch {read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)} message]} {
    puts "TARGET ERROR cannot read $::env(SLICE_SPEF) for [get_full_name $slice]: $message"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the wires must be
# read first. The top's mode files time the slices too. The table SRAMs
# take the same 10% derate as in the slice's own constraints, because their
# view is typical only.
#
# At the top the slices are macros, which the mean clock arrival leaves out,
# so the top's port budgets count from its own registers. Flat, the slices'
# registers would join the mean and move it about 190 ps into the slices'
# trees. Each time the SDC sources its helper, the helper's list of
# registers is therefore filtered to the top's own.
rename source source_unfiltered
proc source {args} {
  set result [uplevel 1 [list source_unfiltered {*}$args]]
  if {[info commands ::clock_arrival::sinks] ne "" &&
      [string first top_registers_only [info body ::clock_arrival::sinks]] < 0} {
    catch {rename ::clock_arrival::sinks_with_slices ""}
    rename ::clock_arrival::sinks ::clock_arrival::sinks_with_slices
    proc ::clock_arrival::sinks {clock} {
      # top_registers_only
      set found {}
      dict for {corner pins} [::clock_arrival::sinks_with_slices $clock] {
        dict for {pin time} $pins {
          if {![regexp {^u_slice[0-3]/} [get_full_name $pin]]} {
            dict set found $corner $pin $time
          }
        }
      }
      return $found
    }
  }
  return $result
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {[info commands ::clock_arrival::sinks_with_slices] eq ""} {
  puts "TARGET ERROR the SDC did not source the clock arrival helper"
  exit 1
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Tie cells and unloaded SRAM outputs have no wire. Any other driver
# without parasitics means a file did not match the netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {![string match TIE* $cell] && [llength $loads] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "TARGET ERROR [llength $missing] drivers have no parasitics, first [lindex $missing 0]"
  exit 1
}
