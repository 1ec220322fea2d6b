set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# macro halos, in database units
set halo [ord::microns_to_dbu $macro_halo]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc in_halo {left low right high} {
    foreach box $::macro_boxes {
        if {$left < [lindex $box 2] && [lindex $box 0] < $right && $low < [lindex $box 3] && [lindex $box 1] < $high} {
            return $box
        }
    }
    return {}
}

# Vertical strips between the macro columns: the west strip by the call-site and return ports, the
# return-buffer column, the centre, the band below each bank column, the bank channel and the east strip
# by the host streams.
set edges [list [$core xMin] [$core xMax]]
foreach box $macro_boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -integer -unique $edges]
if {[llength $edges] - 1 != [llength $spare_strips]} {
    error "expected [llength $spare_strips] strips between the macro columns, found [expr {[llength $edges] - 1}]"
}

# cluster contents: the lower row holds the tie and logic cells, the upper row the flops
set lower_row {}
set upper_row {}
foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no spare master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        if {[$master isSequential]} {
            lappend upper_row [list ${kind}_$index $master]
        } else {
            lappend lower_row [list ${kind}_$index $master]
        }
    }
}
set block_width 0
foreach cells [list $lower_row $upper_row] {
    set width 0
    foreach cell $cells {
        incr width [[lindex $cell 1] getWidth]
    }
    set block_width [expr {max($block_width, $width)}]
}
set block_height [expr {2 * $row_height}]

# row segments and the fixed cells on them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc row_orient {y left right} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach segment [dict get $::rows $y] {
        if {$left >= [lindex $segment 0] && $right <= [lindex $segment 1]} {
            if {[dict exists $::taken $y]} {
                foreach interval [dict get $::taken $y] {
                    if {$left < [lindex $interval 1] && [lindex $interval 0] < $right} {
                        return {}
                    }
                }
            }
            return [lindex $segment 2]
        }
    }
    return {}
}
proc place_row {cells x y prefix} {
    global block
    set orient [row_orient $y $x [expr {$x + $::block_width}]]
    foreach cell $cells {
        lassign $cell name master
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend ::taken $y [list $x [expr {$x + [$master getWidth]}]]
        incr x [$master getWidth]
    }
}

# Each strip holds one or more columns of clusters, no column farther than the half width from the
# strip's points, on rows a pitch apart. A cluster whose grid point falls in a macro halo moves to the
# nearer end of that macro, within half a pitch, or is left out.
set core_height [expr {[$core yMax] - [$core yMin]}]
set row_count [expr {int(ceil($core_height / [ord::microns_to_dbu $spare_row_pitch]))}]
set pitch [expr {$core_height / double($row_count)}]
set placed {}
foreach strip $spare_strips left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set columns [expr {int(ceil(($right - $left) / (2.0 * [ord::microns_to_dbu $spare_half_width])))}]
    for {set column 0} {$column < $columns} {incr column} {
        set region [expr {$columns > 1 ? "$strip[expr {$column + 1}]" : $strip}]
        set centre_x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
        set x [expr {[$core xMin] + round(($centre_x - $block_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
        for {set row 0} {$row < $row_count} {incr row} {
            set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch}]
            set y [expr {[$core yMin] + round(($centre_y - [$core yMin]) / $row_height) * $row_height}]
            set box [in_halo $x $y [expr {$x + $block_width}] [expr {$y + $block_height}]]
            if {$box ne ""} {
                set below [expr {[lindex $box 1] - $block_height - ([lindex $box 1] - [$core yMin]) % $row_height}]
                set above [expr {[lindex $box 3] + ($row_height - ([lindex $box 3] - [$core yMin]) % $row_height) % $row_height}]
                set y [expr {abs($below - $y) < abs($above - $y) ? $below : $above}]
                if {abs($y - $centre_y) > $pitch / 2 || $y < [$core yMin] || $y + $block_height > [$core yMax]
                    || [in_halo $x $y [expr {$x + $block_width}] [expr {$y + $block_height}]] ne ""} {
                    continue
                }
            }

            # the nearest free place, by whole sites along the row and by pairs of rows
            set found 0
            foreach row_shift {0 2 -2 4 -4} {
                foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
                    set try_x [expr {$x + $shift * $site_width}]
                    set try_y [expr {$y + $row_shift * $row_height}]
                    set try_right [expr {$try_x + $block_width}]
                    if {[row_orient $try_y $try_x $try_right] ne "" && [row_orient [expr {$try_y + $row_height}] $try_x $try_right] ne ""
                        && [in_halo $try_x $try_y $try_right [expr {$try_y + $block_height}]] eq ""} {
                        set found 1
                        break
                    }
                }
                if {$found} break
            }
            if {!$found} {
                error "no free place for a spare cluster in $region near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
            }
            set close 0
            foreach other $placed {
                if {abs([lindex $other 0] - $try_x) + abs([lindex $other 1] - $try_y) < $pitch / 2} {
                    set close 1
                }
            }
            if {$close} continue
            lappend placed [list $try_x $try_y]

            set prefix [format "spare_%s_y%03d" $region [expr {int(round([ord::dbu_to_microns $try_y]))}]]
            place_row $lower_row $try_x $try_y $prefix
            place_row $upper_row $try_x [expr {$try_y + $row_height}] $prefix

            # every input tied, resets and sets inactive, outputs open
            set low_nets {}
            for {set index 0} {$index < $spare_low_ties} {incr index} {
                set net [odb::dbNet_create $block ${prefix}_low$index]
                [[$block findInst ${prefix}_tielo_$index] findITerm L] connect $net
                lappend low_nets $net
            }
            set high_net [odb::dbNet_create $block ${prefix}_high]
            [[$block findInst ${prefix}_tiehi_0] findITerm H] connect $high_net
            set index 0
            foreach cell [concat $lower_row $upper_row] {
                set inst [$block findInst ${prefix}_[lindex $cell 0]]
                if {[string match TIE* [[$inst getMaster] getName]]} continue
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
                        $iterm connect $high_net
                    } else {
                        $iterm connect [lindex $low_nets [expr {$index % $spare_low_ties}]]
                    }
                }
                incr index
            }

            # kept through every repair
            foreach cell [concat $lower_row $upper_row] {
                [$block findInst ${prefix}_[lindex $cell 0]] setDoNotTouch 1
            }
            foreach net [concat $low_nets $high_net] {
                $net setDoNotTouch 1
            }
        }
    }
}
puts [format "spares: %d clusters of %d cells, %.3f um wide on two rows" [llength $placed] \
    [expr {[llength $lower_row] + [llength $upper_row]}] [ord::dbu_to_microns $block_width]]
