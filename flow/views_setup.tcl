set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize [file join $flow_dir .. constraints]]
set out_dir $::env(FLOW_OUT)
set corners $::env(VIEW_CORNERS)
foreach corner $corners {
    if {$corner ni {SS TT FF}} {
        error "unknown corner $corner"
    }
}
foreach file [list $out_dir/final.odb $out_dir/final.spef] {
    if {![file exists $file]} {
        error "no such file: $file"
    }
}

# technology, cells and macros
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Liberty of each corner; the macros' one view serves all three
set liberty_files {}
foreach corner $corners {
    foreach vt {L R SL} {
        dict lappend liberty_files $corner \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
        dict lappend liberty_files $corner $platform/lib/NLDM/$macro.lib
    }
}
foreach file [concat {*}[dict values $liberty_files]] {
    read_liberty $file
}

read_db $out_dir/final.odb
if {[llength $corners] > 1} {
    foreach corner $corners {
        define_scene $corner -liberty [dict get $liberty_files $corner]
    }
}
read_spef $out_dir/final.spef
set ::clock_tree_built 1
