# Flow timing of one mode at one corner, as the sign-off command times it
# Run once for each mode and corner (MODE, CORNERS) on the final layout. The port budgets pick their reference
# pin from the clock arrivals of every scene loaded, so each session loads one mode at one corner, reads the
# final SPEF, and reads the mode's constraints again on the extracted tree, as the sign-off command does.
# TIMING_STAGE names an earlier stage instead (detail_place, cts or route), timed on estimated wires; before the
# tree (detail_place) the clocks are ideal. Each session also lists every failing endpoint's worst path.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "final"}]
set out $build/$stage
source flow/corners.tcl
read_db $out/fps.odb
if {$stage eq "final"} {
  set ::clock_tree_built 1
  add_scenes $mode
  read_modes $mode
  set_propagated_clock [all_clocks]
  read_spef $out/fps.spef
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $out/fps.spef
} else {
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {$stage ne "detail_place"} {
    set ::clock_tree_built 1
  }
  add_scenes $mode
  estimate_parasitics -placement
  read_modes $mode
  if {$stage ne "detail_place"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

set corner [lindex [dict keys $corner_libraries] 0]
set scene ${mode}_$corner
set file [open $out/mode_timing_$scene.txt w]
puts $file [format "%s setup %.2f hold %.2f" $scene [worst_slack -max] [worst_slack -min]]
close $file
report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
  > $out/mode_setup_$scene.rpt
report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $out/mode_hold_$scene.rpt
report_checks -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -fields {fanout input_pin} > $out/mode_failing_$scene.rpt
puts [format "mode timing: %s setup %.2f ps, hold %.2f ps" $scene [worst_slack -max] [worst_slack -min]]
