read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name"
    }
    return $inst
}

proc move {inst dx dy} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
    $inst setPlacementStatus $status
}

# placed, not fixed
[macro {u_bank_ctrl.g_bank\[0\].u_bank.u_ram}] setPlacementStatus PLACED

# upside down
set bank [macro {u_bank_ctrl.g_bank\[3\].u_bank.u_ram}]
lassign [$bank getLocation] x y
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation $x $y
$bank setPlacementStatus $status

# past the east edge of the core, by one grid step
set context [macro {u_tracker.g_macro\[1\].u_context.u_ram}]
set beyond [expr {[ord::dbu_to_microns [[$block getCoreArea] xMax]] - [ord::dbu_to_microns [[$context getBBox] xMax]] + 1.728}]
move $context $beyond 0

# one site off the grid
move [macro {u_return_port.g_buffer\[1\].u_buffer.u_ram}] 0.054 0

# into the halo of the bank above, clear of the bank itself
move [macro {u_bank_ctrl.g_bank\[6\].u_bank.u_ram}] 0 0.54

# an M4 blockage over one pin
set pin [[macro {u_bank_ctrl.g_bank\[5\].u_bank.u_ram}] findITerm {rd_out[0]}]
set box [$pin getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] \
    [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]

write_db $::env(BAD_DB)
