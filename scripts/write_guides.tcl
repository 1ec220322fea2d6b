set database $::env(CONGESTION_ODB)
set out_dir $::env(CONGESTION_OUT)
if {![file exists $database]} {
    error "no database: $database"
}
read_db $database
file mkdir $out_dir
write_guides $out_dir/guides.txt

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$database has no gcell grid: it was saved before global routing"
}
set file [open $out_dir/grid.txt w]
set die [$block getDieArea]
puts $file "database $database"
puts $file "dbu [$block getDefUnits]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file "gcell_x [$grid getGridX]"
puts $file "gcell_y [$grid getGridY]"

# routing layers and their tracks across the preferred direction
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    puts $file "layer $name [$layer getDirection] [$layer getWidth] [$layer getSpacing]"
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
        puts $file "tracks $name [$tracks getGridY]"
    } else {
        puts $file "tracks $name [$tracks getGridX]"
    }
}

# obstructions: the reserved tracks, the macros' own and the supply wires
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $file "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set outline [$inst getBBox]
    puts $file "macro [$inst getName] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]"
    set transform [$inst getTransform]
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        set rect [$box getBox]
        $transform apply $rect
        puts $file "obstruction [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            puts $file "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $file
puts "wrote $out_dir/guides.txt and $out_dir/grid.txt"
