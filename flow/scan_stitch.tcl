# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set chains $::env(SCAN_CHAIN_COUNT)
set first_port [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
set first_stage $::env(SCAN_NO_CHAIN_END)

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------
# Each flop carries its clock gate: the net on its clock pin where a clock
# gate drives that net, else a group of its own. A hop from a flop behind
# one gate to a flop behind another crosses two branches of the tree, and
# their skew at FF is what hold repair then pays for: on release 2.1's
# routed top every scan hop with a hold cell crossed from one clock net to
# another (994 hold cells), and of 3,119 hops within one net only one had a
# hold cell (run R33). The slice showed the same (1,063 hold cells, all on
# crossing hops).
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [$net getName]
      }
    }
  }
  return "free:[$inst getName]"
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_group $inst]]
  }
}
# The chains start and end at the level's port edge: SCAN_PORT_EDGE is
# bottom (the default) or right.
set edge [expr {[info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "bottom"}]
if {$edge eq "bottom"} {
  set across 1
  set ::scan_along 2
  set ::scan_away increasing
} elseif {$edge eq "right"} {
  set across 2
  set ::scan_along 1
  set ::scan_away decreasing
} else {
  utl::error FLW 902 "SCAN_PORT_EDGE is $edge, not bottom or right"
}
set flops [lsort -integer -index $across $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 901 "only $total scan flops for $chains chains"
}

# Each chain takes one stripe of equal count, across the port edge. It
# runs along the first half of its stripe away from the ports and comes
# back along the second half, so both ends stay near the port edge. Within
# each half the flops of one clock gate follow one another, in the order of
# their mean place along the half, so that a chain crosses from one gate to
# another about once for each gate in it.
proc half_order {flops direction} {
  # The flow sources this script inside a procedure, so the settings that
  # this one shares are global by name.
  set sum {}
  set count {}
  foreach entry $flops {
    dict incr count [lindex $entry 3]
    dict set sum [lindex $entry 3] \
      [expr {[dict exists $sum [lindex $entry 3]] ? [dict get $sum [lindex $entry 3]] : 0} + [lindex $entry $::scan_along]]
  }
  set keyed {}
  foreach entry $flops {
    set group [lindex $entry 3]
    lappend keyed [list {*}$entry [expr {double([dict get $sum $group]) / [dict get $count $group]}]]
  }
  # Sorted by place, then by the gate's mean place: lsort is stable, so a
  # gate's flops keep their order by place.
  set keyed [lsort -integer -$direction -index $::scan_along $keyed]
  set keyed [lsort -real -$direction -index 4 $keyed]
  return [lmap entry $keyed {lrange $entry 0 3}]
}
proc stripe_order {stripe} {
  set back [expr {$::scan_away eq "increasing" ? "decreasing" : "increasing"}]
  set half [expr {[llength $stripe] / 2}]
  set out [half_order [lrange $stripe 0 [expr {$half - 1}]] $::scan_away]
  set home [half_order [lrange $stripe $half end] $back]
  return [concat $out $home]
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set order [stripe_order [lrange $flops $start [expr {$end - 1}]]]
  set start $end

  # A chain must not end on a synchronizer's first stage.
  set last [lindex $order end 0]
  if {[string match $first_stage [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  set clock_net ""
  foreach entry $order {
    set inst [lindex $entry 0]
    set net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "" && $net ne $clock_net} {
      incr crossings
    }
    set clock_net $net
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]__qn"]
    puts $report "$port [$inst getName]"
  }

  # The RTL ties scan_out low. Drop the tie and drive the port from the chain.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    set iterms [$tie_net getITerms]
    if {[llength [$tie_net getBTerms]] == 0 && [llength $iterms] == 1} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
}
close $report
puts "scan stitch: $total flops in $chains chains, $crossings hops from one clock net to another"
