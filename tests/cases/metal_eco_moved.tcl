source [file join [file dirname [info script]] .. .. flow cell_placement.tcl]
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set base [cell_placement $block]

# the first placed inverter, one site east
set inst ""
foreach candidate [$block getInsts] {
    if {[$candidate getPlacementStatus] eq "PLACED" && [string match INVx* [[$candidate getMaster] getName]]} {
        set inst $candidate
        break
    }
}
if {$inst eq ""} {
    error "no placed inverter"
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$inst getName] by [ord::dbu_to_microns [$site getWidth]] um"

set changes [placement_changes $base [cell_placement $block]]
puts "placement changes: [llength $changes]\n[join $changes \n]"
write_def $::env(BAD_DEF)
