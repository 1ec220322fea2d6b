source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/floorplan.odb
read_sdc $::env(SDC)
source $flow_dir/rc.tcl

# spare clusters, fixed before placement so that closure is made around them
source $flow_dir/spares.tcl

# global placement, then the revision tie cells and their twins fixed where they landed
global_placement -timing_driven -density $place_density
source $flow_dir/revision.tcl
global_connect

# port buffers, electrical repair
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area

# threshold mix
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $out_dir/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
