set platform $::env(FLOW_HOME)/platforms/asap7
set repository [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(COUPLING_MODE)
set sequential_dir [expr {[info exists ::env(COUPLING_SEQ_DIR)] ? $::env(COUPLING_SEQ_DIR) : "$platform/lib/NLDM"}]
foreach input [list $::env(COUPLING_ODB) $::env(COUPLING_SPEF) $::env(COUPLING_ENDS)] {
    if {![file exists $input]} {
        error "no such file: $input"
    }
}

# fast corner cells and the macros
# The sequential cells may come from another folder: the platform's clock gates carry conditions on their
# clock arcs that stop scan_clk at gates whose enable is not held, and the sign-off reads a copy without them.
foreach vt {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(COUPLING_ODB)

# Coupling capacitance is timed grounded, at a Miller factor of 1, which is the reference of the estimate.
# The extraction writes names with their own divider, which the reader must be told.
set channel [open $::env(COUPLING_SPEF)]
while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $channel
if {![info exists divider]} {
    error "no *DIVIDER line in $::env(COUPLING_SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(COUPLING_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $repository/constraints/cme_engine_$mode.sdc

proc driver_cell {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
}

proc net_of {pin} {
    if {[$pin is_top_level_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    } else {
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net eq "NULL"} {
        return -
    }
    return [$net getName]
}

# output pins of a path from its start, each with its side: launch clock or data
proc drivers {path} {
    set found {}
    set side launch_clock
    foreach pin [lreverse [$path pins]] {
        if {[$pin is_top_level_port]} {
            if {[get_property $pin direction] ne "input"} continue
            if {![sta::is_clock $pin]} {
                set side data
            }
        } else {
            if {[get_property $pin direction] ni {output bidirect}} continue
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            if {([$master isSequential] || [$master isBlock]) && ![string match ICG* [$master getName]]} {
                set side data
            }
        }
        lappend found [list $pin $side]
    }
    return $found
}

# worst hold path of every asked end, from one search
# An end captured by two clocks has a path in each clock's group, so the one with less slack is kept.
set wanted [dict create]
foreach end [split [string trim [read [open $::env(COUPLING_ENDS)]]] \n] {
    dict set wanted $end 1
}
set found [dict create]
set path_ends [find_timing_paths -path_delay min -group_path_count [sta::endpoint_count] -endpoint_path_count 1]
foreach path_end $path_ends {
    set end [get_full_name [$path_end pin]]
    if {![dict exists $wanted $end]} continue
    set slack [$path_end slack]
    if {[dict exists $found $end] && [lindex [dict get $found $end] 0] <= $slack} continue
    dict set found $end [list $slack $path_end]
}
puts "hold ends: [dict size $wanted] asked, [llength $path_ends] paths, [dict size $found] of the asked ends timed"

set channel [open $::env(COUPLING_OUT).part w]
dict for {end timed} $found {
    lassign $timed slack path_end
    puts $channel [join [list end $end [format %.3f [expr {$slack * 1e12}]]] \t]

    # A driver on both clock paths is common and moves both edges alike.
    set launch [drivers [$path_end path]]
    set capture [expr {[$path_end target_clk_path] eq "NULL" ? {} : [drivers [$path_end target_clk_path]]}]
    set launch_names {}
    foreach stage $launch {
        dict set launch_names [get_full_name [lindex $stage 0]] 1
    }
    set capture_names {}
    foreach stage $capture {
        dict set capture_names [get_full_name [lindex $stage 0]] 1
    }
    foreach stage $launch {
        lassign $stage pin side
        set name [get_full_name $pin]
        if {$side eq "launch_clock" && [dict exists $capture_names $name]} continue
        puts $channel [join [list stage $end $side $name [driver_cell $pin] [net_of $pin]] \t]
    }
    foreach stage $capture {
        set pin [lindex $stage 0]
        set name [get_full_name $pin]
        if {[dict exists $launch_names $name]} continue
        puts $channel [join [list stage $end capture_clock $name [driver_cell $pin] [net_of $pin]] \t]
    }
}
close $channel
file rename -force $::env(COUPLING_OUT).part $::env(COUPLING_OUT)
