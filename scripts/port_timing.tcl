# Port slacks of the block, flat or through its timing model

set platform $::env(PLATFORM_DIR)
set kind $::env(TIMING_KIND)
source flow/corners.tcl

# Read the flat netlist on its parasitics, or the model under a small top
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$kind eq "flat"} {
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_verilog $::env(TIMING_NETLIST)
  link_design fps
  read_spef $::env(TIMING_SPEF)
} else {
  read_lef $::env(TIMING_LEF)
  read_liberty $::env(TIMING_MODEL)
  read_verilog $::env(TIMING_TOP)
  link_design fps_top
}

# Clocks of func, propagated through the tree where there is one
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Drivers and loads of the interface
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Plain port delays, the register port on reg_clk
set reg_ports [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_rst_n}]
set data_inputs [get_ports -filter "direction == input" {ren_* wb_* lsu_* flush_* rst_n scan_in*}]
set_input_delay -clock clk 0 $data_inputs
set_output_delay -clock clk 0 [get_ports -filter "direction == output" {ren_* iss_* lsu_* scan_out* scan_phase*}]
set_input_delay -clock reg_clk 0 [get_ports -filter "direction == input" {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
set_output_delay -clock reg_clk 0 [get_ports -filter "direction == output" {reg_ack reg_rdata*}]

# Exceptions of func at the ports
set_false_path -hold -from [get_ports {rst_n reg_rst_n scan_in*}]
set_false_path -to [get_ports {scan_out* scan_phase*}]

# Derates of func
# The model's setup and hold arcs hold the derates already and its clock-to-output arcs do not, so the top derates
# the model's delays as the flat timing derates every cell. Checks are not derated in either.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$kind eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
}

# List each port's worst setup and hold slack
set out [open $::env(TIMING_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk reg_clk}} {
    continue
  }
  puts $out "$name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
report_worst_slack -max
report_worst_slack -min
