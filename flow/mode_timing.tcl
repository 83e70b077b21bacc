# Flow timing of one mode at one corner, as the sign-off command times it
# Run once for each mode and corner (MODE, CORNERS) on the final layout. The port budgets pick their reference
# pin from the clock arrivals of every scene loaded, so each session loads one mode at one corner, reads the
# final SPEF, and reads the mode's constraints again on the extracted tree, as the sign-off command does.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set final $build/final
source flow/corners.tcl
read_db $final/fps.odb
set ::clock_tree_built 1
add_scenes $mode
read_modes $mode
set_propagated_clock [all_clocks]
read_spef $final/fps.spef
read_sdc -mode $mode constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $final/fps.spef

set corner [lindex [dict keys $corner_libraries] 0]
set scene ${mode}_$corner
set file [open $final/mode_timing_$scene.txt w]
puts $file [format "%s setup %.2f hold %.2f" $scene [worst_slack -max] [worst_slack -min]]
close $file
report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
  > $final/mode_setup_$scene.rpt
report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack > $final/mode_hold_$scene.rpt
puts [format "mode timing: %s setup %.2f ps, hold %.2f ps" $scene [worst_slack -max] [worst_slack -min]]
