# Routing

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/route
file mkdir $reports
source flow/corners.tcl
read_db $build/cts/fps.odb
set ::clock_tree_built 1
add_scenes {func shift capture}
read_modes {func shift capture}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(NUM_THREADS)

# Give the power layers a resistance
# The platform leaves M8 and M9 at zero, which stops the grid analysis. The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Route globally on M2 to M7, clocks from M4
# M1 carries only the rails and the cells' own pins. M8 and M9 hold the power mesh alone. The router stops
# with an error if any overflow is left.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair slew and load, then setup and hold, on the global routes, in every mode at both corners
# Placement was the last stage to repair slew. Two root clock gates' enable nets from the phase counter then
# reached 377 and 332 ps at SS in sign-off, against 320, once timing repair no longer sized that path (run 016).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap

# Repair hold with 8 ps to spare on the global routes
# Detailed routing and extraction took up to 2 ps of hold from the paths repaired here, and with 5 ps the final
# layout kept 3.8 ps at FF on scan paths in dispatch (run 015); with 8 ps it kept 7.2 ps.
repair_timing -hold -hold_margin 8

# Legalize the repairs and route them
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene [get_scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    > $reports/setup_[get_name $scene].rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $reports/hold_[get_name $scene].rpt
}

# Stop before detailed routing unless timing is nearly met
# The bounds are about 2% of the period for setup and the hold uncertainty for hold.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -25 || $hold_slack < -10} {
  error [format "route: setup %.1f ps and hold %.1f ps on the global routes are too far from met" $setup_slack $hold_slack]
}

# Check antennas
# The PDK's technology file has no antenna rules, so the check finds nothing and no diodes are needed.
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antenna_faults antenna faults after global routing"

# Route in detail on eight threads
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(NUM_THREADS)

# Fill the rows and join the supplies of the fill cells
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $reports/placement_faults.rpt

# Count the router's violations with the fill in place
detailed_route -check_only -output_drc $reports/final_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing and fill"

# Save before any extraction, which drops the router's patches
write_db $reports/fps.odb
write_def $reports/fps.def
