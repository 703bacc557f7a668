# ============================================================================
# spares.tcl
# Spare cell groups on a grid after global placement
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------
# Kind, cell, and the pins tied high. Every other input is tied low.
set group {
  {tielo  TIELOx1_ASAP7_75t_R     {}}
  {tiehi  TIEHIx1_ASAP7_75t_R     {}}
  {inv0   INVx1_ASAP7_75t_R       {}}
  {inv1   INVx1_ASAP7_75t_R       {}}
  {buf    BUFx3_ASAP7_75t_R       {}}
  {nand2  NAND2x1_ASAP7_75t_R     {}}
  {nor2   NOR2x1_ASAP7_75t_R      {}}
  {aoi21  AOI21x1_ASAP7_75t_R     {}}
  {oai21  OAI21x1_ASAP7_75t_R     {}}
  {ao22   AO22x1_ASAP7_75t_R      {}}
  {dff0   DFFHQNx1_ASAP7_75t_R    {}}
  {dff1   DFFASRHQNx1_ASAP7_75t_R {SETN RESETN}}
}
set flops {dff0 dff1}

set site_width [[lindex [$block getRows] 0] getSpacing]
set group_width 0
foreach member $group {
  set master [$db findMaster [lindex $member 1]]
  if {$master eq "NULL"} {
    error "spare cell [lindex $member 1] is not in the libraries"
  }
  incr group_width [expr {[$master getWidth] + $site_width}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Macros with their halo, regions of port registers and every blockage. The
# soft blockages are the strips along the SRAM pins that hold their hold
# buffers and clock buffers, which a group there pushes away.
set halo [expr {round($::env(SPARE_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The area is cut into equal tiles no larger than the pitch, and each tile
# with room gets one group at the free spot nearest its centre.
lassign $::env(SPARE_AREA) area_x0 area_y0 area_x1 area_y1
set area_x0 [expr {round($area_x0 * $dbu)}]
set area_y0 [expr {round($area_y0 * $dbu)}]
set area_x1 [expr {round($area_x1 * $dbu)}]
set area_y1 [expr {round($area_y1 * $dbu)}]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {int(ceil(double($area_x1 - $area_x0) / $pitch))}]
set rows_count [expr {int(ceil(double($area_y1 - $area_y0) / $pitch))}]
set tile_width [expr {($area_x1 - $area_x0) / double($columns)}]
set tile_height [expr {($area_y1 - $area_y0) / double($rows_count)}]

# A spot is a row, and a start on its sites, where the whole group fits
# clear of the keep-outs and inside the tile.
proc find_spot {block tile_box group_width site_width keepouts} {
  lassign $tile_box tx0 ty0 tx1 ty1
  set centre_x [expr {($tx0 + $tx1) / 2.0}]
  set centre_y [expr {($ty0 + $ty1) / 2.0}]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry0 [$box yMin]
    set ry1 [$box yMax]
    if {$ry0 < $ty0 || $ry1 > $ty1} {
      continue
    }
    set rx0 [$box xMin]
    set rx1 [$box xMax]
    set start [expr {max($rx0, int($tx0))}]
    set stop [expr {min($rx1, int($tx1)) - $group_width}]
    set start [expr {$rx0 + int(ceil(($start - $rx0) / double($site_width))) * $site_width}]
    for {set x $start} {$x <= $stop} {incr x $site_width} {
      if {[overlaps $x $ry0 [expr {$x + $group_width}] $ry1 $keepouts]} {
        continue
      }
      set distance [expr {abs($x + $group_width / 2.0 - $centre_x) + abs(($ry0 + $ry1) / 2.0 - $centre_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $row $x]
        set best_distance $distance
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
set placed 0
set skipped {}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

# A group named in SPARE_SHIFT is sought one row higher, to test how much
# the later stages move with one group.
set shifted ""
if {[info exists ::env(SPARE_SHIFT)]} {
  set shifted $::env(SPARE_SHIFT)
}
for {set row_index 0} {$row_index < $rows_count} {incr row_index} {
  for {set column_index 0} {$column_index < $columns} {incr column_index} {
    set tile [list [expr {$area_x0 + $column_index * $tile_width}] [expr {$area_y0 + $row_index * $tile_height}] \
                   [expr {$area_x0 + ($column_index + 1) * $tile_width}] [expr {$area_y0 + ($row_index + 1) * $tile_height}]]
    set prefix [format "spare_%02d_%02d" $row_index $column_index]
    if {$prefix eq $shifted} {
      lset tile 1 [expr {[lindex $tile 1] + $row_height}]
      lset tile 3 [expr {[lindex $tile 3] + $row_height}]
      puts "SPARES $prefix sought one row higher"
    }
    set spot [find_spot $block $tile $group_width $site_width $keepouts]
    if {$spot eq ""} {
      lappend skipped $prefix
      continue
    }
    lassign $spot row x
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]

    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    $low setSigType SIGNAL
    $high setSigType SIGNAL
    foreach member $group {
      lassign $member kind cell high_pins
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [expr {[$master getWidth] + $site_width}]

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type [$mterm getSigType]
        set pin [$mterm getName]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        } elseif {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $high
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {[lsearch -exact $high_pins $pin] >= 0} {
            $iterm connect $high
          } else {
            $iterm connect $low
          }
        }
      }

      # A dont_touch flop stops the tree builder, so only the gates and
      # ties are held.
      if {[lsearch -exact $flops $kind] < 0} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr placed
  }
}

# ----------------------------------------------------------------------------
# Supplies and result
# ----------------------------------------------------------------------------
global_connect

set cells [expr {$placed * [llength $group]}]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr instances
  }
}
puts "SPARES groups $placed of [expr {$rows_count * $columns}] tiles, cells $cells, [format %.2f [expr {100.0 * $cells / $instances}]]% of $instances instances"
puts "SPARES tiles [expr {round($tile_width / $dbu)}] x [expr {round($tile_height / $dbu)}] um, group width [format %.3f [expr {double($group_width) / $dbu}]] um"
if {[llength $skipped]} {
  puts "SPARES tiles without room: $skipped"
}

write_db $::env(OUT_ODB)
