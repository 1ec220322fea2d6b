set platform $::env(FLOW_HOME)/platforms/asap7
set abstract $::env(ROUTE_ABSTRACT)
set out_dir $::env(ROUTE_OUT)
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]}]
if {![file exists $abstract]} {
    error "no such file: $abstract"
}
file mkdir $out_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
set master [[ord::get_db] findMaster cme_engine]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# the first signal pin of the block on M5 at its south edge, and at its north edge
set edge_pins {}
foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M5"} continue
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box yMin] == 0 && ![dict exists $edge_pins south]} {
                dict set edge_pins south [list [$mterm getName] $x $shape]
            } elseif {[$box yMax] == [$master getHeight] && ![dict exists $edge_pins north]} {
                dict set edge_pins north [list [$mterm getName] $x $shape]
            }
        }
    }
}
if {[dict size $edge_pins] != 2} {
    error "the abstract has no M5 signal pin on its south or north edge"
}
lassign [dict get $edge_pins south] south_pin south_x south_shape
lassign [dict get $edge_pins north] north_pin north_x north_shape

# the top: a buffer below the block for each crossing
set channel [open $out_dir/top.v w]
puts $channel "module top (to_south, to_north, cross_in1, cross_out1, cross_in2, cross_out2);
  input to_south, to_north, cross_in1, cross_in2;
  output cross_out1, cross_out2;
  BUFx2_ASAP7_75t_R u_buf1 (.A(cross_in1), .Y(cross_out1));
  BUFx2_ASAP7_75t_R u_buf2 (.A(cross_in2), .Y(cross_out2));
  cme_engine u_block (.\\$south_pin (to_south), .\\$north_pin (to_north));
endmodule"
close $channel
read_verilog $out_dir/top.v
link_design top

# The block sits at the top's origin in x, so that the top's M7 grid is the block's own.
set margin 10.8
set top_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $top_height] -core_area [list 0 0 $width $top_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_block -location [list 0 $margin] -status FIRM

# ports on the M5 grid, the crossings at a third and two thirds of the width
place_pin -pin_name to_south -layer M5 -location [list $south_x 0] -pin_size {0.024 0.084}
place_pin -pin_name to_north -layer M5 -location [list $north_x $top_height] -pin_size {0.024 0.084}
foreach index {1 2} {
    set x [format %.3f [expr {0.012 + 0.048 * round(($width * $index / 3.0 - 0.012) / 0.048)}]]
    place_inst -name u_buf$index -location [list [format %.3f [expr {0.054 * round($x / 0.054)}]] 2.16] -status FIRM
    place_pin -pin_name cross_in$index -layer M5 -location [list $x 0] -pin_size {0.024 0.084}
    place_pin -pin_name cross_out$index -layer M5 -location [list $x $top_height] -pin_size {0.024 0.084}
}

# Signals route on M2 to M7 only, so that a net can cross the block on nothing but the reserved M7 tracks.
set_routing_layers -signal M2-M7
set verdict 0
if {[catch {global_route} message]} {
    puts "FAIL  abstract route: global routing failed: $message"
    exit 1
}
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 20

# no violation left, and each crossing on one reserved M7 track
set source [open $out_dir/drc.rpt r]
set violations [regexp -all {violation type} [read $source]]
close $source
puts "[expr {$violations ? "FAIL" : "PASS"}]  abstract route violations: $violations"
if {$violations} {
    set verdict 1
}
set tech_layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid [[ord::get_db_block] findTrackGrid $tech_layer]
set tracks [$grid getGridX]
set period [expr {[lindex $tracks $reserved_track_period] - [lindex $tracks 0]}]
write_def $out_dir/top.def
set source [open $out_dir/top.def r]
set text [read $source]
close $source
set nets [string range $text [string first "\nNETS " $text] end]
foreach index {1 2} {
    set found {}
    if {[regexp "\n    - cross_out$index \[^;\]*;" $nets net]} {
        foreach {all x y0 y1} [regexp -all -inline "$reserved_layer \\( (\\d+) (\\d+) \\) \\( \\* (\\d+) \\)" $net] {
            if {abs($y1 - $y0) >= [$master getHeight] && ($x - [lindex $tracks 0]) % $period == 0} {
                lappend found [ord::dbu_to_microns $x]
            }
        }
    }
    puts "[expr {[llength $found] ? "PASS" : "FAIL"}]  abstract route crossing $index: [expr {[llength $found] ? "across the block on the reserved $reserved_layer track at x $found um" : "no wire across the block on a reserved track"}]"
    if {![llength $found]} {
        set verdict 1
    }
}
# a point of each pin net's wiring on the block's pin
set lift [ord::microns_to_dbu $margin]
foreach {net pin shape} [list to_south $south_pin $south_shape to_north $north_pin $north_shape] {
    lassign $shape x0 y0 x1 y1
    set routed 0
    if {[regexp "\n    - $net \[^;\]*;" $nets statement]} {
        foreach {all x y} [regexp -all -inline {\( (-?\d+) (-?\d+) \)} $statement] {
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 + $lift && $y <= $y1 + $lift} {
                set routed 1
            }
        }
        foreach {all x y} [regexp -all -inline {\( (-?\d+) -?\d+ \) \( \* (-?\d+) \)} $statement] {
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 + $lift && $y <= $y1 + $lift} {
                set routed 1
            }
        }
    }
    puts "[expr {$routed ? "PASS" : "FAIL"}]  abstract route pin $pin: [expr {$routed ? "reached from the top's port" : "not reached"}]"
    if {!$routed} {
        set verdict 1
    }
}
puts "ABSTRACT ROUTE [expr {$verdict ? "FAIL" : "PASS"}]"
exit $verdict
