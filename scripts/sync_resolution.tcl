# The time that each two-flop synchronizer into core_clk leaves its first stage to resolve, at one corner in
# functional mode: from the first stage (capture) to the second (settle), the period less the clock-to-output
# of the first flop, the wire and cells between them and the setup of the second, with the two flops' clock
# arrivals as the layout gives them. The constraints' uncertainty is added back to the path's slack, since
# it is a margin and not a delay. One line for each pair, in the session of the layout metrics.
source [file join [file dirname [info script]] metrics_session.tcl]

set uncertainty [expr {ceil(0.03 * $::env(CORE_PERIOD_PS) * 10.0) / 10.0}]
set channel [open $::env(METRICS_OUT).part w]
write_header $channel
puts $channel "# core_clk period $::env(CORE_PERIOD_PS) ps, setup uncertainty $uncertainty ps"
puts $channel "resolution_ps\tslack_ps\tclock_to_output_ps\tbetween_ps\tsetup_less_skew_ps\tfirst\tsecond"
set pairs 0
set registers [all_registers -clock [get_clocks core_clk] -cells]
set by_name {}
foreach cell $registers {
    regsub {\$.*$} [get_full_name $cell] {} bare
    dict set by_name $bare $cell
}
foreach cell $registers {
    set name [get_full_name $cell]
    if {![regexp {^(.*[./])capture(\[\d+\])?(\$.*)?$} $name -> prefix index suffix]} continue
    if {![dict exists $by_name ${prefix}settle$index]} {
        error "no second stage ${prefix}settle$index for $name"
    }
    set second [dict get $by_name ${prefix}settle$index]
    set found [lindex [find_timing_paths -path_delay max -from $cell -to $second -group_path_count 1 -endpoint_path_count 1] 0]
    if {$found eq ""} {
        error "no path from $name to its second stage"
    }
    set end [get_full_name $second]
    set points [get_property $found points]
    set launch_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    set launch_clock [get_property $launch_pin arrival_max_rise]
    set output_arrival [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $found slack]
    set resolution [expr {$slack + $uncertainty}]
    set clock_to_output [expr {$output_arrival - $launch_clock}]
    set between [expr {$arrival - $output_arrival}]
    # what is left of the period: the second flop's setup, less the later arrival of its clock
    set rest [expr {$::env(CORE_PERIOD_PS) - $resolution - $clock_to_output - $between}]
    puts $channel [format "%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $resolution $slack $clock_to_output $between $rest $name $end]
    incr pairs
}
if {$pairs == 0} {
    error "no synchronizer into core_clk found"
}
close $channel
file rename -force $::env(METRICS_OUT).part $::env(METRICS_OUT)
