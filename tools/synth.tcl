# Synthesis of fps

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set sources $::env(SYNTH_SOURCES)
file mkdir $out_dir

# Read slow-corner cells in three thresholds, the SRAM last
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_32x46.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# Bar cells that scan or the router can't use
# DFFHQx4 and DFFLQx4 have no scan twin with the same output, and DFFASRHQNx1 has none at all. Scan flops and
# integrated clock gates are placed by the scan step and the RTL only. The fractional-drive cells crowd the
# M1 pins, and the SRAM-threshold cells have no layout in the PDK's row libraries.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *SDF* *ICG* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the design
read_rtl -top fps {*}$sources

# Keep every register of the RTL, storing the RTL value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the test leg of the register-domain clock mux out of functional timing
# Synthesis cuts paths only at a pin under case analysis and does not carry the constant through the mux, so
# group 3's clock also reaches the register port and would time its ports against the wrong clock. The
# crossings stay bounded, since the core clock still times the register port's own paths at one core period.
set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]

# Build and keep the inner stages
set_thread_count $::env(NUM_THREADS)
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/fps.v
