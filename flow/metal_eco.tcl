source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/cell_placement.tcl

set base_dir $::env(ECO_BASE)
set change_list $::env(ECO_LIST)

proc stop {message} {
    puts "METAL ECO FAIL: $message"
    exit 1
}

read_db $base_dir/final.odb
source $flow_dir/rc.tcl
set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]

set base_cells [cell_placement $block]

# The whole list is read and checked before the database is changed. Each pin's net is followed through
# the list, so that a connect is accepted only on a pin left open by the base or by a disconnect above it.
proc find_pin {block instance pin where} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        stop "$where: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stop "$where: $instance ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        stop "$where: $instance/$pin is a supply pin"
    }
    return $iterm
}

if {[catch {open $change_list r} channel]} {
    stop "cannot read $change_list"
}
set lines [split [read $channel] \n]
close $channel

set edits {}
set pin_nets [dict create]
set new_nets {}
set line_number 0
foreach line $lines {
    incr line_number
    set where "$change_list:$line_number"
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
        continue
    }
    lassign $words command first second third
    switch -- $command {
        create_net {
            if {[llength $words] != 2} {
                stop "$where: create_net takes one net name: $line"
            }
            if {[$block findNet $first] ne "NULL" || $first in $new_nets} {
                stop "$where: net $first exists"
            }
            lappend new_nets $first
        }
        disconnect {
            if {[llength $words] != 3} {
                stop "$where: disconnect takes an instance and a pin: $line"
            }
            set iterm [find_pin $block $first $second $where]
            set key [list $first $second]
            if {![dict exists $pin_nets $key]} {
                set net [$iterm getNet]
                dict set pin_nets $key [expr {$net eq "NULL" ? "" : [$net getName]}]
            }
            if {[dict get $pin_nets $key] eq ""} {
                stop "$where: $first/$second is not connected"
            }
            dict set pin_nets $key ""
        }
        connect {
            if {[llength $words] != 4} {
                stop "$where: connect takes an instance, a pin and a net: $line"
            }
            set iterm [find_pin $block $first $second $where]
            set net [$block findNet $third]
            if {$net eq "NULL" && $third ni $new_nets} {
                stop "$where: no net $third"
            }
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
                stop "$where: $third is a supply net"
            }
            set key [list $first $second]
            if {![dict exists $pin_nets $key]} {
                set old [$iterm getNet]
                dict set pin_nets $key [expr {$old eq "NULL" ? "" : [$old getName]}]
            }
            if {[dict get $pin_nets $key] ne ""} {
                stop "$where: $first/$second is connected to [dict get $pin_nets $key]"
            }
            dict set pin_nets $key $third
        }
        default {
            stop "$where: unknown command $command"
        }
    }
    lappend edits $words
}
if {[llength $edits] == 0} {
    stop "$change_list holds no change"
}
puts "eco list: [llength $edits] changes, [llength $new_nets] new nets"

# wires of the base, to find the nets that routing changed
proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return [join $data ,]
}
set base_wires [dict create]
foreach net [$block getNets] {
    dict set base_wires [$net getName] [wire_data $net]
}

# edits
global_route -start_incremental

# Spares, revision tie cells and their tie nets are dont_touch, so that repair leaves them alone. The flag
# is lifted on what the list names for the edit and set again after it.
set held {}
foreach words $edits {
    lassign $words command first second third
    set objects [list [$block findInst $first]]
    if {$command eq "connect"} {
        lappend objects [$block findNet $third]
    } elseif {$command eq "disconnect"} {
        set net [[[$block findInst $first] findITerm $second] getNet]
        if {$net ne "NULL"} {
            lappend objects $net
        }
    } else {
        set objects {}
    }
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $held} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}

set touched {}
foreach words $edits {
    lassign $words command first second third
    switch -- $command {
        create_net {
            odb::dbNet_create $block $first
        }
        disconnect {
            set iterm [[$block findInst $first] findITerm $second]
            lappend touched [[$iterm getNet] getName]
            $iterm disconnect
        }
        connect {
            [[$block findInst $first] findITerm $second] connect [$block findNet $third]
            lappend touched $third
        }
    }
    puts "eco edit: [join $words]"
}
set touched [lsort -unique [concat $touched $new_nets]]
foreach object $held {
    $object setDoNotTouch 1
}

# one driver and a load on every net that changed
foreach name $touched {
    set net [$block findNet $name]
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT - INOUT {lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
            INPUT {incr loads}
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT - INOUT {lappend drivers [$bterm getName]}
            OUTPUT {incr loads}
        }
    }
    if {[llength $drivers] != 1 || $loads == 0} {
        stop "net $name has [llength $drivers] drivers and $loads loads [join $drivers {, }]"
    }
    puts "eco net: $name, driver [join $drivers], $loads loads"
}

# routing of the changed nets
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The layer range is set on the changed nets alone. The detailed router's own -bottom_routing_layer and
# -top_routing_layer hold every net and route again each net with wire above the top, most of the base.
# ECO_TOP_LAYER narrows the range for the stage's bad input.
if {[info exists ::env(ECO_TOP_LAYER)]} {
    set eco_top_layer $::env(ECO_TOP_LAYER)
}
set eco_layers $eco_bottom_layer-$eco_top_layer
set_net_routing -layers $eco_layers [lmap name $touched {$block findNet $name}]
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net that the list did not touch,
# next to the new wires. That net is unrouted too and the routing repeated, at most twice. The error
# carries only its number, so the pins are taken from the router's log lines with that number.
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    puts "eco route: attempt $attempt stopped with $message"
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
        stop "detailed routing stopped with $message"
    }
    set blocked {}
    foreach line [split $log \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {\S+} $line] {
            set split [string last / $word]
            if {$split < 1} {
                continue
            }
            set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend blocked [[$iterm getNet] getName]
            }
        }
    }
    if {[llength $blocked] == 0} {
        stop "detailed routing stopped with $message on no pin of the design"
    }
    global_route -start_incremental
    foreach name [lsort -unique $blocked] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {$name ni $touched} {
            lappend rerouted $name
        }
        puts "eco route: net $name unrouted again"
    }
    global_route -end_incremental
}
set rerouted [lsort -unique $rerouted]
puts "eco route: [llength $touched] changed nets, [llength $rerouted] other nets routed again"

foreach name $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        stop "net $name has no wire after routing"
    }
}
if {[catch {open $out_dir/eco_drc.rpt r} channel]} {
    stop "detailed routing wrote no violation report"
}
set drc [read $channel]
close $channel
set violations [regexp -all {violation type} $drc]
if {$violations == 0 && [string trim $drc] ne ""} {
    stop "the violation report $out_dir/eco_drc.rpt names no violation type but is not empty"
}
puts "eco route violations: $violations"
if {$violations} {
    stop "$violations routing violations, listed in $out_dir/eco_drc.rpt"
}

# The router keeps to a net's range only as far as it can, so the layers are checked here. A changed net
# may land on M1 pins through V1, but has no M1 wire and nothing above the top layer.
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $point ne $last} {
                lappend layers [[$decoder getLayer] getName]
            }
            set last $point
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return [lsort -unique $layers]
}
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $eco_top_layer] getNumber]
set used {}
foreach name $touched {
    set layers [wire_layers [[$block findNet $name] getWire]]
    puts "eco layers: $name [join $layers]"
    foreach layer $layers {
        if {$layer eq "M1" || [[$tech findLayer $layer] getNumber] > $top_number} {
            stop "net $name has wire on $layer, outside $eco_layers and its vias"
        }
        lappend used $layer
    }
}
set used [lsort -command {apply {{a b} {expr {[[$::tech findLayer $a] getNumber] - [[$::tech findLayer $b] getNumber]}}}} -unique $used]
puts "eco layers: changed nets on [join $used], range $eco_layers"

# The router may move the wires of other nets to make way, and those nets keep their own layers.
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {$name in $touched || $name in $rerouted} {
        continue
    }
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne [wire_data $net]} {
        lappend moved $name
    }
}
puts "eco route: [llength $moved] other nets with changed wires[expr {[llength $moved] ? ": [join [lrange $moved 0 9] {, }]" : ""}]"

# no cell added, removed, resized or moved
set changes [placement_changes $base_cells [cell_placement $block]]
if {[llength $changes]} {
    stop "the placement changed: [join [lrange $changes 0 9] {; }]"
}
puts "eco placement: [dict size $base_cells] instances, as in the base"

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog $out_dir/eco.v

# extracted timing in every mode at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
set ::clock_tree_built 1
set parasitics [list read_spef $out_dir/eco.spef]
source $flow_dir/modes.tcl

# Each mode is a scene of its own, and the slack commands without a scene take the worst of all scenes.
set scenes [dict create]
foreach scene [sta::scenes] {
    dict set scenes [get_name $scene] $scene
}
set summary [list [format "%-8s %-7s %10s %10s %10s %10s" mode corner setup_ps setup_tns hold_ps hold_tns]]
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        if {![dict exists $scenes ${mode}_$corner]} {
            stop "no scene ${mode}_$corner to time"
        }
        set scene [dict get $scenes ${mode}_$corner]
        set figures {}
        foreach min_max {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
        }
        lappend summary [format "%-8s %-7s %10.1f %10.1f %10.1f %10.1f" $mode $corner {*}$figures]
    }
}
set report [open $out_dir/timing.rpt w]
puts $report [join $summary \n]
close $report
puts "eco timing:\n[join $summary \n]"
puts "METAL ECO DONE"
