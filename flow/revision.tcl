set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# revision tie cells, one for each bit of the ID register's low byte
set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^u_apb_regs\.g_revision\\?\[(\d)\\?\]\.u_tie/} [$inst getName] -> bit] && [string match TIE* [[$inst getMaster] getName]]} {
        dict set ties $bit $inst
    }
}
if {[dict size $ties] != 8} {
    error "expected 8 revision tie cells, found [dict size $ties]"
}

# Each tie cell gets a twin of the opposite value on the next site of its row, output open. Both are fixed
# where global placement put the tie cell, so that a metal-only change can move the bit's net, renamed
# revision_N, to the twin.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc free_orient {y left right} {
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
set core [$block getCoreArea]
dict for {bit tie} $ties {
    set master_name [[$tie getMaster] getName]
    set twin_name [expr {[string match TIEHI* $master_name] ? [string map {TIEHI TIELO} $master_name] : [string map {TIELO TIEHI} $master_name]}]
    set twin_master [$db findMaster $twin_name]
    lassign [$tie getLocation] x y
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
    set width [expr {[[$tie getMaster] getWidth] + [$twin_master getWidth]}]
    set orient {}
    foreach row_shift {0 1 -1 2 -2 3 -3} {
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set try_x [expr {$x + $shift * $site_width}]
            set try_y [expr {$y + $row_shift * $row_height}]
            set orient [free_orient $try_y $try_x [expr {$try_x + $width}]]
            if {$orient ne ""} break
        }
        if {$orient ne ""} break
    }
    if {$orient eq ""} {
        error "no free place for revision bit $bit near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    set twin [odb::dbInst_create $block $twin_master revision_twin_$bit]
    foreach inst [list $tie $twin] left [list $try_x [expr {$try_x + [[$tie getMaster] getWidth]}]] {
        $inst setOrient $orient
        $inst setLocation $left $try_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    dict lappend taken $try_y [list $try_x [expr {$try_x + $width}]]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] rename revision_$bit
            [$iterm getNet] setDoNotTouch 1
        }
    }
    puts [format "revision bit %d: %s (%s) and twin %s at (%.3f, %.3f)" $bit [$tie getName] $master_name $twin_name \
        [ord::dbu_to_microns $try_x] [ord::dbu_to_microns $try_y]]
}
