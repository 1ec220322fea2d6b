lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out_dir
set_thread_count $thread_count

# slow corner libraries, macros last
set libraries {}
foreach vt {L R SL} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                   SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

# Flops without a scan twin stay out, so that every register can be swapped after the floorplan. The small
# xp and x1p cells are barred as in the platform, since their pins crowd M1. Scan flops and clock gates are
# placed later or instantiated by the RTL.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Reset synchronizers stay a module of their own, so that the scan swap can find and skip their flops.
set_keep_hierarchy cme_reset_sync

# Each revision bit keeps a tie cell of its own behind a closed border, so that the constant does not fold
# into the ID read mux and a metal-only change can later reconnect the bit. A tie cell for each constant
# port drives the bit directly, without the default buffer after a shared tie cell.
set_keep_hierarchy -in_place cme_tie
set_tie_cells -per_port

read_rtl -top $top $rtl_files

# The constraints take the core_clk period from CORE_PERIOD_PS. Synthesis would only warn on an SDC line that
# fails (SDC-002) and build without the clock, so the variable is checked here, and the Makefile fails on any
# such warning in the log (SYNTH_LOG_CHECK in tools/tools.mk).
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: the core_clk period in ps"
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesis cuts paths only at the pin that case analysis holds, so it would time the raw resets through
# the test bypass of the reset synchronizers, which test_mode closes in functional mode. Those paths are
# cut here, for synthesis alone; the router and sign-off see the bypass closed.
set_false_path -from [get_ports {core_rst_n host_rst_n dut_rst_n apb_rst_n}]

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/cme_engine.v

# reset synchronizer instances
set netlist [open $out_dir/cme_engine.v r]
set reset_syncs {}
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*cme_reset_sync(?:\$\d+)?\s+(\S+)} $line -> instance]} {
        lappend reset_syncs [string trimleft $instance \\]
    }
}
close $netlist
set list_file [open $out_dir/reset_sync_instances.txt w]
puts $list_file [join [lsort $reset_syncs] \n]
close $list_file
