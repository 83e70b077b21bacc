# Pins and obstructions of an abstract

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set master ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate getName] eq $::env(ABSTRACT_CELL)} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  error "abstract_pins: no macro $::env(ABSTRACT_CELL) in $::env(ABSTRACT_LEF)"
}

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.4f [expr {double($value) / $dbu}] }
}

# List the outline, each pin shape and each obstruction
set out [open $::env(PINS_OUT) w]
puts $out "size [format %.4f [expr {double([$master getWidth]) / $dbu}]] [format %.4f [expr {double([$master getHeight]) / $dbu}]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $out "obstruction [[$box getTechLayer] getName] [microns $box]"
}
close $out
puts "abstract_pins: [llength [$master getMTerms]] pins of [$master getName] listed"
