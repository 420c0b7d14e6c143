# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the clock gates are forced open.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] vlrb_part.ports.sdc]
