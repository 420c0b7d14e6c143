source [file join [file dirname [info script]] vlrb_top.func.sdc]

# B0 PORT BUDGETS
# The memory crossbar's outputs move farther off and the east lane quadrant
# turns, so the link inputs and the lane outputs get 340 ps outside instead of
# 270. The minimum delays and every other port keep their A0 values.
set core_outside [at_mean_arrival clk]

# response links
set_input_delay {*}$core_outside -max 340 [get_ports {rsp?_valid rsp?_tag* rsp?_data*}]

# lane buses
set_output_delay {*}$core_outside -max 340 [get_ports {lane?_valid lane?_last lane?_tag* lane?_data*}]
