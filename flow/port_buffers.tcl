# ============================================================================
# port_buffers.tcl
# A buffer on every signal port after global placement
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
read_sdc $::env(STAGE_SDC)
set block [ord::get_db_block]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The timing-driven placer keeps its last repair, and that repair may take
# a port's buffer out, so that the port meets logic, which sign-off fails.
# Such a port gets its buffer back here, and the tree's repair keeps it.
# Clock ports are left to the tree builder.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set restored {}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![is_buffer [$iterm getInst]]} {
      incr logic
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $logic > 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer -net_name port_net
    lappend restored [$bterm getName]
  } elseif {[$bterm getIoType] eq "OUTPUT" && $driver ne "" && ![is_buffer $driver]} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer -net_name port_net
    lappend restored [$bterm getName]
  }
}
puts "PORT BUFFERS restored on [llength $restored] ports: $restored"

# Each output must now be driven by a buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![is_buffer [$iterm getInst]]} {
      lappend unbuffered [$bterm getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Buffers of ports beside an edge region
# ----------------------------------------------------------------------------
# Where the floorplan holds a port's registers in a region at the die's edge
# (at the top, the channel's two ends), the port's buffer joins that
# region, at the point of it nearest the pin. The placer had put such
# buffers outside, so that every wire from a pin crossed the region twice.
set moved 0
foreach region [$block getRegions] {
  set groups [$region getGroups]
  set boundaries [$region getBoundaries]
  if {[llength $groups] != 1 || [llength $boundaries] != 1} {
    continue
  }
  set group [lindex $groups 0]
  set box [lindex $boundaries 0]
  set die [$block getDieArea]
  set at_west [expr {[$box xMin] - [$die xMin] < [$block getDbUnitsPerMicron] * 5}]
  set at_east [expr {[$die xMax] - [$box xMax] < [$block getDbUnitsPerMicron] * 5}]
  if {!$at_west && !$at_east} {
    continue
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$pin_y < [$box yMin] || $pin_y > [$box yMax] ||
        ($at_west && $pin_x > [$box xMin]) || ($at_east && $pin_x < [$box xMax])} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {$at_west ? [$box xMin] : [$box xMax] - $width}]
      set y [expr {min(max($pin_y - $height / 2, [$box yMin]), [$box yMax] - $height)}]
      $inst setLocation $x $y
      $group addInst $inst
      incr moved
    }
  }
}
puts "PORT BUFFERS moved into edge regions: $moved"
if {[llength $unbuffered]} {
  error "outputs driven by logic: $unbuffered"
}

write_db $::env(OUT_ODB)
