source [file join [file dirname [info script]] metrics_session.tcl]

# worst hold slack by kind of check
set worst {}
set kinds {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
    if {[$path_end is_gated_clock]} {
        set kind gating
    } elseif {[$path_end check_role] eq "removal"} {
        set kind removal
    } else {
        set kind data
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $kinds $kind] || $slack < [dict get $kinds $kind]} {
        dict set kinds $kind $slack
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
    }
}
if {$worst eq ""} {
    error "no hold check in mode $mode"
}

set channel [open $::env(METRICS_OUT) w]
write_header $channel
foreach kind {data removal gating} {
    puts $channel "${kind}_slack_ps\t[expr {[dict exists $kinds $kind] ? [format %.2f [dict get $kinds $kind]] : "none"}]"
}
puts $channel "worst_slack_ps\t[format %.2f [sta::worst_slack -min]]"
puts $channel "violations\t[sta::endpoint_violation_count min]"
puts $channel "endpoint\t[get_full_name [[$worst vertex] pin]]"
puts $channel "clock\t[get_name [$worst endpoint_clock]]"
close $channel
