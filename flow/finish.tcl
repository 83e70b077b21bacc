# Final layout, netlist and constraints

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set final $build/final
file mkdir $final
source flow/corners.tcl
read_db $build/route/fps.odb

# Apply a speed grade's threshold swaps (flow/vt_eco.tcl), each to a twin of the same footprint and pins
if {[file exists $final/vt_swaps.txt]} {
  set block [ord::get_db_block]
  set count 0
  set file [open $final/vt_swaps.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "finish: threshold swap $line does not match the routed layout"
    }
    set kept_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $to]
    $inst setDoNotTouch $kept_touch
    incr count
  }
  close $file
  puts "finish: $count threshold swaps applied"
}

# Check that every port meets only buffers and inverters
set bare_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_ports [$bterm getName]
      break
    }
  }
}
if {[llength $bare_ports] > 0} {
  error "finish: [llength $bare_ports] ports meet logic without a buffer between: [lrange $bare_ports 0 9]"
}

# Write the layout for sign-off and the GDS merge
write_def $final/fps.def
write_db $final/fps.odb

# Write the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final/fps.v

# Extract the routed wires, then time each mode on the tree
# The port budgets count from the mean clock arrival, whose reference pin the constraints pick as they are read.
# Read before the parasitics, they pick it on estimated clock wires, and the port slacks then differ from
# sign-off's by tens of ps. The SPEF reaches only the scenes that stand when it is read, and the output loads that
# the constraints set are timed only once the SPEF is read after them, so it is read again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/fps.spef
set ::clock_tree_built 1
add_scenes {func shift capture}
read_spef $final/fps.spef
read_modes {func shift capture}
set_propagated_clock [all_clocks]
read_spef $final/fps.spef

# Write each mode's constraints as timed on the extracted tree
# The port budgets then carry the reference pin that stands for the mean clock arrival.
foreach mode {func shift capture} {
  write_sdc -mode $mode $final/fps_$mode.sdc
}

# Report the routed design on extracted wires at both corners
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene [get_scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    > $final/setup_[get_name $scene].rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $final/hold_[get_name $scene].rpt
}
set reports $final
source flow/clock_report.tcl
report_design_area
report_cell_usage > $final/cell_usage.rpt
source flow/threshold_mix.tcl

# Write the bump sites of each supply
# Bumps stand on a 50 um pitch with the die's centre between four of them, VDD and VSS in a checkerboard,
# each pad of 16 um wholly over the die, as scripts/power_sources.py gives them to sign-off.
set pitch 50.0
set pad 16.0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sites {}
foreach length [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] {
  set first [expr {$length / 2 - $pitch / 2}]
  while {$first - $pitch >= $pad / 2} {
    set first [expr {$first - $pitch}]
  }
  set axis {}
  for {set position $first} {$position + $pad / 2 <= $length} {set position [expr {$position + $pitch}]} {
    lappend axis $position
  }
  lappend sites $axis
}
set supply [dict create VDD 0.63 VSS 0.0]
foreach net {VDD VSS} {
  set file [open $final/bumps_$net.csv w]
  set column 0
  foreach x [lindex $sites 0] {
    set row 0
    foreach y [lindex $sites 1] {
      if {(($column + $row) % 2 == 0) == ($net eq "VDD")} {
        puts $file [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad [dict get $supply $net]]
      }
      incr row
    }
    incr column
  }
  close $file
}

# Estimate the static drop on each supply, fed at the bumps
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the extraction rules' values.
# Cell power comes from default activity, so the figure shows the grid's trend only.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner func_slow -vsrc $final/bumps_$net.csv
}
