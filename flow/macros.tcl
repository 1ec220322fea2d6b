set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]

# Macro origins sit on a 1.728 um grid in x and a 2.16 um grid in y. Both are whole numbers of sites and
# rows. The y grid puts every macro pin on an M4 track, and the x grid puts the via stacks of the macro
# straps on M7 tracks that are not reserved.
proc snap {value grid} {
    expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}

# macros by kind and name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
set banks [macros_of fakeram_256x64]
set contexts [macros_of fakeram7_128x64]
set return_buffers [macros_of fakeregfile_64x64]
if {[llength $banks] != 8 || [llength $contexts] != 2 || [llength $return_buffers] != 2} {
    error "expected 8 banks, 2 context macros and 2 return buffers, found [llength $banks], [llength $contexts] and [llength $return_buffers]"
}

# east half: bank columns
set bank_width 16.72
set bank_height 42.0
set east_column [snap [expr {$core_right - $east_strip - $bank_width}] 1.728]
set west_column [snap [expr {$east_column - $bank_channel - $bank_width}] 1.728]

# context macros, south-east
set context_row [snap [expr {$core_low + 3.0}] 2.16]
place_macro -macro_name [lindex $contexts 0] -location [list $west_column $context_row] -orientation MY -exact
place_macro -macro_name [lindex $contexts 1] -location [list $east_column $context_row] -orientation R0 -exact

# Bank pair p holds banks 2p and 2p+1, the low and high words of a beat. Each pair shares a row across the
# channel, pair 0 at the top.
set bank_pitch 43.2
set top_row [snap [expr {$core_high - 2.0 - $bank_height}] 2.16]
for {set pair 0} {$pair < 4} {incr pair} {
    set row [expr {$top_row - $pair * $bank_pitch}]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $west_column $row] -orientation MY -exact
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $east_column $row] -orientation R0 -exact
}

# west strip: return buffers
set buffer_height 28.0
set middle [expr {($core_low + $core_high) / 2}]
set buffer_column [snap [expr {$core_left + $west_strip}] 1.728]
set lower_row [snap [expr {$middle - $return_buffer_gap / 2 - $buffer_height}] 2.16]
set upper_row [snap [expr {$middle + $return_buffer_gap / 2 + 2.16}] 2.16]
place_macro -macro_name [lindex $return_buffers 0] -location [list $buffer_column $upper_row] -orientation MY -exact
place_macro -macro_name [lindex $return_buffers 1] -location [list $buffer_column $lower_row] -orientation MY -exact

# keep-out around every macro
set halo [ord::microns_to_dbu $macro_halo]
foreach name [concat $banks $contexts $return_buffers] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}
