# Each mode is timed at each corner in a mode of its own, named MODE_CORNER, because the port budgets are
# taken from the mean clock arrival, which differs between the corners. The scene func_slow, which every
# stage times, is already there.
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        set_mode ${mode}_$corner
        if {"${mode}_$corner" ni [lmap scene [sta::scenes] {get_name $scene}]} {
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [dict get $liberty_files $corner]
        }
    }
}

# Wire values and parasitics hold for the scenes that exist when they are set, and the constraints come
# after them, so that the port budgets see the wires. The stage names its parasitics.
source $flow_dir/rc.tcl
{*}$parasitics
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        read_sdc -mode ${mode}_$corner $constraints_dir/cme_engine_$mode.sdc
    }
}
set_mode func_slow

# Repair works on the scenes of the current mode, so each mode is taken in turn.
set hold_modes {func_fast func_slow shift_fast shift_slow capture_fast capture_slow}
proc repair_modes {modes args} {
    foreach mode $modes {
        set_mode $mode
        repair_timing {*}$args
    }
    set_mode func_slow
}
