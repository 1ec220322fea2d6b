source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/eco.odb
source $flow_dir/rc.tcl

# layout and netlist, written ahead of extraction
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# extracted timing in every mode at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef

# constraints of every mode on the extracted wires
set ::clock_tree_built 1
set parasitics [list read_spef $out_dir/final.spef]
source $flow_dir/modes.tcl
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.rpt

# constraints as timed, for integration
foreach mode {func shift capture} {
    set_mode ${mode}_slow
    write_sdc $out_dir/final_$mode.sdc
}
