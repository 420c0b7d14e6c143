# CLOCK
create_clock -name clk -period 676 [get_ports clk]
set_clock_uncertainty -setup 20.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: the scan enable and the clock gates' test enable are held low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode only forces the clock gates open in test.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] vlrb_part.ports.sdc]
