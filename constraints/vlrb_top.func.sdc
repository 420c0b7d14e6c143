# CLOCKS
create_clock -name clk -period 676 [get_ports clk]
set_clock_uncertainty -setup 20.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] vlrb_top.ports.sdc]

# APB HANDSHAKE
# clk and pclk are asynchronous. The request, acknowledge and the address, write
# and read data that the handshake holds stable cross between them. Each path is
# bounded to one core period so that the held word settles before the two-flop
# synchronizer passes the request or acknowledge on. Hold has no meaning between
# unrelated clocks.
set_max_delay 676 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 676 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
