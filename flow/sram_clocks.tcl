# ============================================================================
# sram_clocks.tcl
# Clock lead of each SRAM over its registers
# ============================================================================

# The lead is the mean clock arrival at the registers that feed the SRAM's
# inputs, less the arrival at its clock pin, both at the slow corner.
set block [ord::get_db_block]

# Clock pins of the registers in the fan-in cone of an instance's inputs
proc feeding_registers {inst} {
  set seen [dict create]
  set clocks {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      lappend pending $iterm
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        continue
      }
      set clock ""
      foreach pin [$source getITerms] {
        if {[$pin isClocked]} {
          set clock $pin
        }
      }
      if {$clock ne ""} {
        lappend clocks $clock
        continue
      }
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal]} {
          lappend pending $pin
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

# Setup and hold slack of the enable of the SRAM's own clock gate, found
# from its clock pin back through any clock buffers that the tree builder
# put after the gate
proc gate_enable_slacks {inst} {
  set net [[$inst findITerm clk] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [get_pins "[$driver getName]/ENA"]
      return [list [get_property $enable slack_max] [get_property $enable slack_min]]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return {- -}
}

proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return -
  }
  return [format %.1f $slack]
}

# The hold need is the least lead at which every input pin of the SRAM
# meets its hold time on the present data paths, the lead less the worst
# hold slack at those pins. A table whose lead falls below it misses hold.
set report [open $sram_clock_report w]
puts $report [format "%-30s %9s %9s %9s %9s %9s %9s %13s %12s" sram registers mean sram lead hold need \
  enable_setup enable_hold]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set count 0
  set total 0.0
  foreach iterm [feeding_registers $inst] {
    incr count
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set sram [get_property [get_pins $name/clk] arrival_max_rise]
  set mean [expr {$count ? $total / $count : $sram}]
  set lead [expr {$mean - $sram}]
  set hold ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_min]
    # Unconstrained pins, as in shift, read INF
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
    }
  }
  lassign [gate_enable_slacks $inst] enable_setup enable_hold
  set gate_text [format "%13s %12s" [slack_text $enable_setup] [slack_text $enable_hold]]
  if {$hold eq ""} {
    puts $report [format "%-30s %9d %9.1f %9.1f %9.1f %9s %9s %s" $name $count $mean $sram $lead - - $gate_text]
  } else {
    puts $report [format "%-30s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %s" $name $count $mean $sram $lead \
      $hold [expr {$lead - $hold}] $gate_text]
  }
}
close $report
