set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
# the settings of the part that the Makefile builds (FLOW_SETTINGS), else the flow's own
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
set constraints_dir [file normalize [file join $flow_dir .. constraints]]
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

# technology, cells and macros
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Liberty of the slow and fast corners; the macros' one view serves both. A stage is timed at the slow
# corner in functional mode, and the stages that time every mode add a scene for each other mode and corner.
set liberty_files {}
foreach corner {slow fast} flavour {SS FF} {
    foreach vt {L R SL} {
        dict lappend liberty_files $corner \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${flavour}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${flavour}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${flavour}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${flavour}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${flavour}_nldm_220123.lib
    }
    foreach macro $macros {
        dict lappend liberty_files $corner $platform/lib/NLDM/$macro.lib
    }
}
foreach file [concat [dict get $liberty_files slow] [dict get $liberty_files fast]] {
    read_liberty $file
}
define_scene func_slow -liberty [dict get $liberty_files slow]
