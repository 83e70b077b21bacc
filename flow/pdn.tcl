# Power grid

set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/scan_swap/fps.odb

# Connect supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps, as the PDK's own grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um: at the least favourable bump offset, with straps every 5.4 um, the 950 MHz grade dropped
# 1.6 of its 17.1 mV between the M5 straps and the M2 rails, through the via stacks where they cross, and the
# part 2.53% on VSS (run 025). FPS_PDN_M5_PITCH may set another pitch.
set m5_pitch [expr {[info exists ::env(FPS_PDN_M5_PITCH)] ? $::env(FPS_PDN_M5_PITCH) : 2.7}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Sparse M7 straps, and dense M8 and M9 meshes under the bumps
# M7 carries signals too, so its straps stand four M6 pitches apart. M8 and M9 spread each bump's current over
# its quarter of the die at 0.4 ohm a square, so their straps are as wide as M8 allows (2 um), a VDD and VSS pair
# every 6 um, which puts a third of each layer on each net and two straps of each net under every 16 um bump.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Vias between layers
# The default via arrays break the V6 and V8 cut spacing, so those two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Local grid over each SRAM, down to its M4 strips
# An SRAM draws several milliwatts through its 6 x 17 um outline, about five times the density of the logic, so it
# gets its own M7, M6 and M5 straps from the M8 mesh to its strips. The M5 and M7 straps keep 1.2 um away from
# both side edges, clear of the pins, which the router reaches on M4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.192 -pitch 1.2 -offset 1.2 -number_of_straps 3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.192 -pitch 0.96 -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.256 -pitch 2.4 -offset 1.2 -number_of_straps 2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

# Build
pdngen

# Save
file mkdir $build/pdn
write_db $build/pdn/fps.odb
