# Placement regions: each NRB bank beside its own SRAM, as the floorplan plans
# Sourced by flow/place.tcl on the loaded design before global placement, which keeps each region's cells in its
# box and every other cell out of it. drop_regions takes them off again before the placed design is saved, so that
# later repair buffers and legalization are free (doc/floorplan.rst, "Placement regions").

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each cell's unit, as the layout picture assigns it
# Synthesis flattens the units, so only flops, SRAMs and clock gates keep their unit in their names; every
# other cell takes the unit of its named neighbours through the netlist (scripts/units.py).
write_def $build/place/netlist.def
exec python3 scripts/units.py --def $build/place/netlist.def --out $build/place/units.txt >@ stdout
set members {}
set file [open $build/place/units.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict lappend members [lindex $line 1] [lindex $line 0]
  }
}
close $file
file delete $build/place/netlist.def

# Cell area of a list of instances in um2, SRAMs left out
# Each cell counts with the site of padding on either side that global placement gives it (flow/place.tcl).
set pad_width [expr {2 * 54}]
proc cell_area {names} {
  set sum 0.0
  foreach name $names {
    set master [[$::block findInst $name] getMaster]
    if {![$master isBlock]} {
      set sum [expr {$sum + double([$master getWidth] + $::pad_width) * [$master getHeight]}]
    }
  }
  expr {$sum / $::dbu / $::dbu}
}

# Make a region of boxes in um with the cells of the given units
proc make_region {name boxes units} {
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
      [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach unit $units {
    foreach inst_name [dict get $::members $unit] {
      set inst [$::block findInst $inst_name]
      if {![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr count
      }
    }
  }
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set cells 0.0
  foreach unit $units {
    set cells [expr {$cells + [cell_area [dict get $::members $unit]]}]
  }
  puts [format "regions: %s holds %d cells of %s, %.0f um2 of cells in %.0f um2 (%.0f%%)" \
    $name $count [join $units ", "] $cells $area [expr {100 * $cells / $area}]]
  lappend ::regions $region $group
}
set regions {}

# Core and SRAM places
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x2 - $core_x1}]
proc sram_box {bank} {
  set box [[$::block findInst "u_bank$bank.u_sram.u_macro"] getBBox]
  list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}

# Target density inside a region, as in global placement (flow/place.tcl)
set region_density $density

# Each bank west or east of its SRAM pair
# Bank 2g's SRAM faces west and bank 2g+1's east (flow/floorplan.tcl), so each region lies against its SRAM's
# pin edge. Its width is half of what a quarter of the core leaves beside a pair (18.9 um), its height the bank's
# cell area at the region density over that width, centred on the SRAM.
set bank_width [expr {($core_width / 4 - 2 * 6.08) / 2}]
for {set bank 0} {$bank < 8} {incr bank} {
  lassign [sram_box $bank] sram_x1 sram_y1 sram_x2 sram_y2
  if {$bank % 2 == 0} {
    set x1 [expr {$sram_x1 - $bank_width}]
    set x2 $sram_x1
  } else {
    set x1 $sram_x2
    set x2 [expr {$sram_x2 + $bank_width}]
  }
  set area [cell_area [dict get $members u_bank$bank]]
  set height [expr {$area / $region_density / $bank_width}]
  set middle [expr {($sram_y1 + $sram_y2) / 2}]
  set y1 [expr {min(max($middle - $height / 2, $core_y1), $core_y2 - $height)}]
  set y2 [expr {$y1 + $height}]
  make_region bank$bank [list [list $x1 $y1 $x2 $y2]] [list u_bank$bank]
}

# Take the regions off once the cells stand in them
proc drop_regions {{keep {}}} {
  set kept {}
  foreach {region group} $::regions {
    if {[$region getName] in $keep} {
      lappend kept $region $group
      continue
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set ::regions $kept
}
