# Hand-off views of one corner

# One session serves one corner, because with both loaded a view can take the other corner's delays.
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set handoff $build/handoff
set view_corner $::env(CORNERS)
if {$view_corner ni {slow typical fast}} {
  error "handoff: name exactly one of slow, typical and fast in CORNERS, not '$view_corner'"
}
file mkdir $handoff
if {$view_corner ne "typical"} {
  source flow/corners.tcl
}
read_db $build/final/fps.odb
set block [ord::get_db_block]

# Extract this corner's parasitics
# The kit's extraction rules hold one model, so the three files differ only in the session that wrote them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/fps_$view_corner.spef

if {$view_corner ne "typical"} {
  # Read func without the driving cells of the inputs
  # A timing model would count the driving cell into every arc, which makes hold at the top look better than it
  # is. The integrating level supplies its own drivers.
  rename set_driving_cell ::driving_cell_ignored
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  add_scenes func
  read_modes func
  rename set_driving_cell {}
  rename ::driving_cell_ignored set_driving_cell
  set_propagated_clock [all_clocks]

  # Time on the extracted wires and write the timing model
  read_spef $handoff/fps_$view_corner.spef
  report_worst_slack -max
  report_worst_slack -min
  set model $handoff/fps_$view_corner.lib
  write_timing_model -scene func_$view_corner -library_name fps_$view_corner $model

  # Give the model the corner's supply and temperature
  # The writer takes them from the last library read, which is the SRAM's typical view.
  set file [open [lsearch -inline [dict get $corner_libraries $view_corner] *_SEQ_RVT_*]]
  set kit [read $file]
  close $file
  set file [open $model]
  set text [read $file]
  close $file
  foreach key {nom_process nom_temperature nom_voltage} {
    regexp "\\m$key\\s*:\\s*(\[^;\]+);" $kit -> value
    regsub "\\m$key\\s*:\\s*\[^;\]+;" $text "$key : [string trim $value];" text
  }
  regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $kit -> supply
  regsub {voltage_map\s*\(\s*"?VDD"?\s*,\s*[0-9.]+\s*\)} $text "voltage_map(\"VDD\", $supply)" text
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  puts "handoff: $model at $supply V, nominal [regexp -inline {nom_temperature : [^;]+} $text]"
}

if {$view_corner eq "slow"} {
  # Write the netlist with and without taps, fill and decaps
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/fps.v
  write_verilog -include_pwr_gnd $handoff/fps_physical.v

  # Give the supply ports the M8 straps as pins beside the M9 ones
  # The grid makes pins of its top layer only, and the integrating level may join either layer.
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $bpin setPlacementStatus FIRM
        }
      }
    }
  }

  # Write the abstract, obstructed on the signal layers only
  # The whole-die blockage of each layer in use would also cover the supply pins on M8 and M9 and the implant
  # layers, so the obstruction keeps M1 to M7 and drops the rest.
  set abstract $handoff/fps.lef
  write_abstract_lef -bloat_occupied_layers $abstract.full
  set source [open $abstract.full]
  set target [open $abstract w]
  set in_obstruction 0
  set keep 1
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [regexp {^M[1-7]$} $layer]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $abstract.full
}
