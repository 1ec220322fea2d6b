source [file join [file dirname [info script]] .. .. flow cell_placement.tcl]
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set base [cell_placement $block]

# the first INVx1 or INVx2, swapped for the other drive
set inst ""
foreach candidate [$block getInsts] {
    if {[regexp {^INVx([12])_(ASAP7_75t_\w+)$} [[$candidate getMaster] getName] -> drive library]} {
        set inst $candidate
        break
    }
}
if {$inst eq ""} {
    error "no INVx1 or INVx2"
}
set master [[ord::get_db] findMaster INVx[expr {3 - $drive}]_$library]
puts "resized [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
$inst swapMaster $master

set changes [placement_changes $base [cell_placement $block]]
puts "placement changes: [llength $changes]\n[join $changes \n]"
write_def $::env(BAD_DEF)
