# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its delays get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# The timing views are written without drivers, so that a top does not count its
# own port driver twice.
if {![info exists ::env(VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill ports come from the top's crossbar registers about 20 um below the south
# edge: clock to output, port buffer and wire take 135 ps, 20% of the period.
set fill_ports [get_ports {fill0_valid fill0_tag* fill0_data* fill1_valid fill1_tag* fill1_data*}]
set_input_delay {*}$outside -max 135 $fill_ports
set_input_delay {*}$outside -min 0 $fill_ports

# Release inputs cross about 300 um of the strip from the top's release select:
# 50 ps clock to output and some 250 ps of buffered wire. The configuration comes
# from the same strip.
set release_ports [get_ports {rel_valid rel_last rel_bank* rel_row* rel_head* cfg_rgs_window*}]
set_input_delay {*}$outside -max 300 $release_ports
set_input_delay {*}$outside -min 0 $release_ports

# The core reset comes from a register in the top's strip, like the release
# inputs, and feeds one register, the partition's own copy of the reset.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan inputs come from the top's south pins through one buffer.
set_input_delay {*}$outside -max 135 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# Every output leaves its register within 135 ps, 20% of the period. The top then
# has the rest: lane buses to its north edge, done reports across the strip to
# release select, ready to the crossbar and the links.
set_output_delay {*}$outside -max 541 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
