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
# Spares
# ----------------------------------------------------------------------------
# Every input of a spare is tied by a tie cell of its own group, the gates
# and ties are dont_touch, and the flops are free for the tree builder. The
# flops' tied clock pins are the only unclocked ones that check_log.py
# accepts.
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z]+[0-9]*)$} $name -> prefix kind]} {
    continue
  }
  incr spare_count
  set is_flop [string match dff* $kind]
  if {$is_flop == [$inst isDoNotTouch]} {
    fail "spare $name has dont_touch [$inst isDoNotTouch]"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] getName] in [list ${prefix}_tielo ${prefix}_tiehi]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      fail "spare input $name/[$mterm getName] is not tied by its group"
    }
  }
}
puts "checked $spare_count spare cells"

# ----------------------------------------------------------------------------
# Views for the floorplan check
# ----------------------------------------------------------------------------
write_def $::env(OUT)/$::env(STAGE).def

puts "CHECKS DONE with $failures failures"
