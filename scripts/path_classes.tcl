# The worst setup paths of core_clk in one session, one line each, for scripts/path_classes.py: slack, the
# cells on the data path, their delay and the wire delay between them, start and end. The session is that of
# the layout metrics (METRICS_CORNER, METRICS_MODE, METRICS_ODB, METRICS_SPEF, or METRICS_SPEF=estimate on a
# placement). PATH_COUNT paths, one for each end.
source [file join [file dirname [info script]] metrics_session.tcl]

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]
set paths [find_timing_paths -path_delay max -to [get_clocks core_clk] -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "no setup path to core_clk"
}
# the worst read from and the worst write to the macros on core_clk, which may lie outside the worst paths
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [sta::db_to_sta_inst $inst]
    }
}
set macro_paths [concat \
    [find_timing_paths -path_delay max -from $macros -to [get_clocks core_clk] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] \
    [find_timing_paths -path_delay max -to $macros -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]]

set channel [open $::env(METRICS_OUT).part w]
write_header $channel
puts $channel "slack_ps\tcells\tcell_ps\twire_ps\tstart_clock\tstart\tend\tstart_cell\tend_cell\tcells_on_path"
foreach path [concat $paths $macro_paths] {
    set points [get_property $path points]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set names {}
    set previous ""
    set previous_instance ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            set instance [get_full_name [get_property $pin instance]]
            if {[get_property $pin direction] eq "output" && $instance eq $previous_instance} {
                set cell_delay [expr {$cell_delay + $step}]
                incr cells
                lappend names [get_property [get_property $pin instance] ref_name]
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $arrival
        set previous_instance [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
    }
    set start_clock [get_property $path startpoint_clock]
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        lappend ends [expr {[get_property $pin is_port] ? "port" : [get_property [get_property $pin instance] ref_name]}]
    }
    puts $channel [format "%.1f\t%d\t%.1f\t%.1f\t%s\t%s\t%s\t%s\t%s\t%s" [expr {[get_property $path slack]}] $cells $cell_delay $wire_delay \
        [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] {*}$ends [join $names ,]]
}
close $channel
file rename -force $::env(METRICS_OUT).part $::env(METRICS_OUT)
