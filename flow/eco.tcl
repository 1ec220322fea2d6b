source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/route.odb
source $flow_dir/rc.tcl
set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# timing on the extracted wires, in every mode at both corners
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco_route.spef
set ::clock_tree_built 1
set parasitics [list read_spef $out_dir/eco_route.spef]
source $flow_dir/modes.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair, and the changed nets routed again
global_route -start_incremental

# Slew and capacitance again on the extracted wires, with scan_en and test_mode free. Case analysis holds
# both in every mode, so the timer gives their trees no transition and earlier repair passed over them; the
# sign-off times their slew all the same, and found 40 scan enables at 328 ps and the inverted test_mode of
# the reset synchronizers at 339 ps against the 320 ps limit at SS.
# The scan-out port buffers, kept as stitched, drive the wire from the chain's last flop to the north edge,
# so they are opened to the same repair.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_touch [get_cells scan_out_buffer_*]
repair_design -slew_margin 10 -cap_margin 10
set_dont_touch [get_cells scan_out_buffer_*]
set_case_analysis 0 [get_ports {scan_en test_mode}]
# as on global routes, the margin without padding beyond it (flow/route.tcl)
repair_modes $hold_modes -hold -hold_margin $eco_hold_margin -hold_missed_only
repair_modes func_slow -setup -skip_last_gasp
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
