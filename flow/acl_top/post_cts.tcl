# ============================================================================
# post_cts.tcl
# Top's timing repair, then its regions removed
# ============================================================================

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
