# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the clock gates are forced open.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: test_mode holds the top's reset synchronizer released, so rst_n stays high.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] vlrb_part.ports.sdc]
