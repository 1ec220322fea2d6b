source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/place.odb
read_sdc $constraints_dir/cme_engine_func.sdc
source $flow_dir/rc.tcl
set block [ord::get_db_block]

# The macro clock pins are built about 30 ps ahead of the flops, since every macro input needs 50 ps of
# hold. The tree builder builds a pin latency under its clock's as skew. Both latencies go with the first
# mode's constraints when the modes are read.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_clock]} {
            lappend macro_pins $pin
        }
    }
}
foreach clock {core_clk host_clk dut_clk apb_clk} {
    set_clock_latency $clock_insertion_target [get_clocks $clock]
}
set_clock_latency [expr {$clock_insertion_target - $macro_clock_lead}] $macro_pins

# trees of the functional clocks
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters -max_skew $clock_max_skew \
    -latency_as_skew
estimate_parasitics -placement

# macro clock lead over the mean flop of each clock
set flop_mean {}
foreach clock {core_clk host_clk dut_clk apb_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    dict set flop_mean $clock [expr {$sum / $count}]
}
foreach pin $macro_pins {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    puts [format "macro clock: %s at %.1f ps, %.1f ps ahead of the mean %s flop" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [expr {[dict get $flop_mean $clock] - [get_property $pin arrival_max_rise]}] $clock]
}

# scan chains by location and clock leaf
source $flow_dir/stitch.tcl

# constraints of every mode, with the port budgets taken from the trees
set ::clock_tree_built 1
set parasitics {estimate_parasitics -placement}
source $flow_dir/modes.tcl

# The scan_clk branches to the four clock muxes are built in capture mode, where scan_clk reaches every
# register, so that the domains' trees are balanced against each other for the former crossings.
set_mode capture_slow
clock_tree_synthesis -clk_nets scan_clk -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters
set_mode func_slow
estimate_parasitics -placement
report_clock_latency -digits 1

# setup and hold in every mode at both corners
repair_modes func_slow -setup -skip_last_gasp
repair_modes $hold_modes -hold -hold_margin $hold_margin
repair_modes func_slow -setup -skip_last_gasp
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_electrical.rpt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
