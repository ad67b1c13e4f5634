# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift holds the enable high for the whole test.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. derates.sdc]
source [file join [file dirname [info script]] budget.tcl]

# SCAN
# The chains run from the top's south-edge scan pins, so half the shift period lies outside on each end.
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
