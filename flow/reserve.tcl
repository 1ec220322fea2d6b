set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer $reserved_layer]
set die [$block getDieArea]

# reserved tracks
set grid [$block findTrackGrid $tech_layer]
set half_width [expr {[$tech_layer getWidth] / 2}]
set spacing [$tech_layer getSpacing]
set reserved {}
set tracks [$grid getGridX]
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_track_period} {
    lappend reserved [lindex $tracks $index]
}

# A via stack that lands only partly on a strap, at the edge of a macro's keep-out, is off the track grid
# and can come too close to a reserved track. Such stacks are removed; every rail they served keeps others.
set period [expr {[lindex $tracks $reserved_track_period] - [lindex $tracks 0]}]
set first [lindex $tracks 0]
set removed 0
set moved 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set crowded {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} continue
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] ne $reserved_layer} continue
                set low [expr {$x + [$box xMin]}]
                set high [expr {$x + [$box xMax]}]
                set nearest [expr {$first + round((($low + $high) / 2.0 - $first) / $period) * $period}]
                foreach track [list [expr {$nearest - $period}] $nearest [expr {$nearest + $period}]] {
                    if {$high > $track - $half_width - $spacing && $low < $track + $half_width + $spacing} {
                        dict lappend crowded $x $y
                    }
                }
            }
        }
        set reach [ord::microns_to_dbu 0.25]
        foreach sbox [$swire getWires] {

            # the stack's top via is wider than its pads, and would be left as an M8 island
            if {[$sbox isVia] && [dict exists $crowded [lindex [$sbox getViaXY] 0]]
                    && [lindex [$sbox getViaXY] 1] in [dict get $crowded [lindex [$sbox getViaXY] 0]]} {
                odb::dbSBox_destroy $sbox
                incr removed
                continue
            }
            if {[$sbox xMax] - [$sbox xMin] > 2 * $reach || [$sbox yMax] - [$sbox yMin] > 2 * $reach} continue
            dict for {x ys} $crowded {
                if {[$sbox xMin] < $x - $reach || [$sbox xMax] > $x + $reach} continue
                foreach y $ys {
                    if {[$sbox yMin] >= $y - $reach && [$sbox yMax] <= $y + $reach} {
                        odb::dbSBox_destroy $sbox
                        incr removed
                        break
                    }
                }
            }
        }

        # A rail that lost such a stack would reach its next strap of the net only a strap pitch away, and
        # a clock buffer at its end dropped 3.2 % there. The rail gets a copy of its nearest full stack,
        # moved by whole strap pitches onto the centre of the strap it lost, which keeps the copy on the
        # track grid.
        set pitch [ord::microns_to_dbu $strap_pitch]
        set stacks {}
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M6"} {
                lassign [$sbox getViaXY] x y
                dict lappend stacks $y $x
            }
        }
        dict for {x ys} $crowded {
            foreach y [lsort -unique $ys] {
                if {![dict exists $stacks $y]} continue
                set source {}
                foreach candidate [dict get $stacks $y] {
                    if {abs($candidate - $x) >= $pitch / 2 && ($source eq "" || abs($candidate - $x) < abs($source - $x))} {
                        set source $candidate
                    }
                }
                if {$source eq ""} continue
                set shift [expr {round(($x - $source) / double($pitch)) * $pitch}]
                set copies {}
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] && [$sbox getViaXY] eq [list $source $y]} {
                        lappend copies $sbox
                    } elseif {[$sbox xMin] >= $source - $reach && [$sbox xMax] <= $source + $reach
                            && [$sbox yMin] >= $y - $reach && [$sbox yMax] <= $y + $reach} {
                        lappend copies $sbox
                    }
                }
                foreach sbox $copies {
                    if {[$sbox isVia]} {
                        lassign [$sbox getViaXY] via_x via_y
                        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
                        odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y [$sbox getWireShapeType]
                    } else {
                        odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $shift}] [$sbox yMin] \
                            [expr {[$sbox xMax] + $shift}] [$sbox yMax] [$sbox getWireShapeType]
                    }
                }
                incr moved
            }
        }
    }
}

foreach x $reserved {
    odb::dbObstruction_create $block $tech_layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}
puts "reserved [llength $reserved] of [llength $tracks] $reserved_layer tracks, removed $removed shapes of crowded via stacks, $moved stacks rebuilt on their straps"

# The via columns that join a macro's M5 straps to its M8 straps carry no M7 beyond their end cuts, and the
# rules want 11 nm of M7 on two opposite sides of every V7 cut. Each column gets an M7 piece 12 nm longer
# at both ends.
set column_ends 0
set extension [ord::microns_to_dbu 0.012]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $reserved_layer} continue
            set params [$via getViaParams]
            if {[$params getNumCutRows] < 2} continue
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] ne $reserved_layer} continue
                odb::dbSBox_create $swire $tech_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin] - $extension}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax] + $extension}] DRCFILL
                incr column_ends
            }
        }
    }
}
puts "grid: $column_ends via columns given M7 ends"
