# master, location and orientation of every instance, by name
proc cell_placement {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc placement_changes {base cells} {
    set changes {}
    dict for {name cell} $cells {
        if {![dict exists $base $name]} {
            lappend changes "$name added ($cell)"
        } elseif {[dict get $base $name] ne $cell} {
            lappend changes "$name changed ([dict get $base $name] -> $cell)"
        }
    }
    dict for {name cell} $base {
        if {![dict exists $cells $name]} {
            lappend changes "$name removed ($cell)"
        }
    }
    if {[dict size $cells] != [dict size $base]} {
        lappend changes "[dict size $cells] instances, [dict size $base] in the base"
    }
    return $changes
}
