set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
if {![file exists $sdc]} {
    error "no such file: $sdc"
}

if {$side eq "flat"} {
    set ::env(VIEW_CORNERS) $corner
    source [file join [file dirname [file dirname [file normalize [info script]]]] flow views_setup.tcl]
} elseif {$side eq "model"} {
    set model $::env(CHECK_MODEL)
    foreach file [list $model $::env(CHECK_NETLIST)] {
        if {![file exists $file]} {
            error "no such file: $file"
        }
    }

    # the input drivers' cell, and the model
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
    read_liberty $model

    # one instance of the model, with the block's own ports, taken from the netlist's port declarations
    set netlist [open $::env(CHECK_NETLIST) r]
    set declarations {}
    set connections {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
            lappend declarations "  $direction $range$port;"
            lappend connections ".$port\($port\)"
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $netlist
    if {![llength $declarations]} {
        error "no ports declared in $::env(CHECK_NETLIST)"
    }
    set wrapper [file rootname $::env(CHECK_OUT)]_top.v
    set channel [open $wrapper w]
    puts $channel "module cme_engine_top ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  cme_engine block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design cme_engine_top
} else {
    error "CHECK_SIDE is flat or model, not $side"
}

read_sdc $sdc

# Port groups. stop_ack is left out: its bound ignores clock latency, while a model's setup arc has the
# synchronizer's clock latency folded in, so the model reads that path about one insertion delay easier
# than the flat layout does, and the top must bound it from the flat figure.
set groups {
    west {^(cs|rp)\d_}
    east {^(m_axis_call|s_axis_ret)_}
    south {^(apb_(?!clk$|rst_n$)|stop_req$)}
    scan {^(scan_in|scan_out|scan_en$|test_mode$)}
}

proc worst {paths} {
    set found ""
    foreach path $paths {
        if {$found eq "" || [$path slack] < [$found slack]} {
            set found $path
        }
    }
    return $found
}

set channel [open $::env(CHECK_OUT) w]
foreach {group pattern} $groups {
    set inputs [lsearch -all -inline -regexp [lmap port [all_inputs] {get_full_name $port}] $pattern]
    set outputs [lsearch -all -inline -regexp [lmap port [all_outputs] {get_full_name $port}] $pattern]
    if {![llength $inputs] && ![llength $outputs]} {
        error "no port of the $group group"
    }
    foreach {check delay} {setup max hold min} {
        set paths {}
        if {[llength $inputs]} {
            lappend paths {*}[find_timing_paths -from [get_ports $inputs] -path_delay $delay -group_path_count 1]
        }
        if {[llength $outputs]} {
            lappend paths {*}[find_timing_paths -to [get_ports $outputs] -path_delay $delay -group_path_count 1]
        }
        set path [worst $paths]
        if {$path eq ""} {
            puts $channel [join [list $group $check none] \t]
            continue
        }

        # the clock of the port's budget: the launch clock of an input, the capture clock of an output
        set start [get_full_name [$path startpoint]]
        set end [get_full_name [$path pin]]
        set port [expr {$start in $inputs ? $start : $end}]
        set clock [expr {$start in $inputs ? [$path startpoint_clock] : [$path endpoint_clock]}]
        puts $channel [join [list $group $check [format %.2f [expr {[$path slack] * 1e12}]] \
            [format %.1f [expr {[get_property $clock period] * 1.0}]] [get_name $clock] $port] \t]
    }
}
close $channel
