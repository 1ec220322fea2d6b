# Every mode is timed at both corners, so that repair sees the shift and capture paths as well. A mode's
# scenes come before its constraints, since the port budgets are taken from the mean clock arrival.
foreach mode {func shift capture} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}] -mode $mode -liberty [dict get $liberty_files $corner]
    }
    read_sdc -mode $mode $constraints_dir/cme_engine_$mode.sdc
}
set_mode func
