source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design cme_engine
read_sdc $::env(SDC)

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {1.5 * $die_width}]
# The core's lower edge is a whole number of rows from the die's origin, so that the kit's track pattern
# fits every row; what is left of the height goes to the north margin.
set core_bottom [expr {round(($die_height - $core_height) / 2 / 0.54) * 0.54}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_bottom [expr {$core_margin + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source $flow_dir/rc.tcl

source $flow_dir/macros.tcl

# rows and taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pins.tcl
source $flow_dir/scan.tcl
source $flow_dir/grid.tcl
source $flow_dir/reserve.tcl

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

report_design_area
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
