# Each mode is timed at each corner in a mode of its own, named MODE_CORNER, because the port budgets are
# taken from the mean clock arrival, which differs between the corners. A mode's scene comes before its
# constraints for the same reason.
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [dict get $liberty_files $corner]
        read_sdc -mode ${mode}_$corner $constraints_dir/cme_engine_$mode.sdc
    }
}
set_mode func_slow
