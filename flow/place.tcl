# Global placement

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/spares/fps.odb
source flow/constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Bar cells that the router or scan can't use
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(NUM_THREADS)

# Target density of global placement
# At 0.60 the placer spread the logic over the whole core at about 52% utilization, and the bank regions below
# cost 8% more wire at that density (runs/011). At 0.78 the logic packs closer and its wires shorten; global
# routing still has most of its tracks free (run 011).
set density 0.78

# Place with each bank held beside its SRAM, as the floorplan plans
file mkdir $build/place
source flow/regions.tcl
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# Take the regions off and place again from there
# The regions are fences to the placer: no other cell may enter them. Without them the placer lets other units
# share the room that the banks leave, and the banks' logic settles toward its nets, while the arrangement stays.
# Some banks' regions may stay through it (FPS_KEEP_REGIONS, region names such as bank3), and go after it.
drop_regions [expr {[info exists ::env(FPS_KEEP_REGIONS)] ? $::env(FPS_KEEP_REGIONS) : {}}]
global_placement -incremental -timing_driven -density $density -pad_left 1 -pad_right 1
drop_regions

# Report
report_design_area

# Save
write_db $build/place/fps.odb
