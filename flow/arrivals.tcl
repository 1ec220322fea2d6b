# The reference pin and mean register clock arrival of every clock of one mode, at the three corners in one
# session, so that the pin chosen stands nearest the mean at each of them.
set ::env(VIEW_CORNERS) {SS TT FF}
source [file join [file dirname [info script]] views_setup.tcl]
set mode $::env(VIEW_MODE)
read_sdc $constraints_dir/cme_engine_$mode.sdc

set channel [open $out_dir/views/arrivals_$mode.tsv w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set options [at_mean_arrival $name]
    if {[llength $options] != 4} {
        error "no reference pin for $name: $options"
    }
    set means {}
    foreach corner $corners {
        lappend means [format %.2f [mean_clock_arrival $name $corner]]
    }
    puts $channel [join [list $name [get_full_name [lindex $options 3]] {*}$means] \t]
}
close $channel
