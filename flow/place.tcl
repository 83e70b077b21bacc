# Global placement

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/pdn/fps.odb
source flow/constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Bar cells that the router or scan can't use
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Spread cells, timing driven
set_thread_count $::env(NUM_THREADS)
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Report
report_design_area

# Save
file mkdir $build/place
write_db $build/place/fps.odb
