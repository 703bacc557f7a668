# ============================================================================
# hold_eco.tcl
# Setup and hold repair on the routed level, one corner a session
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
# Setup at the slow corner
# ----------------------------------------------------------------------------
# The first session times the routed level at SS and repairs every path
# under the setup goal, with no cell moved and no logic rebuilt: it sizes
# and buffers on the extracted wires, routes each round and takes back a
# round that loses (tools/routed_setup_repair.tcl). The router's own setup
# repair ends at global route, and a routed wire can come out longer than
# its estimate: at 908 ps the top's descriptor RAM address, driven from the
# rule manager some 250 um south of the RAM's pins through a weak delay
# cell, read +6.1 ps here and +6.7 ps at sign-off (run R29). The hold
# sessions follow, and the last session refuses any hold cell that takes
# such a path back under the goal.
if {$::env(ECO_TASK) eq "setup"} {
  report_worst_slack -max -digits 1
  remove_fillers
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set before_masters {}
  foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
  }
  source $::env(PROJECT)/tools/routed_setup_repair.tcl
  routed_setup_repair $::env(HOLD_ECO_SETUP_GOAL_PS) $::env(EXTRACTION_RULES) $::env(SEED) \
    $::env(OUT)/setup_eco_route_drc.rpt
  if {[file exists $::env(OUT)/setup_eco_route_drc.rpt] && [file size $::env(OUT)/setup_eco_route_drc.rpt] > 0} {
    utl::error FLW 927 "detailed routing left violations after the setup ECO"
  }
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name]} {
      incr added
    } elseif {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "setup eco: $added cells added, $resized cells resized"
  check_placement -verbose
  if {![design_is_routed]} {
    utl::error FLW 925 "the design has unrouted nets after the setup ECO"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  routed_parasitics
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    utl::error FLW 926 "slew or capacitance violations after the setup ECO"
  }
  set handle [open $::env(OUT)/added.txt w]
  close $handle
  write_db $::env(OUT_ODB)
  puts [format "setup eco: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new cells may move: the rest is held in place around legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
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
#
# Nor may a hold session size the driver of a net into a block (a slice or
# an SRAM) down to a delay cell: the slow corner's session then sizes it up
# again for the sharp edge that the block's pin needs, and the hold is
# gone. In run R33 the shift session made two BUFx2 drivers of the top's
# scan_in[20] wire into slice 2 HB1xp67 cells, the last session made them
# BUFx2 in SLVT, and the path read +0.4 ps at FF. Such drivers are kept
# while hold is repaired, so that the hold cells go in front of them.
set block_drivers {}
if {$::env(ECO_TASK) eq "hold"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && ![[$cell getMaster] isBlock] && ![$cell isDoNotTouch]} {
          $cell setDoNotTouch 1
          lappend block_drivers $cell
        }
      }
    }
  }
  puts "hold eco: [llength $block_drivers] drivers of nets into blocks kept"
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN_PS)
  foreach cell $block_drivers {
    $cell setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------------
# Setup of the hold cells' paths at the slow corner
# ----------------------------------------------------------------------------
# The fast-corner sessions cannot see the slow corner's setup, so a hold
# cell may spend setup margin that the release needs. Hold repair also
# sizes cells that stand, down to delay cells where that gains hold: in run
# R29 it turned the BUFx2 on the top's descriptor RAM address wire into an
# HB1xp67, whose 224 ps slew left that path at +6.7 ps at sign-off. The
# slow-corner session reads the cells that the hold sessions added or sized,
# removes every added cell and gives every sized cell its master back where
# the worst setup path through it at SS is under the goal. Its hold miss is
# then reported.
set refused {}
set hold_names {}
set restored {}
set reopened {}
proc worst_setup_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
if {$::env(ECO_TASK) eq "design"} {
  set goal $::env(HOLD_ECO_SETUP_GOAL_PS)
  set checked 0
  set checked_sized 0
  set first_master {}
  foreach list $::env(HOLD_ECO_ADDED) {
    if {![file readable $list]} {
      utl::error FLW 924 "hold eco: cannot read the added cells in $list"
    }
    set handle [open $list]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $names {
      set inst [$block findInst $name]
      if {$name eq "" || $inst eq "NULL"} {
        continue
      }
      incr checked
      lappend hold_names $name
      set slack [worst_setup_slack $inst]
      if {$slack eq "" || $slack >= $goal} {
        continue
      }
      set input_net  [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      lappend reopened [$input_net getName] [$output_net getName]
      lappend refused $name
      puts [format "hold eco: refused %s (%s), setup %.1f ps at SS under the goal of %s ps" \
              $name [[$inst getMaster] getName] $slack $goal]
    }
    # The cells that the same session sized, with their masters before it.
    # A cell sized in both sessions goes back to its master before the first.
    set sized_list [file join [file dirname $list] resized.txt]
    if {![file readable $sized_list]} {
      utl::error FLW 928 "hold eco: cannot read the sized cells in $sized_list"
    }
    set handle [open $sized_list]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {[llength $line] == 3 && ![dict exists $first_master [lindex $line 0]]} {
        dict set first_master [lindex $line 0] [lindex $line 1]
      }
    }
    close $handle
  }
  if {[llength $refused] > 0} {
    remove_buffers {*}$refused
  }
  dict for {name master} $first_master {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
      continue
    }
    incr checked_sized
    set slack [worst_setup_slack $inst]
    if {$slack eq "" || $slack >= $goal} {
      continue
    }
    puts [format "hold eco: restored %s from %s to %s, setup %.1f ps at SS under the goal of %s ps" \
            $name [[$inst getMaster] getName] $master $slack $goal]
    replace_cell $name $master
    lappend restored $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend reopened [$net getName]
      }
    }
  }
  puts "hold eco: $checked hold cells checked at SS, [llength $refused] refused"
  puts "hold eco: $checked_sized sized cells checked at SS, [llength $restored] restored"
  if {[info exists ::env(HOLD_ECO_CHECK_ONLY)]} {
    exit 0
  }
}

# The slow corner's slew repair may not size the cells that the hold
# sessions added or sized, since it would give back their delay: in run
# R33 it sized two HB1xp67 cells on the top's scan_in[20] wire into slice 2
# to BUFx2, from which hold at FF read +4.2 ps against the 9 ps that the
# shift session had left. They are kept, and a net whose slew they break is
# buffered after them instead.
set hold_kept {}
if {$::env(ECO_TASK) eq "design"} {
  foreach name [concat $hold_names [dict keys $first_master]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $name ni $refused && $name ni $restored && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend hold_kept $inst
    }
  }
  puts "hold eco: [llength $hold_kept] hold cells and sized cells kept from the slew repair"
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach inst $hold_kept {
  $inst setDoNotTouch 0
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "hold eco, $::env(ECO_TASK): [llength $added] cells added"
set handle [open $::env(OUT)/added.txt w]
foreach inst $added {
  if {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
    puts $handle [$inst getName]
  }
}
close $handle
set handle [open $::env(OUT)/resized.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    puts $handle "$name [dict get $before $name] [[$inst getMaster] getName]"
  }
}
close $handle

# A cell whose master went back may be wider than the one that it leaves,
# so it is legalized with the new cells.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [$inst getName] ni $restored} {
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
foreach name $reopened {
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $rerouted} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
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
