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

# The coupling guard: ends where the estimated coupling delay of the layout before it exceeded the hold slack
# (flow/coupling_guard.tcl, written by scripts/coupling_hold.py) must gain that shortfall. The repair pads an
# end until its slack less the uncertainty meets the margin, so the end's own slack above the margin and the
# shortfall are given as hold uncertainty at its register's clock pin. A pin's uncertainty holds in every
# mode and takes the place of its clock's, so each pin gets the largest of its ends' needs, measured before
# any is set, and the constraints' 10 ps is added back.
set hold_uncertainty 10
set guard_extra {}
proc coupling_guard {mode end need} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
    if {[llength $pin] != 1} {
        error "coupling guard: no single pin $end"
    }
    set clock_pins [lmap clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        expr {[get_property $clock_pin direction] eq "input" && [get_property $clock_pin is_clock] ? $clock_pin : [continue]}
    }]
    # the return buffers have a write and a read clock, and each of their inputs starts with the letter of its own
    if {[llength $clock_pins] > 1} {
        set letter [string index [lindex [split [get_full_name $pin] /] end] 0]
        set clock_pins [lmap clock_pin $clock_pins {
            expr {[string index [lindex [split [get_full_name $clock_pin] /] end] 0] eq $letter ? $clock_pin : [continue]}
        }]
    }
    if {[llength $clock_pins] != 1} {
        error "coupling guard: $end has [llength $clock_pins] clock pins"
    }
    set_mode ${mode}_fast
    set slack [get_property $pin slack_min]
    set_mode func_slow
    set extra [expr {max(0.0, $slack - $::eco_hold_margin) + $need}]
    set name [get_full_name $clock_pins]
    if {![dict exists $::guard_extra $name] || [dict get $::guard_extra $name] < $extra} {
        dict set ::guard_extra $name $extra
    }
    puts [format "coupling guard: %s in %s, hold slack %.1f ps, to gain %.1f ps" $end $mode $slack $need]
}
if {[file exists $flow_dir/coupling_guard.tcl]} {
    source $flow_dir/coupling_guard.tcl
    foreach mode {func shift capture} {
        foreach corner {slow fast} {
            set_mode ${mode}_$corner
            dict for {name extra} $guard_extra {
                set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] [get_pins [string map {[ \\[ ] \\]} $name]]
            }
        }
    }
    set_mode func_slow
    repair_modes $hold_modes -hold -hold_margin $eco_hold_margin -hold_missed_only
}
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
