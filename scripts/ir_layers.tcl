# Static drop of one supply net, layer by layer

# Reads the layout and instance power of a sign-off power run, feeds the net at the bump points of
# signoff/power_sources.toml, and writes the drop map of each layer and a picture of the worst layer.
set database $::env(IR_DB)
set power_file $::env(IR_POWER)
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
set supply 0.7
set macro_watts [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) / 1000.0 : 0.0}]
file mkdir $out
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# Set the kit's sheet and via resistances, as the sign-off analysis states them
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $supply
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Load each instance's power, with the stated figure added to each SRAM
set watts_of {}
set powers [open $power_file]
gets $powers
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {$cell eq "fakeregfile_32x46"} {
    set watts [expr {$watts + $macro_watts}]
  }
  dict set watts_of $name $watts
}
close $powers
set total 0.0
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts_of $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts_of $name]
    set total [expr {$total + [dict get $watts_of $name]}]
    incr found
  }
}
if {$found != [dict size $watts_of]} {
  error "ir layers: [expr {[dict size $watts_of] - $found}] instances of $power_file are not in $database"
}
puts [format "ir layers: %.2f mW on %s" [expr {$total * 1000}] $net_name]

# Feed the net at the bump points only
# The analysis feeds a net over all of its pins, so the pins become wires and the points become the pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
set sources [open [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/power_sources.toml"}]]
set points 0
while {[gets $sources line] >= 0} {
  if {![regexp "^sources\\.$net_name = (.*)" $line -> list]} {
    continue
  }
  foreach {all x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $list] {
    set half [expr {int(0.8 * $dbu)}]
    set cx [expr {int(round($x * $dbu))}]
    set cy [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] \
      [expr {$cy + $half}]
    incr points
  }
}
close $sources
if {$points == 0} {
  error "ir layers: no M9 points for $net_name in signoff/power_sources.toml"
}
$pin setPlacementStatus FIRM
puts "ir layers: $net_name fed at $points points"
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# Write the drop map of each layer
gui::set_heatmap IRDrop Net $net_name
gui::set_heatmap IRDrop GridX 2.0
gui::set_heatmap IRDrop GridY 2.0
foreach layer {M1 M2 M4 M5 M6 M7 M8 M9} {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $out/$net_name.$layer.csv
}

# End the session, which the graphical mode would keep open
exit
