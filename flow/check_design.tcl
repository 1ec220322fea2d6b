source [file join [file dirname [info script]] setup.tcl]

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set failed {}

proc verdict {rule problems detail} {
    global failed
    if {[llength $problems] == 0} {
        puts "PASS  $rule: $detail"
        return
    }
    set shown [lrange $problems 0 4]
    if {[llength $problems] > 5} {
        lappend shown "[expr {[llength $problems] - 5}] more"
    }
    puts "FAIL  $rule: $detail: [join $shown {; }]"
    lappend failed $rule
}

proc write_list {path lines} {
    set out [open $path w]
    puts $out [join $lines \n]
    close $out
}

if {$::env(CHECK) eq "constraints"} {
    set mode $::env(MODE)
    if {[info exists ::env(CLOCK_TREE_BUILT)] && [string is true -strict $::env(CLOCK_TREE_BUILT)]} {
        set ::clock_tree_built 1
    }

    # The timing graph is built before the constraints are read. The library's warnings come out with it,
    # and would otherwise be taken for messages of read_sdc or check_setup.
    report_check_types -max_fanout -violators

    # constraints that match nothing, and every other message of read_sdc
    set read_failed [catch {tee -quiet -variable sdc_messages [list read_sdc $::env(SDC)]} read_error]
    if {![info exists sdc_messages]} {
        set sdc_messages ""
    }
    set unmatched {}
    set errors {}
    set others {}
    foreach line [split $sdc_messages \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        } elseif {[regexp {^\[WARNING \S+\] \S+ '[^']*' not found\.( |$)} $line]
                  || [regexp {^\[WARNING \S+\] .* does nothing: one of its lists is empty\.$} $line]} {
            lappend unmatched $line
        } elseif {[string match {\[ERROR *} $line]} {
            lappend errors $line
        } else {
            lappend others $line
        }
    }
    if {$read_failed && [lsearch -exact $errors [string trim $read_error]] < 0} {
        lappend errors "read_sdc stopped: $read_error"
    }
    write_list $out_dir/check_${mode}_sdc.rpt [concat $errors $unmatched $others]
    verdict "sdc errors ($mode)" $errors "[llength $errors] errors in $::env(SDC)"
    verdict "sdc unmatched ($mode)" $unmatched "[llength $unmatched] commands whose object query found nothing"
    verdict "sdc messages ($mode)" $others "[llength $others] other warnings or messages"

    # gaps in the timing constraints
    if {$read_failed} {
        verdict "unconstrained endpoints ($mode)" {{not checked}} "the constraints were not read in full"
    } else {
        set setup_failed [catch {tee -quiet -variable setup_report {check_setup -verbose}} setup_error]
        if {$setup_failed || ![info exists setup_report]} {
            set setup_report ""
        }
        write_list $out_dir/check_${mode}_setup.rpt [list $setup_report]

        # Each warning of check_setup is a header with a count, then one indented line per object.
        set sections {}
        set unparsed {}
        set kind ""
        foreach line [split $setup_report \n] {
            if {[string trim $line] eq ""} {
                continue
            } elseif {[regexp {^Warning: There (?:are|is) (\d+) (.*)$} $line -> count what]} {
                set kind [string trimright $what .]
                dict set sections $kind count $count
                dict set sections $kind objects {}
            } elseif {$kind ne "" && [regexp {^  +(\S.*)$} $line -> object]} {
                dict with sections $kind {
                    lappend objects $object
                }
            } else {
                lappend unparsed $line
            }
        }
        if {$setup_failed} {
            lappend unparsed "check_setup stopped: $setup_error"
        }

        set endpoints {}
        dict for {kind section} $sections {
            set objects [dict get $section objects]
            if {[llength $objects] != [dict get $section count]} {
                lappend unparsed "$kind: [dict get $section count] counted, [llength $objects] listed"
            }
            if {[llength $objects] == 0} {
                set objects [list "[dict get $section count] $kind"]
            }
            if {[string match "unconstrained endpoint*" $kind]} {
                set endpoints $objects
            } elseif {[string match "input ports missing set_input_delay*" $kind] && [info exists ::env(ASYNC_INPUTS)]} {

                # the raw resets are asynchronous by the sign-off's crossing list and bounded by set_max_delay
                set asynchronous [lmap port $objects {expr {$port in $::env(ASYNC_INPUTS) ? $port : [continue]}}]
                set objects [lmap port $objects {expr {$port in $::env(ASYNC_INPUTS) ? [continue] : $port}}]
                puts "NOTE  timing setup ($mode): [llength $asynchronous] asynchronous inputs without input delay: [join $asynchronous {, }]"
                if {[llength $objects] > 0} {
                    verdict "timing setup ($mode)" $objects "[llength $objects] $kind"
                }
            } elseif {[string match "unclocked register/latch pin*" $kind]} {

                # the spare flops' clocks are tied low, which the spare check holds
                set spares [lmap pin $objects {expr {[string match spare_*/CLK $pin] ? $pin : [continue]}}]
                set objects [lmap pin $objects {expr {[string match spare_*/CLK $pin] ? [continue] : $pin}}]
                puts "NOTE  timing setup ($mode): [llength $spares] clock pins of spare flops tied low"
                if {[llength $objects] > 0} {
                    verdict "timing setup ($mode)" $objects "[llength $objects] $kind"
                }
            } else {
                verdict "timing setup ($mode)" $objects "[llength $objects] $kind"
            }
        }
        set by_pin {}
        foreach endpoint $endpoints {
            if {[regexp {/([^/]+)$} $endpoint -> pin]} {
                dict incr by_pin $pin
            } else {
                dict incr by_pin port
            }
        }
        set pins {}
        dict for {pin count} $by_pin {
            lappend pins "$pin $count"
        }
        verdict "unconstrained endpoints ($mode)" $endpoints \
            "[llength $endpoints] endpoints[expr {[llength $pins] ? " ([join $pins {, }])" : ""}]"
        if {[llength $unparsed] > 0} {
            verdict "timing setup ($mode)" $unparsed "[llength $unparsed] lines of check_setup not understood"
        }
        if {[dict size $sections] == 0 && [llength $unparsed] == 0} {
            puts "PASS  timing setup ($mode): no input, output, clock or loop warnings"
        }
    }
} elseif {$::env(CHECK) eq "layout"} {
    set core [$block getCoreArea]

    # macros by kind, in name order
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict lappend macros [[$inst getMaster] getName] $inst
        }
    }

    # Orientations as the floorplan gives them, by each kind's name order: banks and context macros
    # alternate between the mirrored west column and the upright east column, and the return buffers are
    # all mirrored.
    set facing {fakeram_256x64 {MY R0} fakeram7_128x64 {MY R0} fakeregfile_64x64 {MY}}
    set grid_x [ord::microns_to_dbu 1.728]
    set grid_y [ord::microns_to_dbu 2.16]
    set halo [ord::microns_to_dbu $macro_halo]

    set not_fixed {}
    set outside {}
    set off_grid {}
    set turned {}
    set all_macros {}
    dict for {master insts} $macros {
        set names {}
        foreach inst $insts {
            lappend names [list [$inst getName] $inst]
        }
        set index 0
        foreach pair [lsort -dictionary -index 0 $names] {
            lassign $pair name inst
            lappend all_macros $inst
            set box [$inst getBBox]
            # the database holds a DEF FIXED macro as FIRM or LOCKED
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend not_fixed "$name is [$inst getPlacementStatus]"
            }
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                lappend outside "$name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])\
                    to ([ord::dbu_to_microns [$box xMax]], [ord::dbu_to_microns [$box yMax]])"
            }
            if {[$box xMin] % $grid_x != 0 || [$box yMin] % $grid_y != 0} {
                lappend off_grid "$name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
            }
            if {[dict exists $facing $master]} {
                set choices [dict get $facing $master]
                set expected [lindex $choices [expr {$index % [llength $choices]}]]
                if {[$inst getOrient] ne $expected} {
                    lappend turned "$name is [$inst getOrient], not $expected"
                }
            } else {
                lappend turned "$name is a $master, which the floorplan does not place"
            }
            incr index
        }
    }
    set count [llength $all_macros]
    if {$count == 0} {
        set not_fixed {{no macro found}}
    }
    verdict "macros fixed" $not_fixed "$count macros, [llength $not_fixed] not fixed"
    verdict "macros in core" $outside "[llength $outside] reach outside the core"
    verdict "macro grid" $off_grid "[llength $off_grid] off the 1.728 x 2.16 um grid"
    verdict "macro orientation" $turned "[llength $turned] not in the floorplan's orientation"

    # halos and overlaps
    set crowded {}
    foreach inst $all_macros {
        set keepout [$inst getHalo]
        if {$keepout eq "NULL" || [$keepout xMin] != $halo || [$keepout yMin] != $halo
                || [$keepout xMax] != $halo || [$keepout yMax] != $halo} {
            lappend crowded "[$inst getName] lacks a halo of $macro_halo um"
        }
    }
    foreach inst $all_macros {
        set box [$inst getBBox]
        foreach other $all_macros {
            if {$other eq $inst} continue
            set area [$other getBBox]
            set reach [expr {[$other getHalo] eq "NULL" ? 0 : $halo}]
            if {[$box xMin] < [$area xMax] + $reach && [$box xMax] > [$area xMin] - $reach
                    && [$box yMin] < [$area yMax] + $reach && [$box yMax] > [$area yMin] - $reach} {
                lappend crowded "[$inst getName] enters [$other getName] or its halo"
            }
        }
    }
    verdict "macro spacing" $crowded "[llength $crowded] halo or overlap faults"

    # Signal pins of the macros against routing blockages and supply wires on the pin's layer. Supply vias
    # are not looked at.
    set covers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            dict lappend covers [$layer getName] [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict lappend covers [[$box getTechLayer] getName] \
                    [list "[$net getName] wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set blocked {}
    set pin_count 0
    foreach inst $all_macros {
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            incr pin_count
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || ![dict exists $covers [$layer getName]]} continue
                    set rect [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    $transform apply $rect
                    foreach cover [dict get $covers [$layer getName]] {
                        lassign $cover what x0 y0 x1 y1
                        if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                            lappend blocked "[$inst getName]/[$mterm getName] under a [$layer getName] $what"
                        }
                    }
                }
            }
        }
    }
    verdict "macro pins" $blocked "$pin_count signal pins, [llength $blocked] covered"

    # supply pins of every instance
    set supplies {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        set pins {}
        foreach mterm [$master getMTerms] {
            switch [$mterm getSigType] {
                POWER {lappend pins [$mterm getName] VDD}
                GROUND {lappend pins [$mterm getName] VSS}
            }
        }
        dict set supplies [$master getName] $pins
    }
    set unsupplied {}
    set inst_count 0
    foreach inst [$block getInsts] {
        incr inst_count
        set pins [dict get $supplies [[$inst getMaster] getName]]
        if {[lsearch -exact [dict values $pins] VDD] < 0 || [lsearch -exact [dict values $pins] VSS] < 0} {
            lappend unsupplied "[$inst getName] ([[$inst getMaster] getName]) has no VDD or no VSS pin"
        }
        foreach {pin supply} $pins {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                lappend unsupplied "[$inst getName]/$pin is unconnected"
            } elseif {[$net getName] ne $supply} {
                lappend unsupplied "[$inst getName]/$pin is on [$net getName], not $supply"
            }
        }
    }
    verdict "supply pins" $unsupplied "$inst_count instances, [llength $unsupplied] supply pins off VDD or VSS"

    # Each supply net's shapes and instances must join its grid. check_power_grid says so in one line
    # per net, and any other line but the command's run time, which slow runs print, is taken as a fault.
    foreach net {VDD VSS} {
        file delete $out_dir/check_grid_$net.rpt
        set grid_failed [catch {tee -quiet -variable grid_messages \
            [list check_power_grid -net $net -error_file $out_dir/check_grid_$net.rpt]} grid_error]
        set faults {}
        if {$grid_failed} {
            lappend faults "check_power_grid stopped: $grid_error"
        }
        if {![info exists grid_messages]} {
            set grid_messages ""
        }
        set joined 0
        foreach line [split $grid_messages \n] {
            set line [string trim $line]
            if {$line eq "" || [string match {\[INFO LPN-0001\] check_power_grid: wall *} $line]} {
                continue
            } elseif {$line eq "\[INFO PSM-0040\] All shapes on net $net are connected."} {
                set joined 1
            } else {
                lappend faults $line
            }
        }
        if {!$joined && [llength $faults] == 0} {
            lappend faults "check_power_grid gave no verdict"
        }
        verdict "power grid $net" $faults "[llength $faults] faults"
        unset grid_messages
    }
} else {
    error "CHECK must be constraints or layout, not $::env(CHECK)"
}

if {[llength $failed] > 0} {
    puts "CHECK FAIL: [llength [lsort -unique $failed]] rules failed"
    exit 1
}
puts "CHECK PASS"
