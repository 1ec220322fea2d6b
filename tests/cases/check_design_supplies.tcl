read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# the first three placed standard cells other than taps
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
        lappend cells $inst
    }
    if {[llength $cells] == 3} break
}
lassign $cells open_cell swapped_cell moved_cell

# a cell without VDD
[$open_cell findITerm VDD] disconnect

# a cell with VSS on VDD
set ground [$swapped_cell findITerm VSS]
$ground disconnect
$ground connect [$block findNet VDD]

# a macro without VSS
[[$block findInst {u_return_port.g_buffer\[0\].u_buffer.u_ram}] findITerm VSS] disconnect

# a cell in the die margin west of the core, away from every rail
$moved_cell setLocation 0 [ord::microns_to_dbu 100.0]

puts "edited [$open_cell getName], [$swapped_cell getName], [$moved_cell getName]"
write_db $::env(BAD_DB)
