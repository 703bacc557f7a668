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
