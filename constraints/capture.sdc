# Scan capture mode

# Core clock at the tester rate, through every root gate
set clk_period 4000
create_clock -name clk -period $clk_period [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The tester holds test_mode high, which puts the register domain on group 3's clock, so every register runs
# on clk. scan_en stays free and is timed as an input.
set_case_analysis 1 [get_ports test_mode]
# The tester holds reg_clk low in both test modes, because the register domain then runs on group 3's clock.
set_case_analysis 0 [get_ports reg_clk]

# Ports, the register port on group 3's clock
source constraints/ports.sdc
functional_budgets clk $clk_period clk $clk_period
port_budget clk $clk_period in 0.50 [get_ports {scan_en scan_in*}]
port_budget clk $clk_period out 0.50 [get_ports {scan_out* scan_phase*}]

# Asynchronous resets, bounded by the functional core period: 1176 ps in the 850 MHz part, or the grade's
# CORE_PERIOD_PS
set reset_bound [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1176}]
set_input_delay -clock clk 0 [get_ports {rst_n reg_rst_n}]
# Both resets are asynchronous at the port and enter only through their synchronizers, so they are bounded to
# one core period instead of timed against a clock edge.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n reg_rst_n}]
# A synchronizer takes any arrival of an asynchronous reset, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
