# ============================================================================
# write_abstract.tcl
# Slice LEF and one corner's timing view
# ============================================================================

# One corner per session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb

# The view is written from constraints without set_driving_cell, which
# would count the clock port's driver into every arc. The derates stay set.
# They enter only the setup and hold arcs, which the level that reads the
# view cannot derate (the slice's own tree and input logic, 12 to 17 ps at
# FF), while the delay arcs are written underated, so that level derates
# them once.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT)/flow/parasitics.tcl
source $::env(PROJECT)/flow/stage_parasitics.tcl
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(OUT)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(OUT)/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
}
