# ============================================================================
# hold_eco.tcl
# Hold repair on the routed level, one corner
# ============================================================================

# The flow repairs hold with both corners in one session, where a divided
# clock takes the slow corner's latency up to its divider at the fast
# corner too. Ports timed against the shift clocks then look later than
# they are, and their paths into the slices miss hold at FF by a few ps.
# This stage times the routed level at the fast corner alone, in each mode
# that it is given, and inserts hold cells where a path is under the margin.

set started [clock milliseconds]
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]
source $::env(PROJECT)/flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Fast-corner timing of the routed wires
# ----------------------------------------------------------------------------
proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(OUT)/hold_eco.spef
  read_spef $::env(OUT)/hold_eco.spef
}
file mkdir $::env(OUT)
routed_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new cells may move: the rest is held in place around legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# The repair may swap a port's buffer for a delay cell, which then drives
# the port's whole net: the slice's input990 went to HB1xp67 and reached
# 0.38 ns of slew on a 105 um net. Port buffers are therefore kept.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
# A fast-corner session repairs hold. The last session, at the slow
# corner, mends the slew and load limits that the hold cells' nets break
# there, since the fast corner's limits are looser.
if {$::env(ECO_TASK) eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN_PS)
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "hold eco, $::env(ECO_TASK): [llength $added] cells added"

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $rerouted} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
puts "hold eco: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $::env(OUT)/hold_eco_congestion.rpt
detailed_route -output_drc $::env(OUT)/hold_eco_route_drc.rpt -or_seed $::env(SEED) \
  -droute_end_iter 64 -verbose 1
if {[file exists $::env(OUT)/hold_eco_route_drc.rpt] && [file size $::env(OUT)/hold_eco_route_drc.rpt] > 0} {
  utl::error FLW 921 "detailed routing left violations after the hold ECO"
}
if {![design_is_routed]} {
  utl::error FLW 922 "the design has unrouted nets after the hold ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
routed_parasitics
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  utl::error FLW 923 "slew or capacitance violations after the hold ECO"
}
write_db $::env(OUT_ODB)
puts [format "hold eco: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
