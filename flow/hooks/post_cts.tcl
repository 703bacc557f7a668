# ============================================================================
# post_cts.tcl
# Constraints on the built tree, timing repair
# ============================================================================

unset_clock_latency $::sram_clock_pins

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_clock_report $::env(REPORTS_DIR)/sram_clocks_tree.txt
source $::env(PROJECT)/flow/sram_clocks.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Placement's repair had rebuilt the buffer behind the top's out_ready, and
# the tree's repair then removed it, so that the port met logic, which
# sign-off fails. In the slice, hold repair swapped the buffer of upd_bit[0]
# for an HB1xp67, which drove its 105 um net at 0.38 ns of slew at SS
# (limit 0.32). Every buffer on a port's net is kept from here on.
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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
