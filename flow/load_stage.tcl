# ============================================================================
# load_stage.tcl
# Opens one saved stage with one corner's timing
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# Behind the tree the port budgets count from the register nearest the mean
# clock arrival, which the SDC picks as it is read. A routed stage's wires
# are therefore read first, as sign-off reads them. Read after the SDC, they
# left the reference register that the tree without wires gave.
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
}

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
