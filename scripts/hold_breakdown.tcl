source [file join [file dirname [info script]] metrics_session.tcl]

# functional domain of every clocked cell
# The trees are walked again from the muxes, since the sinks above leave out the clock gates and the cells
# that the trees pass. A cell on a tree is kept apart, so that the trace below stops at a gating check
# instead of running into the clock pins behind it.
set domain_of {}
set clock_cells {}
foreach gate $scan_gates {
    dict set clock_cells [$gate getName] 1
}
foreach domain $domains {
    set queue [list [dict get $roots $domain]]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
                dict set domain_of [$inst getName]/$pin $domain
                dict lappend domain_of [$inst getName] $domain
                continue
            }
            dict set domain_of [$inst getName] $domain
            dict set clock_cells [$inst getName] 1
            if {[string match ICG* [$master getName]]} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                set output [output_net $inst]
            }
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
}

proc is_hold_buffer {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

# kind of a timing endpoint, from its cell and pin
proc pin_kind {inst pin} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* $name]} {
        return [dict get {CLK clock SE scan_enable ENA data} $pin]
    }
    if {[dict exists $::clock_cells [$inst getName]]} {
        return gating
    }
    if {[string match SDF* $name] && $pin eq "SI"} {
        return si
    }
    if {[string match SDF* $name] && $pin eq "SE"} {
        return scan_enable
    }
    if {$pin in {RESETN SETN}} {
        return reset
    }
    if {$pin eq "CLK"} {
        return clock
    }
    return data
}

proc capture_domain {inst} {
    if {![dict exists $::domain_of [$inst getName]]} {
        return -
    }
    return [join [lsort -unique [dict get $::domain_of [$inst getName]]] +]
}

# Endpoints served by one hold buffer: its output is followed through further hold buffers, and through any
# other logic, to register, latch and macro inputs, to gating checks on the clock trees and to output ports.
# Each endpoint is kind, odb pin or port, and whether logic other than buffers lay on the way.
proc served_endpoints {buffer} {
    set endpoints {}
    set queue [list [list [output_net $buffer] 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net through_logic
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend endpoints [list output $bterm $through_logic]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set kind [pin_kind $inst $pin]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] ||
                    $kind eq "gating"} {
                lappend endpoints [list $kind $iterm $through_logic]
            } elseif {[is_hold_buffer $inst]} {
                lappend queue [list [output_net $inst] $through_logic]
            } else {
                set passes_buffer [expr {[llength [signal_inputs $master]] == 1}]
                lappend queue [list [output_net $inst] [expr {$through_logic || !$passes_buffer}]]
            }
        }
    }
    return $endpoints
}

proc endpoint_name {kind object} {
    if {$kind eq "output"} {
        return [$object getName]
    }
    return [get_full_name [sta::db_to_sta_pin $object]]
}

# kind and capture domain of an endpoint, and the launch domain of a path
proc describe_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return {output -}
    }
    set inst [$iterm getInst]
    return [list [pin_kind $inst [[$iterm getMTerm] getName]] [capture_domain $inst]]
}

proc start_domain {path_end} {
    set iterm [sta::sta_to_db_pin [$path_end startpoint]]
    if {$iterm eq "NULL"} {
        return port
    }
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::domain_of $key]} {
        return [dict get $::domain_of $key]
    }
    return [capture_domain [$iterm getInst]]
}

# Delay of the hold buffers on a path: each buffer's input to output arc, taken from the arrivals.
proc buffer_delay {path_end} {
    set delay 0.0
    set previous ""
    foreach point [$path_end points] {
        set name [get_full_name [$point pin]]
        if {[regexp {^(hold\d+)/} $name -> buffer]} {
            if {[lindex $previous 0] eq $buffer} {
                set delay [expr {$delay + [$point arrival] - [lindex $previous 1]}]
            }
            set previous [list $buffer [$point arrival]]
        } else {
            set previous ""
        }
    }
    return $delay
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

proc worst_of {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# slack, endpoint, its kind and domain, startpoint, launch domain and hold-buffer delay of a path
proc path_fields {path_end} {
    if {$path_end eq ""} {
        return [list none - - - - - 0.00]
    }
    set pin [[$path_end vertex] pin]
    return [list [ps [$path_end slack]] [get_full_name $pin] {*}[describe_pin $pin] \
        [get_full_name [$path_end startpoint]] [start_domain $path_end] [ps [buffer_delay $path_end]]]
}

# trace every hold buffer, and time the worst hold path through it
set buffer_rows {}
set served_rows {}
set served_pins {}
set buffer_outputs {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set name [$inst getName]
    set through buffers
    set served {}
    foreach endpoint [served_endpoints $inst] {
        lassign $endpoint kind object through_logic
        set endpoint_name [endpoint_name $kind $object]
        lappend served $endpoint_name
        if {$kind eq "output"} {
            dict set served_pins $endpoint_name [list [get_ports [$object getName]] output -]
        } else {
            dict set served_pins $endpoint_name [list [sta::db_to_sta_pin $object] $kind \
                [capture_domain [$object getInst]]]
        }
        if {$through_logic} {
            set through logic
        }
    }
    set served [lsort -unique $served]
    foreach endpoint $served {
        lappend served_rows [list $name $endpoint]
    }

    set output [sta::db_to_sta_pin [lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]]
    lappend buffer_outputs $output
    set worst [worst_of [find_timing_paths -path_delay min -through $output -group_path_count 1 \
        -endpoint_path_count 1]]
    lappend buffer_rows [list $name [[$inst getMaster] getName] $through [llength $served] {*}[path_fields $worst]]
}

# worst hold path through any hold buffer to every served endpoint
set endpoint_paths {}
if {[llength $buffer_outputs] > 0} {
    foreach path_end [find_timing_paths -path_delay min -through $buffer_outputs -endpoint_path_count 1 \
            -group_path_count [expr {4 * [dict size $served_pins]}]] {
        set name [get_full_name [[$path_end vertex] pin]]
        if {![dict exists $endpoint_paths $name] || [$path_end slack] < [[dict get $endpoint_paths $name] slack]} {
            dict set endpoint_paths $name $path_end
        }
    }
}

# the worst hold endpoints of the session, whatever drives them
set worst_endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -sort_by_slack] {
    set pin [[$path_end vertex] pin]
    set name [get_full_name $pin]
    if {![dict exists $worst_endpoints $name]} {
        dict set worst_endpoints $name [list [$path_end slack] [lindex [describe_pin $pin] 0] \
            [get_name [$path_end endpoint_clock]]]
    }
}
set ranked [lsort -real -index {1 0} -stride 2 $worst_endpoints]

# A session that stops leaves no output behind.
set channel [open $::env(METRICS_OUT).part w]
write_header $channel
foreach row $buffer_rows {
    puts $channel "buffer\t[join $row \t]"
}
foreach row $served_rows {
    puts $channel "serves\t[join $row \t]"
}
dict for {name row} $served_pins {
    set fields [path_fields [expr {[dict exists $endpoint_paths $name] ? [dict get $endpoint_paths $name] : ""}]]
    if {[lindex $fields 0] eq "none"} {
        set fields [list none $name {*}[lrange $row 1 2] - - 0.00]
    }
    puts $channel "endpoint\t[join $fields \t]"
}
set rank 0
foreach {name row} $ranked {
    if {[incr rank] > 100} break
    lassign $row slack kind clock
    puts $channel "worst\t$rank\t$name\t$kind\t[ps $slack]\t$clock"
}
close $channel
file rename -force $::env(METRICS_OUT).part $::env(METRICS_OUT)
