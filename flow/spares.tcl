# Spare-cell islands

set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/pdn/fps.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Contents of one island, left to right
# Types and counts follow what synthesis uses most, in LVT so that a change on the slow corner's long wires
# still has the speed that a metal-only ECO cannot add later. The ties stay in the design's own RVT. No flop:
# one with its clock tied is an unclocked register to the timer, and one on a clock leaf would join the tree.
set island_cells {
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  buf2 BUFx2_ASAP7_75t_L
  buf4 BUFx4_ASAP7_75t_L
}
set island_width 0
foreach {kind master_name} $island_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set masters $kind $master
  incr island_width [$master getWidth]
}

# Grid of island centres over the core
# Eight columns 25.0 um apart and four rows 33.3 um apart put every point of the core within 20.8 um of a
# centre. The columns fall between the bump columns and beside the SRAM pairs, so no island meets a keep-out.
set columns 8
set rows 4
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]

# Keep-outs: each SRAM with its halo, and each bump pad
# Bumps stand on a 50 um pitch with the die's centre between four of them, and a pad is 16 um wide.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
      [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  }
}
set die [$block getDieArea]
set bump_pitch [expr {50 * $dbu}]
set pad_half [expr {8 * $dbu}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
for {set i -3} {$i <= 3} {incr i} {
  for {set j -2} {$j <= 2} {incr j} {
    set x [expr {$centre_x + ($i + 0.5) * $bump_pitch}]
    set y [expr {$centre_y + ($j + 0.5) * $bump_pitch}]
    lappend keepouts [list [expr {int($x - $pad_half)}] [expr {int($y - $pad_half)}] \
      [expr {int($x + $pad_half)}] [expr {int($y + $pad_half)}]]
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Collect the cells already placed in each row, the taps
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find a free span for an island in a row, nearest the wanted left edge
proc free_span {row want_x width} {
  global occupied keepouts
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set taken [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$want_x + $sign * $step * $site}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      if {[overlaps $x $y0 [expr {$x + $width}] $y1 $keepouts]} {
        continue
      }
      set clear 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return {}
}

# Place the islands as fixed cells, every input on the island's low tie, every output open
# The cells and tie nets are kept from repair, which would otherwise take the unloaded cells for dead logic and
# split the ties' fanout.
set placed_cells 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    set want_x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x - $island_width / 2)}]
    set want_y [expr {int([$core yMin] + ($row_index + 0.5) * $pitch_y)}]
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {abs([$box yMin] - $want_y) > 4 * [$box dy]} {
        continue
      }
      set x [free_span $row $want_x $island_width]
      if {$x eq ""} {
        continue
      }
      set cost [expr {abs($x - $want_x) + abs([$box yMin] - $want_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    if {$best eq ""} {
      error "spares: no free span for island ${column}_$row_index"
    }
    lassign $best cost row x
    set name spare_${column}_$row_index
    set y [[$row getBBox] yMin]
    set low [odb::dbNet_create $block ${name}_low]
    foreach {kind master_name} $island_cells {
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr placed_cells
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect $low
      }
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    dict lappend occupied $y [list [expr {$x - $island_width}] $x]
    puts [format "spares: island %s at (%.2f, %.2f) um" $name \
      [expr {($x - $island_width / 2.0) / $dbu}] [expr {($y + [[$row getBBox] dy] / 2.0) / $dbu}]]
  }
}
puts "spares: [expr {$columns * $rows}] islands, $placed_cells cells"

# Save
global_connect
file mkdir $build/spares
write_db $build/spares/fps.odb
