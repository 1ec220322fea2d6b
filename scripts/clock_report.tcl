source [file join [file dirname [info script]] metrics_session.tcl]

# Tree figures are nominal: the derates of the mode and the source latency of scan_clk are taken off, so
# that each arrival is the delay from the clock port to the pin.
unset_timing_derate
unset_clock_latency -source [all_clocks]

set channel [open $::env(METRICS_OUT) w]
write_header $channel
dict for {domain domain_sinks} $sinks {
    foreach sink $domain_sinks {
        lassign $sink kind iterm level
        set pin [sta::db_to_sta_pin $iterm]
        if {$::clock_tree_built} {
            set arrival [format %.2f [expr {[$pin arrival rise max] * 1e12}]]
        } else {
            set arrival 0.00
        }
        puts $channel "$domain\t$kind\t$level\t$arrival\t[get_full_name $pin]"
    }
}
close $channel
