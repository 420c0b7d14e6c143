# CLOCKS
# The tester drives both clocks in phase during shift, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Shift mode holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] vlrb_top.ports.sdc]

# CLOCK CROSSINGS
# Each scan chain holds one clock's flops, so no shift path crosses between clk
# and pclk. The functional paths between them (the APB handshake and the words it
# holds) end on D pins, which scan_en deselects, but one of the scan flop's hold
# checks on D does not name scan_en and times them as if they shifted. Their hold
# is not checked in shift, where the two trees differ by some 490 ps of insertion.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
