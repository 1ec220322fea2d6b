set platform $::env(FLOW_HOME)/platforms/asap7
set repository [file dirname [file dirname [file normalize [info script]]]]
set port $::env(TRACE_PORT)
set corner $::env(TRACE_CORNER)
set mode $::env(TRACE_MODE)
set database $::env(TRACE_DB)
set parasitics $::env(TRACE_SPEF)
set constraints [expr {[info exists ::env(TRACE_SDC)] ? $::env(TRACE_SDC) : "$repository/constraints/cme_engine_$mode.sdc"}]
set order $::env(TRACE_ORDER)
set sequential_dir [expr {[info exists ::env(TRACE_SEQ_DIR)] ? $::env(TRACE_SEQ_DIR) : "$platform/lib/NLDM"}]
set time_unit [expr {[info exists ::env(TRACE_SDC_UNIT)] ? $::env(TRACE_SDC_UNIT) : "ps"}]

if {[lsearch -exact {SS TT FF} $corner] < 0 || [lsearch -exact {func shift capture} $mode] < 0} {
    error "unknown corner or mode: $corner $mode"
}
if {$order ni {constraints_first parasitics_first}} {
    error "TRACE_ORDER is constraints_first or parasitics_first, not $order"
}
foreach file [list $database $parasitics $constraints $sequential_dir] {
    if {![file exists $file]} {
        error "no such file: $file"
    }
}

# technology, cells and macros
# OpenROAD's timer takes a DEF only, and the router's takes its own database after the LEF.
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

foreach vt {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}

# OpenROAD's SPEF reader needs the file's divider set first; the router's takes it from the header.
proc read_parasitics {} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $::parasitics] 1]
    if {[info commands ::sta::set_path_divider] ne ""} {
        sta::set_path_divider $divider
        read_spef $::parasitics
        sta::set_path_divider /
    } else {
        read_spef $::parasitics
    }
}

# constraints and parasitics in the order asked
# The port budgets take their reference register when the constraints are read, from the wires known then.
if {$order eq "parasitics_first"} {
    read_parasitics
}
set ::clock_tree_built 1
if {$time_unit ne "ps"} {
    set_cmd_units -time $time_unit -capacitance fF
}
read_sdc $constraints
set_cmd_units -time ps -capacitance fF

# the routed layout has its clock trees
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_parasitics

# A file written by write_sdc does not source the budget procs, which give the mean below.
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "unparsed parasitic annotation: $annotation"
}

# the port's hold path
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}
set ends [find_timing_paths -path_delay min -to [get_ports $port]]
if {![llength $ends]} {
    error "no hold path to $port in $mode at $corner"
}
set end [lindex $ends 0]
if {![$end is_output_delay]} {
    error "the hold path to $port ends at no output delay"
}

# OpenROAD's timer frees the path ends of a search at the next one, so the port's figures are taken first.
set clock_name [get_name [$end target_clk]]
set reference [[$end target_clk_path] pin]
set reference_arrival [expr {[$end target_clk_delay] * 1e12}]
set required [expr {[$end data_required_time] * 1e12}]
set data_arrival [expr {[$end data_arrival_time] * 1e12}]
set slack [ps [$end slack]]

sta::redirect_string_begin
report_checks -path_delay min -to [get_ports $port] -format full_clock_expanded -fields {slew cap} -digits 2
set report [sta::redirect_string_end]
set channel [open [file rootname $::env(TRACE_OUT)].rpt w]
puts -nonewline $channel $report
close $channel

# The two timers' path ends share few methods, so the startpoint and the pessimism removal are read from the
# report. The removal has opposite signs in the two, and it always lowers a hold requirement.
if {![regexp {Startpoint: (\S+)} $report -> startpoint]
    || ![regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $report -> crpr]} {
    error "unparsed path report to $port: $report"
}
set crpr [expr {abs($crpr)}]

sta::redirect_string_begin
report_arrival $reference
set arrivals [sta::redirect_string_end]
if {![regexp "\\($clock_name \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $arrivals -> early late]} {
    error "unparsed arrival at [get_full_name $reference]: $arrivals"
}

# The margin at the mean takes the check's uncertainty and output delay from its required time.
set mean [mean_clock_arrival $clock_name]
set at_mean [expr {$data_arrival - $mean - ($required - $reference_arrival + $crpr)}]

# the worst output hold of the mode, for comparison
set worst_output [lindex [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1 -sort_by_slack] 0]
if {$worst_output eq ""} {
    error "no hold path to any output in $mode at $corner"
}
set worst_output_name [get_full_name [$worst_output pin]]
set worst_output_slack [ps [$worst_output slack]]

set channel [open $::env(TRACE_OUT) w]
puts $channel "port\t$port"
puts $channel "mode\t$mode"
puts $channel "corner\t$corner"
puts $channel "constraints\t[file tail $constraints]"
puts $channel "parasitics\t[file tail $parasitics] ($unannotated drivers without parasitics)"
puts $channel "order\t$order"
puts $channel "slack_ps\t$slack"
puts $channel "startpoint\t$startpoint"
puts $channel "data_arrival_ps\t[format %.2f $data_arrival]"
puts $channel "reference_pin\t[get_full_name $reference]"
puts $channel "reference_arrival_ps\t[format %.2f $reference_arrival]"
puts $channel "reference_early_late_ps\t[format %.2f $early]:[format %.2f $late]"
puts $channel "crpr_ps\t[format %.2f $crpr]"
puts $channel "mean_arrival_ps\t[format %.2f $mean]"
puts $channel "slack_at_mean_ps\t[format %.2f $at_mean]"
puts $channel "worst_output\t$worst_output_name"
puts $channel "worst_output_slack_ps\t$worst_output_slack"
close $channel
