# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The tester gives scan_clk a high phase of 4 to 6 ns. The falling edge gets 1 ns of source latency either way,
# so that every half-cycle path is timed at both ends of the duty-cycle range in one session.
set_clock_latency -source -fall -early -1000 [get_clocks scan_clk]
set_clock_latency -source -fall -late 1000 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode high selects scan_clk at every clock mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# the tester holds the functional clocks low, so the clock muxes see no gating input move
set_case_analysis 0 [get_ports {core_clk host_clk dut_clk apb_clk}]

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

# tester ports on scan_clk
set scan_edge [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay {*}$scan_edge -max 2500 $tester_inputs
set_input_delay {*}$scan_edge -min 0 $tester_inputs
set_output_delay {*}$scan_edge -max 2500 $tester_outputs
set_output_delay {*}$scan_edge -min 0 $tester_outputs
