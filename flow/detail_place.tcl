# Detailed placement and placement checks

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/detail_place
file mkdir $reports
source flow/libraries.tcl
read_db $build/scan_stitch/fps.odb
source flow/constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(NUM_THREADS)
estimate_parasitics -placement

# Buffer ports and repair slew, capacitance and fanout
# Case analysis is lifted meanwhile, because the repair leaves constant nets alone, and scan_en must get a
# buffer tree for its thousands of scan flops.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
buffer_ports
repair_design
set_case_analysis 0 $test_ports

# Keep each port buffer alone on its port's net
# Later setup repair would otherwise hang logic on a port net to skip the buffer, which leaves the port
# without a buffer of its own.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# Repair setup at the slow corner, with threshold swaps
# The margin is kept for the clock tree's skew and for the routed wires, which read slower than the estimate.
repair_timing -setup -setup_margin 20

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/placement_faults.rpt

# Check that both supplies are joined
check_power_grid -net VDD -error_file $reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/grid_VSS.rpt

# Check the constraints for unclocked registers, ports without delays and unconstrained endpoints
estimate_parasitics -placement
check_setup -verbose > $reports/check_setup.rpt
set findings [string trim [read [set file [open $reports/check_setup.rpt]]][close $file]]
if {$findings ne ""} {
  puts $findings
  error "detail_place: check_setup found gaps in the constraints"
}

# Report timing at the slow corner
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold_paths.rpt
report_design_area
report_cell_usage > $reports/cell_usage.rpt

# Hold SLVT to 35% of cells
source flow/threshold_mix.tcl

# Save
write_db $reports/fps.odb
write_def $reports/fps.def
