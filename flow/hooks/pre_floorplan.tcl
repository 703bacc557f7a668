# ============================================================================
# pre_floorplan.tcl
# Version tie cells held before tie repair
# ============================================================================

# Each IDCODE version bit keeps its own tie cell and net, so that a
# metal-only revision changes the bit by rewiring one net. Tie repair would
# otherwise give each load a copy of the tie.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tap\\?/u_version\\?/} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr held
}
if {$held != 4} {
  error "expected the 4 IDCODE version tie cells, found $held"
}
