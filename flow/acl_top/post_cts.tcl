# ============================================================================
# post_cts.tcl
# Top's timing repair with its port buffers kept
# ============================================================================

# Placement's repair had rebuilt the buffer behind out_ready, and the tree's
# repair then removed it, so that the port met logic directly, which
# sign-off fails. Every buffer on a port's net is kept from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept: $kept"

source $::env(PROJECT)/flow/hooks/post_cts.tcl

# ----------------------------------------------------------------------------
# Port-register regions
# ----------------------------------------------------------------------------
# The regions have held the port registers through placement and its last
# legalization above. They are removed here, because the sign-off placement
# check stops with a range error on a database that holds regions. The
# registers keep their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "port regions removed, [llength [$block getRegions]] left"
