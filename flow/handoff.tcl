# Hand-off views of one corner

# One session serves one corner, because with both loaded a view can take the other corner's delays.
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set handoff $build/handoff
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "handoff: name exactly one corner in CORNERS, not '$view_corner'"
}
file mkdir $handoff
source flow/corners.tcl
read_db $build/final/fps.odb

# Read func without the driving cells of the inputs
# A timing model would count the driving cell into every arc, which makes hold at the top look better than it
# is. The integrating level supplies its own drivers.
rename set_driving_cell ::driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
add_mode func
rename set_driving_cell {}
rename ::driving_cell_ignored set_driving_cell
set_propagated_clock [all_clocks]

# Extract this corner's parasitics and time on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/fps_$view_corner.spef
read_spef $handoff/fps_$view_corner.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -scene func_$view_corner -library_name fps_$view_corner $handoff/fps_$view_corner.lib

# Write the abstract once, from the slow session
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/fps.lef
}
