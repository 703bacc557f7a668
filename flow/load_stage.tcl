# ============================================================================
# load_stage.tcl
# Opens one saved stage with one corner's timing
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# Behind the tree the port budgets count from the mean clock arrival.
set tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PROJECT)/flow/parasitics.tcl
file mkdir $::env(OUT)
