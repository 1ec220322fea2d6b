# core_clk
# The period in ps is the variable CORE_PERIOD_PS: 941.1 for the 1.0625 GHz part and 833.3 for the 1.2 GHz grade.
# The sign-off configuration sets it for each mode, and the Makefile exports it to synthesis and the router.
# Every bound below that follows the core period is derived from it. Without it the constraints stop.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: the core_clk period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
# setup uncertainty: 3 % of the period, rounded up to 0.1 ps
set core_setup_uncertainty [expr {ceil(0.03 * $core_period * 10.0) / 10.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# host_clk
create_clock -name host_clk -period 1000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [get_clocks host_clk]
set_clock_uncertainty -hold 10 [get_clocks host_clk]

# dut_clk
create_clock -name dut_clk -period 2000 [get_ports dut_clk]
set_clock_uncertainty -setup 60 [get_clocks dut_clk]
set_clock_uncertainty -hold 10 [get_clocks dut_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode low selects the functional clocks at every clock mux and enables the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

# Without a tester the chip holds scan_clk, scan_en and scan_in low, so they time nothing in functional mode.
# scan_out is gated by scan_en and stands still too.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Data nets carry at most 32 loads. BUFx4, the driving cell given to every input and the size that repair
# uses most, reaches a transition of about 100 ps at the slow corner, an eighth to a tenth of the core_clk period, at
# about 32 fF; a load pin with its share of wire is about 1 fF here (0.5 to 0.6 fF of pin and some 0.4 fF
# of wire). Repair splits a larger net rather than leaning on a bigger driver, and the tree builder keeps its
# leaves to the same count.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# west: call sites, return ports
set dut_edge [at_mean_arrival dut_clk]
set west_inputs [get_ports {cs*_valid cs*_data[*] cs*_header[*] cs*_last rp*_ready}]
set west_outputs [get_ports {cs*_ready rp*_valid rp*_data[*] rp*_header[*] rp*_error}]
set_input_delay {*}$dut_edge -max 1000 $west_inputs
set_input_delay {*}$dut_edge -min 100 $west_inputs
set_output_delay {*}$dut_edge -max 900 $west_outputs
set_output_delay {*}$dut_edge -min 0 $west_outputs

# south: clock-stop request and acknowledge on dut_clk
set_output_delay {*}$dut_edge -max 1100 [get_ports stop_req]
set_output_delay {*}$dut_edge -min 0 [get_ports stop_req]
set_input_delay {*}$dut_edge -max 1100 [get_ports stop_ack]
set_input_delay {*}$dut_edge -min 0 [get_ports stop_ack]

# east: host streams on host_clk
set host_edge [at_mean_arrival host_clk]
set east_inputs [get_ports {m_axis_call_tready s_axis_ret_tvalid s_axis_ret_tdata[*] s_axis_ret_tlast}]
set east_outputs [get_ports {m_axis_call_tvalid m_axis_call_tdata[*] m_axis_call_tlast s_axis_ret_tready}]
set_input_delay {*}$host_edge -max 400 $east_inputs
set_input_delay {*}$host_edge -min 40 $east_inputs
set_output_delay {*}$host_edge -max 450 $east_outputs
set_output_delay {*}$host_edge -min 0 $east_outputs

# south: APB on apb_clk
set apb_edge [at_mean_arrival apb_clk]
set south_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set south_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $south_inputs
set_input_delay {*}$apb_edge -min 0 $south_inputs
set_output_delay {*}$apb_edge -max 4000 $south_outputs
set_output_delay {*}$apb_edge -min 0 $south_outputs

# asynchronous inputs
# stop_ack rises only after dut_clk has stopped and goes straight into a core_clk synchronizer, and into an
# apb_clk one for STATUS. Its bound is the acknowledge's own budget on dut_clk plus one core_clk period for the
# wire to the first synchronizer stage, and holds for both.
set_max_delay [expr {1100 + $core_period}] -ignore_clock_latency -from [get_ports stop_ack]

# The raw resets are asserted asynchronously and released through synchronizers of every clock that uses them.
# The bound keeps each reset's spread to all its synchronizers within one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n dut_rst_n apb_rst_n}]


# crossings
# Every functional crossing goes through a synchronizer, a Gray-coded pointer or data held under a
# synchronized toggle. Each path between two asynchronous clocks is bounded by the shorter period of the
# pair, so that a pointer's bits arrive within one cycle of each other, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks dut_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dut_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dut_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dut_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks dut_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks dut_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks dut_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks dut_clk] -to [get_clocks apb_clk]

# stop_req is the exclusive-OR of a dut_clk set toggle and a core_clk clear toggle. The clear reaches the pin
# asynchronously to the DUT, so its path is bounded by one dut_clk period in place of the core_clk bound above.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports stop_req]
