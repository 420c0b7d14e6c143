# DRIVERS AND LOADS
# The timing views are written without drivers, so that the chip does not count
# its own port driver twice.
if {![info exists ::env(VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# response links and credits
set link_inputs [get_ports {rsp?_valid rsp?_tag* rsp?_data*}]
set_input_delay {*}$core_outside -max 270 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 270 [get_ports rsp?_credit]
set_output_delay {*}$core_outside -min 0 [get_ports rsp?_credit]

# lane buses
set lane_outputs [get_ports {lane?_valid lane?_last lane?_tag* lane?_data*}]
set_output_delay {*}$core_outside -max 270 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# dispatch and lane ready
set dispatch_inputs [get_ports {disp_valid disp_len* lane_ready}]
set_input_delay {*}$core_outside -max 300 $dispatch_inputs
set_input_delay {*}$core_outside -min 0 $dispatch_inputs
set_output_delay {*}$core_outside -max 270 [get_ports {disp_ready disp_slot*}]
set_output_delay {*}$core_outside -min 0 [get_ports {disp_ready disp_slot*}]

# test
# Each chain holds one clock's flops. The APB registers stand at the west end of
# the strip, so the APB clock's chain takes the first of the top's own scan ports
# (bit 128), and its ports are timed against pclk. The stitch fails if another
# domain takes that chain.
set apb_scan_bit 128
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 160} {incr bit} {
    if {$bit == $apb_scan_bit} continue
    lappend core_scan_inputs "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
}
set test_inputs [get_ports [concat {scan_en test_mode} $core_scan_inputs]]
set_input_delay {*}$core_outside -max 270 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 270 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set apb_scan_input [get_ports "scan_in\[$apb_scan_bit\]"]
set apb_scan_output [get_ports "scan_out\[$apb_scan_bit\]"]
set_input_delay {*}$apb_outside -max 270 $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max 270 $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the clear pins of
# their own two-flop synchronizers. Their assertion is bounded to one core period
# and has no hold check, because the release is retimed by the synchronizer.
set_max_delay 676 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
