# Functional mode

# Core clock
# The 850 MHz part runs at 1176 ps. A speed grade sets CORE_PERIOD_PS in the environment (the 950 MHz grade: 1052),
# and every bound below that equals one core period follows it.
set clk_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1176}]
create_clock -name clk -period $clk_period [get_ports clk]

# Register port clock
set reg_period 5000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Uncertainty on every clock
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls are tied off by the system in functional operation, which sets the root gates open and the
# register-domain mux on reg_clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Register port crossings
# reg_clk is asynchronous to clk, and every crossing goes through a handshake with synchronizers, so the
# crossing paths are bounded to one core period instead of timed between unrelated edges.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold across the asynchronous crossing has no meaning, since the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Ports
source constraints/ports.sdc
functional_budgets clk $clk_period reg_clk $reg_period

# Note that wb_valid, wb_tag, lsu_wake_valid, lsu_wake_tag and lsu_cancel go through the window compare
# before their first register, and ren_valid also crosses the die to the counters' stall event register.
# Every other input and output is registered next to its pin.

# Asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Both resets are asynchronous at the port and enter only through their synchronizers, so they are bounded to
# one core period instead of timed against a clock edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n reg_rst_n}]
# A synchronizer takes any arrival of an asynchronous reset, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Scan ports
set_input_delay -clock clk 0 [get_ports scan_in*]
set_output_delay -clock clk 0 [get_ports {scan_out* scan_phase*}]
# With scan_en low the scan inputs carry nothing. They are bounded to one core period rather than cut, so that
# the first flop of each chain keeps a timed scan input.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_in*]
# Nothing is captured from a scan input in functional operation, so there is no hold requirement.
set_false_path -hold -from [get_ports scan_in*]
# The chain ends and the phase counter carry nothing with scan_en low.
set_false_path -to [get_ports {scan_out* scan_phase*}]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
