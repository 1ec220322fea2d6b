# Hand-off views of the routed block for one corner in a session of its own: with two corners loaded, a
# timing model takes the slow corner's delays into the fast one.
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize [file join $flow_dir .. constraints]]
set out_dir $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set flavour [dict get {slow SS fast FF} $corner]

# technology, cells and macros
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${flavour}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${flavour}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${flavour}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${flavour}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${flavour}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $out_dir/final.odb
read_spef $out_dir/final.spef

# The model is written from the functional constraints without their input drivers, which it would
# otherwise count into every arc.
set source [open $constraints_dir/cme_engine_func.sdc r]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set copy [open $out_dir/views_func_$corner.sdc w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $out_dir/views_func_$corner.sdc

write_timing_model -library_name cme_engine_$corner $out_dir/cme_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/cme_engine.lef
}
