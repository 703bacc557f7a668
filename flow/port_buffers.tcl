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
# Such an input gets its buffer back here, and the tree's repair keeps it.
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
    lappend unbuffered [$bterm getName]
  }
}
puts "PORT BUFFERS restored on [llength $restored] inputs: $restored"
if {[llength $unbuffered]} {
  error "outputs driven by logic: $unbuffered"
}

write_db $::env(OUT_ODB)
