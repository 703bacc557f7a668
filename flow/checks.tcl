# ============================================================================
# checks.tcl
# Constraint, macro and supply checks of one stage
# ============================================================================

source $::env(PROJECT)/flow/load_stage.tcl
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  puts "CHECK FAIL $text"
  incr failures
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  foreach other $macros {
    set other_box [lindex $other 1]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [lindex $other 0]"
    }
  }
  lappend macros [list $name $box]
}
puts "checked [llength $macros] macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells are not legal yet after global placement, so the grid is checked as
# at the floorplan, and the cells' own supply pins by their connections.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Views for the floorplan check
# ----------------------------------------------------------------------------
write_def $::env(OUT)/$::env(STAGE).def

puts "CHECKS DONE with $failures failures"
