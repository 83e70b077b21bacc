# Port environment and budgets

# Drive and load every port like the neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Set one interface's delays as a share of its clock period
proc port_budget {clock period direction share ports} {
  set latest [expr {$share * $period}]
  if {$direction eq "in"} {
    set_input_delay {*}[at_mean_arrival $clock] -max $latest $ports
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $ports
  } else {
    set_output_delay {*}[at_mean_arrival $clock] -max $latest $ports
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $ports
  }
}

# Functional interfaces, shared by func and capture
proc functional_budgets {core_clock core_period reg_clock reg_period} {
  port_budget $core_clock $core_period in 0.45 [get_ports {ren_valid* ren_uop*}]
  port_budget $core_clock $core_period out 0.45 [get_ports ren_stall]
  port_budget $core_clock $core_period out 0.40 [get_ports {iss_valid* iss_uop*}]
  port_budget $core_clock $core_period in 0.40 [get_ports {wb_valid* wb_tag*}]
  port_budget $core_clock $core_period in 0.65 [get_ports {lsu_wake_valid* lsu_wake_tag* lsu_cancel*}]
  port_budget $core_clock $core_period out 0.65 [get_ports {lsu_std_valid lsu_std_tag* lsu_std_age*}]
  port_budget $core_clock $core_period in 0.50 [get_ports {flush_valid flush_age*}]
  port_budget $reg_clock $reg_period in 0.50 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  port_budget $reg_clock $reg_period out 0.50 [get_ports {reg_ack reg_rdata*}]
}
