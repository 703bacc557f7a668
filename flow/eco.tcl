# ============================================================================
# eco.tcl
# Checks, applies and routes a netlist patch on spares
# ============================================================================

set started [clock milliseconds]
source $::env(PROJECT)/flow/load_stage.tcl
set block [ord::get_db_block]
set out $::env(OUT)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc elapsed {since} {
  return [format "%.1f s" [expr {([clock milliseconds] - $since) / 1000.0}]]
}

# Physical cells carry no logic and are left out of the netlist.
proc physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[physical $master]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Master, place, orientation and status of every instance, fill included
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set start_state [instance_state $block]

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
set spares [dict create]
if {$::env(ECO_SPARES) eq ""} {
  puts "spare map: none, the release has no spares"
} else {
  set handle [open $::env(ECO_SPARES)]
  set header [split [string trim [gets $handle]] ,]
  set name_column [lsearch -exact $header name]
  set cell_column [lsearch -exact $header cell]
  if {$name_column < 0 || $cell_column < 0} {
    utl::error FLW 910 "spare map $::env(ECO_SPARES) has no name or cell column"
  }
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    dict set spares [lindex $fields $name_column] [lindex $fields $cell_column]
  }
  close $handle
  puts "spare map: [dict size $spares] spares in $::env(ECO_SPARES)"
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# One command a line, '#' to the end of a line is a comment:
#   disconnect INSTANCE/PIN
#   connect    INSTANCE/PIN NET
# The pin is the last field of the path. A net that does not exist is made.
set commands {}
set number 0
set fields [dict create disconnect 2 connect 3]
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  set operation [lindex $words 0]
  set path [lindex $words 1]
  set slash [string last / $path]
  if {![dict exists $fields $operation] || [llength $words] != [dict get $fields $operation] || $slash < 1} {
    fail "line $number: cannot read '[string trim $line]'"
    continue
  }
  lappend commands [list $number $operation [string range $path 0 [expr {$slash - 1}]] \
    [string range $path [expr {$slash + 1}] end] [lindex $words 2]]
}
close $handle
puts "patch: [llength $commands] commands in $::env(ECO_PATCH)"
if {[llength $commands] == 0} {
  fail "the patch holds no command"
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Every instance and pin must exist, and pins must carry signals.
set checked {}
foreach command $commands {
  lassign $command number operation instance pin net
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    fail "line $number: no instance $instance"
    continue
  }
  set master [$inst getMaster]
  if {[physical $master]} {
    fail "line $number: $instance is a [$master getName], a physical cell and not a spare"
    continue
  }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    fail "line $number: $instance ([$master getName]) has no pin $pin"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    fail "line $number: $instance/$pin is a supply pin"
    continue
  }
  lappend checked $command
}

# ----------------------------------------------------------------------------
# Spares and connections
# ----------------------------------------------------------------------------
# The logic's cells only move their inputs: an output that changes net, or
# a pin with no net in the release, must be a spare's. A spare is used when
# the patch names one of its pins or connects to a net that it drives, and
# it must be unused: nothing but spares loads its outputs in the release.
# Connections are followed command by command.
proc spare_loads {inst spares} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {$load ne $iterm && ![dict exists $spares $name]} {
        lappend loads $name/[[$load getMTerm] getName]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend loads "port of [$net getName]"
    }
  }
  return $loads
}

set pins [dict create]
foreach command $checked {
  lassign $command number operation instance pin net
  set key $instance/$pin
  if {![dict exists $pins $key]} {
    dict set pins $key [net_name [[$block findInst $instance] findITerm $pin]]
  }
}
set start_pins $pins

set used_spares {}
foreach command $checked {
  lassign $command number operation instance pin net
  set key $instance/$pin
  set output [expr {[[[$block findInst $instance] findITerm $pin] getIoType] eq "OUTPUT"}]
  if {$output && ![dict exists $spares $instance]} {
    fail "line $number: $instance is not a spare of the map, and only a spare's output may change its net"
  }
  if {$operation eq "disconnect"} {
    if {[dict get $pins $key] eq ""} {
      fail "line $number: $key is not connected"
    }
    dict set pins $key ""
    continue
  }
  if {[dict get $pins $key] ne ""} {
    fail "line $number: $key is on [dict get $pins $key], disconnect it first"
  }
  if {[dict get $start_pins $key] eq "" && ![dict exists $spares $instance]} {
    fail "line $number: $instance is not a spare of the map, and its pin $pin has no net in the release"
  }
  set users {}
  if {[dict exists $spares $instance]} {
    lappend users $instance
  }
  set target [$block findNet $net]
  if {$target ne "NULL" && [$target getFirstOutput] ne "NULL"} {
    set driver [[$target getFirstOutput] getInst]
    if {[dict exists $spares [$driver getName]]} {
      lappend users [$driver getName]
    }
  }
  foreach spare $users {
    if {$spare in $used_spares} {
      continue
    }
    set loads [spare_loads [$block findInst $spare] $spares]
    if {[llength $loads] > 0} {
      fail "line $number: spare $spare is in use already, it drives [join $loads {, }]"
    }
    lappend used_spares $spare
  }
  dict set pins $key $net
}

if {[llength $failures] > 0} {
  puts "eco check: [llength $failures] failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The router follows the edits between the start and end of its incremental
# mode, and routes again only what changed.
set route [expr {$::env(ECO_ROUTE) ne "0"}]
if {$route} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}

# Spares and their nets are held with dont_touch, which the database also
# applies to connections, so it refuses the edit. The hold is lifted for
# each edit and set again after it.
proc held {object} {
  set hold [$object isDoNotTouch]
  $object setDoNotTouch 0
  return $hold
}

set touched {}
set created {}
foreach command $checked {
  lassign $command number operation instance pin net
  set inst [$block findInst $instance]
  set iterm [$inst findITerm $pin]
  if {$operation eq "disconnect"} {
    set target [$iterm getNet]
  } else {
    set target [$block findNet $net]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block $net]
      $target setSigType SIGNAL
      lappend created $net
    }
  }
  set inst_hold [held $inst]
  set net_hold [held $target]
  if {$operation eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect $target
  }
  $inst setDoNotTouch $inst_hold
  $target setDoNotTouch $net_hold
  if {[$target getName] ni $touched} {
    lappend touched [$target getName]
  }
  puts "$operation $instance/$pin [expr {$operation eq "disconnect" ? "from" : "to"}] [$target getName]"
}

# ----------------------------------------------------------------------------
# Nets after the edit
# ----------------------------------------------------------------------------
# Each touched net keeps one driver, and a load left alone fails.
set removed {}
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    lappend removed $name
    odb::dbNet_destroy $net
  } elseif {$drivers != 1} {
    fail "net $name has $drivers drivers after the patch"
  } elseif {$loads == 0} {
    puts "note: net $name keeps its driver and has no load"
  }
}
foreach {key net} $pins {
  if {$net ne ""} {
    continue
  }
  set instance [string range $key 0 [expr {[string last / $key] - 1}]]
  set iterm [[$block findInst $instance] findITerm [file tail $key]]
  if {![dict exists $spares $instance] && [$iterm isInputSignal]} {
    fail "input $key of the logic is left open"
  }
}
if {[llength $failures] > 0} {
  puts "eco check: [llength $failures] failed"
  exit 1
}
puts "eco check: passed, [llength $used_spares] spares used: [join $used_spares { }]"
puts "nets made: [join $created { }]"
puts "nets removed: [join $removed { }]"

if {!$route} {
  write_db $out/6_patched.odb
  write_verilog -remove_cells [physical_masters] $out/6_patched.v
  puts "patched database written unrouted in [elapsed $started]"
  exit 0
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set rerouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "nets to route: [llength $rerouted]: [join $rerouted { }]"
set step [clock milliseconds]
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
puts "global route: [elapsed $step]"

# A routed block can stop detailed routing with DRT-1231 on a pin of a net
# that was not touched. Such nets lose their wires too, once, and the
# router runs again.
set route_arguments [list -output_drc $out/eco_route_drc.rpt -or_seed $::env(SEED) \
  -droute_end_iter 64 -verbose 1]
set step [clock milliseconds]
if {[catch {detailed_route {*}$route_arguments} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set access {}
  foreach word [regexp -all -inline {[^\s'"]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend access $word
    }
  }
  if {[llength $access] == 0} {
    error "DRT-1231 names no net that can be routed again: $message"
  }
  puts "DRT-1231: routing again with [llength $access] more nets: [join $access { }]"
  lappend rerouted {*}$access
  detailed_route {*}$route_arguments
}
puts "detailed route: [elapsed $step]"
if {[file size $out/eco_route_drc.rpt] > 0} {
  utl::error FLW 911 "detailed routing left violations, see $out/eco_route_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 912 "the design has unrouted nets after the ECO"
}
check_antennas -report_file $out/eco_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# No cell moved, so the release's filler cells still close every gap and
# none is placed here. The platform has no metal fill.
filler_placement $::env(FILL_CELLS)

# ----------------------------------------------------------------------------
# Cells before and after
# ----------------------------------------------------------------------------
set end_state [instance_state $block]
set moved 0
set resized 0
foreach {name state} $start_state {
  if {![dict exists $end_state $name]} {
    fail "cell $name was removed"
    continue
  }
  set after [dict get $end_state $name]
  if {[lindex $state 0] ne [lindex $after 0]} {
    fail "cell $name changed from [lindex $state 0] to [lindex $after 0]"
    incr resized
  } elseif {$state ne $after} {
    fail "cell $name moved from [lrange $state 1 end] to [lrange $after 1 end]"
    incr moved
  }
}
set added 0
foreach name [dict keys $end_state] {
  if {![dict exists $start_state $name]} {
    fail "cell $name was added"
    incr added
  }
}
puts [format "cells: %d compared, %d moved, %d resized, %d added" [dict size $start_state] $moved $resized $added]
if {[llength $failures] > 0} {
  utl::error FLW 913 "the ECO changed cells"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $out/6_final.odb
write_sdc -no_timestamp $out/6_final.sdc

# The final DEF carries no routing obstructions, as in the flow's finish.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getType] eq "ROUTING"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $out/6_final.def
write_verilog -remove_cells [physical_masters] $out/6_final.v

puts "nets rerouted: [llength $rerouted]"
puts "eco session: [elapsed $started]"
