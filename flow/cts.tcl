# Clock trees and timing repair

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/cts
file mkdir $reports
source flow/corners.tcl
read_db $build/detail_place/fps.odb

# Time the placed design at both corners in the session's first mode
# Naming func once the tree stands drops these constraints but keeps the scenes. Read on top of them instead, each
# output held for a moment a maximum counted from the tree and a minimum counted from the clock edge, and the timer
# warned that its minimum lay above its maximum.
foreach corner [dict keys $corner_libraries] {
  define_scene func_$corner -liberty [dict get $corner_libraries $corner]
}
read_sdc constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(NUM_THREADS)
# A speed grade's repair settings
if {[info exists ::env(FPS_OPT_CONFIG)]} {
  set_opt_config {*}$::env(FPS_OPT_CONFIG)
}
set block [ord::get_db_block]
set db [ord::get_db]

# Find the four root gates and their group clock nets
set group_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl\.u_gate(\d)\.u_icg$} [$inst getName] -> group]} {
    dict set group_nets $group [[$inst findITerm GCLK] getNet]
  }
}
if {[dict size $group_nets] != 4} {
  error "cts: expected four root gates u_clock_ctrl.u_gateN.u_icg, found [dict size $group_nets]"
}
proc group_of_net {net} {
  dict for {group root} $::group_nets {
    if {$root eq $net} {
      return $group
    }
  }
  return ""
}

# Take the SRAM clock gates off their group nets
# The tree builder puts macros and the gates in front of them on a tree of their own, which clocks them well
# ahead of the flops around them. Each SRAM's two gates get a buffer in its group's tree once the tree stands.
set sram_groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate_pins {}
  foreach pin {rclk wclk} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: $pin of [$inst getName] is not driven by a clock gate"
    }
    lappend gate_pins [[$driver getInst] findITerm CLK]
  }
  set group [group_of_net [[lindex $gate_pins 0] getNet]]
  if {$group eq "" || [[lindex $gate_pins 1] getNet] ne [dict get $group_nets $group]} {
    error "cts: the clock gates of [$inst getName] are not on one group clock net"
  }
  dict set sram_groups $inst [list $group $gate_pins]
  foreach gate_pin $gate_pins {
    $gate_pin disconnect
  }
}
puts "cts: [dict size $sram_groups] SRAMs with their clock gates taken off the group clocks"

# Take the test leg of the register-domain mux off group 3
# Left on, the tree of clk runs through the mux, and the register port joins group 3's tree instead of
# getting a tree of its own behind the mux.
set mux_leg ""
foreach inst [$block getInsts] {
  if {![string match u_clock_ctrl.u_reg_clock_mux.* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [dict get $group_nets 3]} {
      set mux_leg $iterm
    }
  }
}
if {$mux_leg eq ""} {
  error "cts: no input of u_clock_ctrl.u_reg_clock_mux is on group 3's clock"
}
$mux_leg disconnect

# Build the trees on M5 wire values with strong buffers
# The four group trees hang off clk through their root gates and are balanced as one tree. Gates in the
# clock network are not copied, because copies of the register-domain mux would miss its test leg.
set tree_buffer BUFx12f_ASAP7_75t_L
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -max_skew 20 -sink_clustering_size 24 \
  -no_gate_clones
report_cts -out_file $reports/cts.rpt

# Put the mux's test leg back on group 3's root net, behind a buffer of its own
# Without the buffer, the long wire to the register port would slow all of group 3's tree.
set root_gate [[[dict get $group_nets 3] getFirstOutput] getInst]
set mux_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_reg_clock_mux_test]
set mux_net [odb::dbNet_create $block clknet_reg_clock_mux_test]
$mux_net setSigType CLOCK
[$mux_buffer findITerm A] connect [dict get $group_nets 3]
[$mux_buffer findITerm Y] connect $mux_net
$mux_leg connect $mux_net
$mux_buffer setLocation {*}[$root_gate getLocation]
$mux_buffer setPlacementStatus PLACED

# List the nets of a tree that drive registers, with their drivers
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && ![$master isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$out getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Give each SRAM's gates a buffer of its own beside the nearest leaf of its group
# Hung on the leaf's parent net, such a buffer clocked the SRAM about 30 ps after its neighbours, and the gate and
# the pin buffer behind it add about 40 ps more, so it hangs two levels above the leaf's parent.
set sram_buffer [$db findMaster BUFx24_ASAP7_75t_L]
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set dbu [$block getDbUnitsPerMicron]
set sram_clock_cells {}
dict for {sram entry} $sram_groups {
  lassign $entry group gate_pins
  lassign [[$sram findITerm rclk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [dict get $group_nets $group]] {
    set driver [leaf_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of group $group for [$sram getName]"
  }
  set parent [[$best findITerm A] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set upper [leaf_driver $parent]
    if {$upper ne "" && [string match BUF* [[$upper getMaster] getName]]} {
      set parent [[$upper findITerm A] getNet]
    }
  }
  set name [regsub -all {\W} [$sram getName] _]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach gate_pin $gate_pins {
    $gate_pin connect $net
  }
  set outside [expr {[$sram getOrient] eq "R0" ? -[$sram_buffer getWidth] : 0}]
  $buffer setLocation [expr {int($pin_x) + $outside}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED

  # Drive each SRAM clock pin from a strong buffer behind its gate
  # A gate cell alone would take about 130 ps and a 270 ps slew at the slow corner to load the pin.
  foreach gate_pin $gate_pins pin {rclk wclk} {
    set gate [$gate_pin getInst]
    set pin_buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_${name}_$pin]
    set pin_net [odb::dbNet_create $block clknet_sram_${name}_$pin]
    $pin_net setSigType CLOCK
    [$sram findITerm $pin] disconnect
    [$pin_buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$pin_buffer findITerm Y] connect $pin_net
    [$sram findITerm $pin] connect $pin_net
    lassign [[$sram findITerm $pin] getAvgXY] found buffer_x buffer_y
    $pin_buffer setLocation [expr {int($buffer_x) + $outside}] [expr {int($buffer_y)}]
    $pin_buffer setPlacementStatus PLACED
    $gate setLocation [expr {int($buffer_x) + 2 * $outside}] [expr {int($buffer_y)}]
    $gate setPlacementStatus PLACED
    lappend sram_clock_cells $gate $pin_buffer
  }
  puts [format "cts: %s on group %d, buffer beside leaf %s (%.1f um away)" [$sram getName] $group [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# Keep the SRAM clock gates and pin buffers where they stand
# Timing repair otherwise moves a gate toward the logic that drives its enable, which left a write gate 34 um
# from its SRAM and clocked the SRAM 98 ps after its group.
foreach cell $sram_clock_cells {
  $cell setPlacementStatus FIRM
}

# Check that no input of any cell was left open
set open_inputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_inputs] > 0} {
  error "cts: [llength $open_inputs] open inputs, first [lrange $open_inputs 0 9]"
}

# Read the constraints afresh so that port budgets count from the tree's mean arrival
# Shift and capture join here, on the same tree, so that paths between the stagger groups are repaired too. Their
# scenes have no wires until they are estimated, so the estimate comes before the constraints pick the register.
set ::clock_tree_built 1
add_scenes {func shift capture}
estimate_parasitics -placement
read_modes {func shift capture}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/skew_before_repair.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# A speed grade's useful skew at the registers of late inputs (flow/input_skew.tcl)
if {[info exists ::env(FPS_INPUT_SKEW)]} {
  source flow/input_skew.tcl
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Repair setup and hold in every mode at both corners
# In shift, functional paths from one group into the next have only the 1 ns between their edges.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/placement_faults.rpt

# Report timing of every scene
estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt

source flow/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene [get_scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    > $reports/setup_[get_name $scene].rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $reports/hold_[get_name $scene].rpt
}
report_design_area
report_cell_usage > $reports/cell_usage.rpt
source flow/threshold_mix.tcl

# Save
write_db $reports/fps.odb
