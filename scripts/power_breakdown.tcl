proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

proc stamp {step} { puts "[clock format [clock seconds] -format %T] $step"; flush stdout }

proc write_table {path instances} {
    set rows [list [join {instance cell internal_w switching_w leakage_w total_w} \t]]
    foreach inst $instances {
        set name [regsub -all {\\} [get_full_name $inst] {}]
        set figures [sta::instance_power $inst [sta::cmd_scene]]
        lappend rows [join [concat [list $name [get_property $inst ref_name]] $figures] \t]
    }
    set table [open $path w]
    puts $table [join $rows \n]
    close $table
    puts "wrote [llength $instances] instances to $path"
}

set libs [setting POWER_LIBS]
set odb [setting POWER_ODB]
set spef [setting POWER_SPEF]
set sdc [setting POWER_SDC]
set activity [setting POWER_ACTIVITY none]
set vcd [setting POWER_VCD none]
set scope [setting POWER_SCOPE none]
set out [setting POWER_OUT]
set split [setting POWER_SPLIT 0]

# design and parasitics
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
stamp "read [llength $libs] libraries and the layout"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
stamp "read $spef"
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $sdc

# activity
if {$vcd ne "none"} {
    # The VCD reader needs clocks. Propagated, so that the clock pins see the tree's slews as without clocks.
    foreach {port period} [setting POWER_CLOCKS] {
        create_clock -name $port -period $period [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    read_vcd -scope $scope $vcd
} elseif {$activity ne "none"} {
    namespace eval ::so {}
    source $activity
} else {
    error "neither POWER_VCD nor POWER_ACTIVITY is set"
}
stamp "read the activity"
report_activity_annotation

set leaves {}
foreach inst [sta::network_leaf_instances] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} [get_property $inst ref_name]]} { lappend leaves $inst }
}
if {$split ne "only"} {
    write_table $out.tsv $leaves
    report_power
}

# Zero the transition rate of every pin of a register or macro but its clock pins, and keep each pin's duty,
# so that the state-dependent clock-pin tables of the flops are still weighted as in the workload.
# Every duty is read before the first change. A change drops the propagated activity, and each read after it
# would propagate it again over the whole design.
if {$split ne "0"} {
    set clocked {}
    set quiet {}
    foreach inst $leaves {
        set cell [get_property $inst ref_name]
        if {![regexp {^(SDF|DFF|DHL|DLL|fakeram|fakeregfile)} $cell]} continue
        lappend clocked $inst
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            if {[get_property $pin lib_pin_name] in {CLK clk wclk rclk}} continue
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }
    }
    stamp "read the duties of [expr {[llength $quiet] / 2}] pins"
    foreach {pin duty} $quiet {
        sta::set_power_pin_activity $pin 0 $duty
    }
    stamp "set their transition rates to zero"
    write_table $out.clock_pins.tsv $clocked
}
puts "POWER TABLES WRITTEN"
