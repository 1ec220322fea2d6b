source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/cts.odb
source $flow_dir/rc.tcl
set_routing_layers -clock $clock_layers

# constraints of every mode, with the port budgets taken from the trees
set ::clock_tree_built 1
set parasitics {estimate_parasitics -placement}
source $flow_dir/modes.tcl

# global routing
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
repair_design
repair_modes func_slow -setup -skip_last_gasp
# Hold repair on routes keeps the flow's margin and pads nothing beyond it. Left to itself the repair also
# pads ends that meet the margin narrowly, as a guard for coupling that no check of this project measures:
# at the 1.2 GHz grade it padded some 3,600 ends on global routes and 5,400 on the extracted wires, 8,000
# buffers on scan-shift paths alone, which took the hold buffers to 8.4 % of the standard-cell area, over
# the 8 % bar, and utilization to 52.3 %, over 51 % (run record Release 2.0).
repair_modes $hold_modes -hold -hold_margin $hold_margin -hold_missed_only
repair_modes func_slow -setup -skip_last_gasp
detailed_placement
check_placement
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $out_dir/global_route.odb

# detailed routing
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement

write_db $out_dir/route.odb
write_def $out_dir/route.def
