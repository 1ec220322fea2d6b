set platform $::env(FLOW_HOME)/platforms/asap7
set repository [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(INSERTION_CORNER)
set mode $::env(INSERTION_MODE)

# cells and macros of one corner
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(INSERTION_ODB)
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
read_sdc $repository/constraints/cme_engine_$mode.sdc

# Arrivals are nominal tree delays from the clock port: the derates go, and so does the source latency that
# stands for the duty range of scan_clk.
unset_timing_derate
unset_clock_latency -source [all_clocks]

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

# macro clock pins by clock
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_clock]} {
            dict lappend macro_pins [get_name [lindex [get_property $pin clocks] 0]] [arrival $pin]
        }
    }
}

foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
            lappend registers [arrival $pin]
        }
    }
    if {[llength $registers] == 0} continue

    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "insertion %s %s %s: %d registers, earliest %.1f, mean %.1f, latest %.1f ps" $corner $mode $name \
        [llength $registers] [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers]]
    if {[dict exists $macro_pins $name]} {
        set arrivals [dict get $macro_pins $name]
        puts [format "macro lead %s %s %s: %d pins, %.1f to %.1f ps ahead of the mean register" $corner $mode $name \
            [llength $arrivals] [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}] \
            [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]]
    }
}
