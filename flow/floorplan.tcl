# Floorplan

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/libraries.tcl

# Read technology, cells and the SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# Read the netlist
read_verilog $build/synth/fps.v
link_design fps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum cell and SRAM area, each flop at its scan twin's size
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [$db findMaster [regsub {^DFF([HL])QNx(\d)} [$master getName] {SDF\1x\2}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# Size the 3:2 core, frozen at RTL freeze
# The outline is fixed at 494 rows of 3,705 sites, which is 48.0% of the core for the 11,984 um2 of cells and
# 817 um2 of SRAM that synthesis gave at RTL freeze. The figure printed below shows how later netlists sit in it.
set site_width 0.054
set row_height 0.270
set rows 494
set sites 3705
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um (%d rows, %d sites), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows $sites \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# Make the die, the core inset by eight rows
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the eight SRAMs by master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d+)\.} [$inst getName] -> bank]} {
    dict set banks $bank [$inst getName]
  }
}
if {[dict size $banks] != 8} {
  error "floorplan: expected eight SRAMs named u_bankN, found [dict size $banks]"
}

# Place each pair back to back in the middle of its rename lane's column
# Bank 2g faces west (R0) and bank 2g+1 faces east (MY), so each pin edge looks into its own entry flops.
set sram_width 6.080
set sram_height 16.800
set column_width [expr {$core_width / 4}]
set sram_y [expr {$margin + 0.525 * $core_height - $sram_height / 2}]
set sram_y [expr {$row_height * round($sram_y / $row_height)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$margin + ($pair + 0.5) * $column_width - $sram_width}]
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name [dict get $banks [expr {2 * $pair}]] -location [list $x $sram_y] -orientation R0
  place_macro -macro_name [dict get $banks [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $sram_width}] $sram_y] -orientation MY
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Join every supply pin to its net, also of cells added later
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Cut rows around the SRAMs and insert taps
tapcell -distance 25 -halo_width_x 2.16 -halo_width_y 1.08 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Put each interface on its edge, each rename lane over its column
for {set lane 0} {$lane < 4} {incr lane} {
  set pins [list "ren_valid\[$lane\]"]
  for {set bit [expr {55 * $lane}]} {$bit < 55 * ($lane + 1)} {incr bit} {
    lappend pins "ren_uop\[$bit\]"
  }
  if {$lane == 0} {
    lappend pins ren_stall
  }
  set begin [expr {$margin + $lane * $column_width + 1}]
  set end [expr {$margin + ($lane + 1) * $column_width - 1}]
  set_io_pin_constraint -pin_names $pins -region [format "top:%.2f-%.2f" $begin $end]
}
set_io_pin_constraint -pin_names [get_ports {iss_* wb_*}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports lsu_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {flush_* reg_* clk rst_n test_mode scan_*}] -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# A speed grade keeps release 1.0's pins
# The pin placer above orders pins by the netlist, so another netlist gets other places. A grade's hand-off
# abstract must keep every pin's layer and rectangle, so FPS_PINS names the file of release 1.0's pin shapes
# (signoff/pins_release_1_0.txt) and each signal pin is put back on its shape.
if {[info exists ::env(FPS_PINS)]} {
  set block [ord::get_db_block]
  set moved 0
  set file [open $::env(FPS_PINS)]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 8 || [lindex $line 2] ne "SIGNAL"} {
      continue
    }
    lassign $line name direction use layer x1 y1 x2 y2
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: pin $name of $::env(FPS_PINS) is not a port"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr moved
  }
  close $file
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$moved != $signals} {
    error "floorplan: $moved pins of $::env(FPS_PINS) placed, for $signals signal ports"
  }
  puts "floorplan: $moved signal pins put on release 1.0's shapes"
}

# Save
global_connect
file mkdir $build/floorplan
write_db $build/floorplan/fps.odb
