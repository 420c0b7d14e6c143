source [file join [file dirname [info script]] vlrb_top.shift.sdc]

# B0 PORT BUDGETS
set core_outside [at_mean_arrival clk]

# response links
set_input_delay {*}$core_outside -max 340 [get_ports {rsp?_valid rsp?_tag* rsp?_data*}]

# lane buses
set_output_delay {*}$core_outside -max 340 [get_ports {lane?_valid lane?_last lane?_tag* lane?_data*}]
