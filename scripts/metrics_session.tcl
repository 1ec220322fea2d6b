set platform $::env(FLOW_HOME)/platforms/asap7
set repository [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(METRICS_CORNER)
set mode $::env(METRICS_MODE)
set database $::env(METRICS_ODB)
set parasitics $::env(METRICS_SPEF)

if {[lsearch -exact {SS TT FF} $corner] < 0 || [lsearch -exact {func shift capture} $mode] < 0} {
    error "unknown corner or mode: $corner $mode"
}
if {$parasitics ne "estimate" && ![file exists $parasitics]} {
    error "no parasitics: $parasitics (METRICS_SPEF=estimate estimates them from placement)"
}
if {![file exists $database]} {
    error "no database: $database"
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

# Liberty of one corner only, since a session with several corners mixes their clock latencies.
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

read_db $database
set block [ord::get_db_block]

proc signal_inputs {master} {
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend inputs [$mterm getName]
        }
    }
    return $inputs
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The sinks of one clock tree, from the net at its root: each as kind, odb pin, cells passed. Registers are
# flops and latches; clock gates are passed through, and so are buffers and inverters.
proc tree_sinks {root} {
    set sinks {}
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend sinks [list macro $iterm $level]
            } elseif {[string match ICG* $name]} {
                if {$pin ne "CLK"} {
                    lappend sinks [list data $iterm $level]
                    continue
                }
                lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
            } elseif {[$master isSequential]} {
                set kind [expr {[regexp {^D[HL]Lx} $name] ? "latch" : "flop"}]
                lappend sinks [list [expr {$pin eq "CLK" ? $kind : "data"}] $iterm $level]
            } elseif {[llength [signal_inputs $master]] == 1 && [output_net $inst] ne "NULL"} {
                incr ::tree_cells
                lappend queue [list [output_net $inst] [expr {$level + 1}]]
            } else {
                lappend sinks [list logic $iterm $level]
            }
        }
    }
    return $sinks
}

# clock roots
# Each clock port reaches the first cells with more than one input through buffers and inverters alone.
# A functional clock must reach one such cell, its clock mux, and scan_clk must reach all four muxes.
proc first_gates {port} {
    set gates {}
    set queue [list [[$::block findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[llength [signal_inputs [$cell getMaster]]] > 1} {
                lappend gates $cell
            } elseif {[output_net $cell] ne "NULL"} {
                lappend queue [output_net $cell]
            }
        }
    }
    return [lsort -unique $gates]
}

set tree_cells 0
set domains {core host dut apb}
set scan_gates [first_gates scan_clk]
set roots {}
foreach domain $domains {
    set mux [first_gates ${domain}_clk]
    if {[llength $mux] != 1} {
        error "${domain}_clk reaches [llength $mux] cells where one clock mux is expected"
    }
    if {$mux ni $scan_gates} {
        error "scan_clk does not reach the clock mux [$mux getName] of ${domain}_clk"
    }
    dict set roots $domain [output_net $mux]
}

set sinks {}
foreach domain $domains {
    dict set sinks $domain [tree_sinks [dict get $roots $domain]]
}

# parasitics
if {$parasitics eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics_source "estimated from placement (development only)"
} else {
    read_spef $parasitics
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> none partly]} {
        error "unparsed parasitic annotation: $annotation"
    }
    set parasitics_source "[file tail $parasitics] ($none drivers without parasitics, $partly in part)"
}

# The constraints come after the parasitics, because the port budgets take their reference register from
# the mean clock arrival, which must be timed with the wires. The clocks are propagated only on a database
# that has clock trees, found as buffers behind the muxes.
set ::clock_tree_built [expr {$tree_cells > 0}]
read_sdc $repository/constraints/cme_engine_$mode.sdc

proc write_header {channel} {
    puts $channel "# database [file tail $::database]"
    puts $channel "# corner $::corner"
    puts $channel "# mode $::mode"
    puts $channel "# parasitics $::parasitics_source"
    puts $channel "# clocks [expr {$::clock_tree_built ? "propagated, $::tree_cells tree cells" : "ideal, no clock tree"}]"
}
