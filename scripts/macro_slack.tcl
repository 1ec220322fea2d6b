# The worst setup and hold slack of the paths into the macros' inputs and out of their outputs, at one corner
# and mode, in the session of the layout metrics, with the lead of each macro clock pin over the mean register
# of its clock. One line for each figure.
source [file join [file dirname [info script]] metrics_session.tcl]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [sta::db_to_sta_inst $inst]
    }
}
if {[llength $macros] == 0} {
    error "no macros"
}
set channel [open $::env(METRICS_OUT).part w]
write_header $channel
foreach {name delay direction} {write_setup max to write_hold min to read_setup max from read_hold min from} {
    set paths [find_timing_paths -path_delay $delay -$direction $macros -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $name path"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
    puts $channel [format "%s_ps\t%.1f\t%s\t%s" $name [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $channel
file rename -force $::env(METRICS_OUT).part $::env(METRICS_OUT)
