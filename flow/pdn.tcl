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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Sparse M7 straps, and M8 and M9 meshes under the bumps
# M7 carries signals too, so its straps stand four M6 pitches apart. M8 and M9 take the current from bumps
# on a 50 um pitch, five strap pairs to a bump pitch.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Vias between layers
# The default via arrays break the V6 and V8 cut spacing, so those two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M5 straps over each SRAM, down to its M4 strips
# Two strap pairs sit in the middle of the SRAM and keep away from its pin edge, which the router reaches on M4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.5 -offset 1.5 -number_of_straps 2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build
pdngen

# Save
file mkdir $build/pdn
write_db $build/pdn/fps.odb
