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
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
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
# back along the second half, so both ends stay near the port edge.
proc stripe_order {stripe} {
  # The flow sources this script inside a procedure, so the settings that
  # this one shares are global by name.
  set back [expr {$::scan_away eq "increasing" ? "decreasing" : "increasing"}]
  set half [expr {[llength $stripe] / 2}]
  set out [lsort -integer -$::scan_away -index $::scan_along [lrange $stripe 0 [expr {$half - 1}]]]
  set home [lsort -integer -$back -index $::scan_along [lrange $stripe $half end]]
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
  foreach entry $order {
    set inst [lindex $entry 0]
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
puts "scan stitch: $total flops in $chains chains"
