# ============================================================================
# scan_swap.tcl
# Functional flops to scan flops, clock gates to scan enable
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set excluded $::env(SCAN_EXCLUDE)

proc is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# The stock flow has no scan replacement that runs on this platform, so each
# DFFHQN is rebuilt as the SDFH of the same drive and Vt under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> size flavor]} {
    if {[regexp {^DFF} $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set name [$inst getName]
  if {[is_excluded $name $excluded]} {
    lappend kept "$name $master"
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set touch [$inst isDoNotTouch]
  set scan_master [$db findMaster SDFHx${size}_$flavor]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  $scan_flop setDoNotTouch $touch
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Inferred gates come with SE tied low. In shift the gated clock must run,
# so SE takes scan_en. A gate in front of an SRAM's clock keeps SE low,
# because no memory may be clocked while the chains shift random values
# into its pins, and its enable already falls with scan_en.
proc drives_macro {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set gates 0
set memory_gates 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set spare_ties {}
foreach inst $clock_gates {
  if {[drives_macro $inst]} {
    incr memory_gates
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 0
  if {$net eq "NULL"} {
    set tied 1
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    lappend spare_ties $net
  }
}
foreach net [lsort -unique $spare_ties] {
  odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
  odb::dbNet_destroy $net
}

puts "scan swap: $swapped flops replaced, $gates clock gates on scan_en, $memory_gates memory clock gates left with SE low"
puts "scan swap: [llength $kept] flops left unscanned"
set report [open $::env(REPORTS_DIR)/scan_unscanned.txt w]
puts $report [join $kept \n]
close $report
