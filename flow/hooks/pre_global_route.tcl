# ============================================================================
# pre_global_route.tcl
# Wide wires for nets that cross a slice
# ============================================================================

# No row lies over a slice or in the channel between two, so a net from the
# spine to a south test pin crosses a slice unbuffered, and sign-off's
# extraction reads such a wire slower than the estimates. Nets that span
# more than LONG_NET_UM get double width and spacing, which cuts their
# resistance by half.
create_ndr -name double -width {M2:M7 *2} -spacing {M2:M7 *2}

set block [ord::get_db_block]
set limit [expr {$::env(LONG_NET_UM) * [$block getDbUnitsPerMicron]}]
set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set box [$net getTermBBox]
  if {max([$box dx], [$box dy]) > $limit} {
    assign_ndr -ndr double -net [$net getName]
    incr widened
  }
}
puts "long nets: $widened nets over $::env(LONG_NET_UM) um get double width and spacing"
