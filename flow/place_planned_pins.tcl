# ============================================================================
# place_planned_pins.tcl
# Signal pins fixed where the pin plan puts them
# ============================================================================

# The level drops in where release 2.0 stands, so every signal pin takes
# its planned shape. Pins placed here stay where they are when the placer
# places the rest, and the plan and the netlist must name the same pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(PIN_PLAN)]
set planned {}
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] ne "PIN" || [lindex $line 3] ne "SIGNAL"} {
    continue
  }
  lassign $line - name - - layer x0 y0 x1 y1
  if {[dict exists $planned $name]} {
    utl::error FLW 931 "pin plan: $name has more than one shape"
  }
  dict set planned $name [list $layer $x0 $y0 $x1 $y1]
}
close $handle

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $planned $name]} {
    utl::error FLW 932 "pin plan: $name is not in $::env(PIN_PLAN)"
  }
}
# The shapes are written in database units, since a pin given by its
# centre and size is rounded to the grid and can grow by 1 nm.
set tech [ord::get_db_tech]
dict for {name shape} $planned {
  lassign $shape layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "pin plan: planned pin $name is not in the netlist"
  }
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus FIRM
}
puts "pin plan: [dict size $planned] signal pins placed from $::env(PIN_PLAN)"
