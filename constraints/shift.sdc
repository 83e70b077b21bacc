# Scan shift mode

# Stagger source clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]

# Four group clocks at the root gate outputs, one clk pulse in four, 1 ns apart
# Group g's gate passes the clk pulse that starts at g ns, so edges 2g+1 and 2g+2 of clk make the pulse and
# edge 2g+9 starts the next one.
for {set group 0} {$group < 4} {incr group} {
  create_generated_clock -name shift_clk$group -source [get_ports clk] \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]] \
    [get_pins u_clock_ctrl.u_gate$group.u_icg/GCLK]
}
set shift_period 4000

# Uncertainty on every clock
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The tester holds test_mode and scan_en high for the whole shift, which puts the register domain on group 3's
# clock and every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds reg_clk low in both test modes, because the register domain then runs on group 3's clock.
set_case_analysis 0 [get_ports reg_clk]

# Functional data inputs of the scan flops
# The scan flop's Liberty gives D one setup and hold check without a condition, beside the checks conditioned on
# !SE, and the timer applies it although scan_en holds every SE at 1, so it would time and repair D paths that
# shifting never uses. The flow's finish stage checks that SE is the constant 1 on every scan flop in this mode.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]

# Ports
source constraints/ports.sdc

# Scan chains, four to a group
for {set group 0} {$group < 4} {incr group} {
  set inputs {}
  set outputs {}
  for {set bit [expr {4 * $group}]} {$bit < 4 * $group + 4} {incr bit} {
    lappend inputs "scan_in\[$bit\]"
    lappend outputs "scan_out\[$bit\]"
  }
  port_budget shift_clk$group $shift_period in 0.50 [get_ports $inputs]
  port_budget shift_clk$group $shift_period out 0.50 [get_ports $outputs]
}

# Shift phase, on the stagger source
port_budget clk $clk_period out 0.50 [get_ports scan_phase*]

# Functional ports
set functional_inputs [get_ports {ren_valid* ren_uop* wb_* lsu_wake_* lsu_cancel* flush_* reg_req reg_write reg_addr* reg_wdata* rst_n reg_rst_n}]
set functional_outputs [get_ports {ren_stall iss_* lsu_std_* reg_ack reg_rdata*}]
set_input_delay -clock clk 0 $functional_inputs
set_output_delay -clock clk 0 $functional_outputs
# The neighbouring blocks shift at the same time, so the functional ports carry nothing during shift.
set_false_path -from $functional_inputs
# The neighbouring blocks ignore the functional outputs while they shift.
set_false_path -to $functional_outputs

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
