# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails under a mesh of M8 and M9, joined to the M9 straps by via stacks; the block's supply pins
# are the M9 straps. The M9 strap centres, and so the single cut column of each stack, lie midway between
# two reserved M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7 M8}

# The M8 straps run midway between two rails, an odd number of rows apart. An M8 strap over a rail would
# stop every via stack from that rail, of either net, so such a rail would be cut off.
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -pitch $mesh_strap_pitch \
    -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -offset $mesh_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps inside every macro reach its M4 supply pins, and wider M8 straps over it join them to the M9
# straps. The M8 straps stand twice as close as the M9 ones, since the thin M5 straps and their single-cut
# stacks carry each macro's current; at 10.8 um the return buffers dropped 4.6 %.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_stripe -grid macros -layer M8 -width $strap_width -pitch $macro_m8_pitch -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -max_columns 1 -min_width_layers {M6 M7}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# Where a rail's via stack runs up under a macro's M8 strap of its own net, the stack's single M8-M9 cut
# would stand too close to the strap's via array. The stack ends on the strap instead.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"
                    && [$sbox yMax] - [$sbox yMin] >= [ord::microns_to_dbu $strap_width]} {
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox yMax] - [$sbox yMin] >= [ord::microns_to_dbu 0.2]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
            lassign [$sbox getViaXY] x y
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "grid: $removed stack cuts under macro straps removed"
