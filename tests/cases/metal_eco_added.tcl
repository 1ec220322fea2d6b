source [file join [file dirname [info script]] .. .. flow cell_placement.tcl]
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set base [cell_placement $block]

# an inverter at the origin of the first row, over the cells there
set row [lindex [$block getRows] 0]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] metal_eco_extra]
$inst setOrient [$row getOrient]
$inst setLocation {*}[$row getOrigin]
$inst setPlacementStatus PLACED
puts "added [$inst getName] at [$row getOrigin]"

set changes [placement_changes $base [cell_placement $block]]
puts "placement changes: [llength $changes]\n[join $changes \n]"
write_def $::env(BAD_DEF)
