set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# scan flops by clock domain
set domains {core_clk host_clk dut_clk apb_clk}
set flops {}
foreach clock $domains {
    set members {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend members $inst
        }
    }
    dict set flops $clock $members
}

# spare scan flops stay off the chains, their inputs tied
set unassigned 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr unassigned
    }
}
foreach clock $domains {
    incr unassigned -[llength [dict get $flops $clock]]
}
if {$unassigned != 0} {
    error "$unassigned scan flops are in no single clock domain"
}

# Each domain is ordered along vertical stripes, up one stripe and down the next, so that a chain runs
# between neighbours. Flops on one leaf of the clock tree follow each other, which keeps the skew between
# neighbours in a chain, and the hold buffers it would cost, small. The domains follow each other, so most
# chains stay within one tree.
set stripe_width [ord::microns_to_dbu 10.0]
proc serpentine {x y} {
    set stripe [expr {int($x / $::stripe_width)}]
    if {$stripe % 2} {
        set y [expr {-$y}]
    }
    return [list $stripe $y]
}

set order {}
foreach clock $domains {
    set leaves {}
    foreach inst [dict get $flops $clock] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed_leaves {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        set keyed {}
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend keyed [concat [serpentine $x $y] [list $inst]]
        }
        set count [llength $members]
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        lappend keyed_leaves [concat [serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [list $sorted]]
    }
    foreach leaf [lsort -integer -index 0 [lsort -real -index 1 $keyed_leaves]] {
        foreach item [lindex $leaf 2] {
            lappend order [list [lindex $item 2] $clock]
        }
    }
}

# chain boundaries, never after a synchronizer's first stage
set total [llength $order]
set bounds {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set cut [expr {($chain * $total) / $chain_count}]
    while {[regexp {(^|\.)capture(\[\d+\])?\$} [[lindex $order [expr {$cut - 1}] 0] getName]]} {
        incr cut
    }
    lappend bounds $cut
}
lappend bounds $total
set last_name [[lindex $order end 0] getName]
if {[regexp {(^|\.)capture(\[\d+\])?\$} $last_name]} {
    error "the last chain would end on synchronizer stage $last_name"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# the gates take scan_en behind its port buffer
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
        break
    }
}
set latches 0
set lengths {}

# A leaf of the tree may already drive as many pins as the constraints' fanout limit (32). The latch then
# takes the leaf buffer's input, one buffer earlier on the same branch, which closes it sooner and so costs
# the launching flop no hold.
set clock_fanout_limit 32
proc latch_clock_net {net} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads < $::clock_fanout_limit} {
        return $net
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "the clock net [$net getName] has $loads loads and no buffer to take a lockup latch ahead of it"
    }
    return [[$driver findITerm A] getNet]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [lindex $bounds $chain]
    set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $source
    }
    set previous_clock ""
    set previous_inst ""
    for {set index $first} {$index <= $last} {incr index} {
        lassign [lindex $order $index] inst clock

        # a lockup latch on the launching flop's clock holds the bit through its high phase
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [latch_clock_net [[$previous_inst findITerm CLK] getNet]]
            set source [output_net $latch Q]
            incr latches
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [output_net $inst QN]
        set previous_clock $clock
        set previous_inst $inst
    }

    # The buffer and tie cell that held the output low go, and a buffer of its own drives the port from the
    # last flop of the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        set tie_net NULL
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set tie_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
        } elseif {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }
    if {[llength [$port_net getITerms]] != 0} {
        error "scan_out\[$chain\] has loads or drivers beside its tie cell"
    }
    # scan_out is gated by scan_en, so that it stands still in functional use and needs no budget there
    lassign [$previous_inst getLocation] x y
    set gate [odb::dbInst_create $block $port_gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port_net
    lappend lengths [expr {$last - $first + 1}]
}

puts "scan: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
foreach clock $domains {
    puts "scan: $clock [llength [dict get $flops $clock]] flops"
}

# the lockup latches, output gates and port buffers stay as stitched
set_dont_touch [concat [get_cells scan_lockup_*] [get_cells scan_out_gate_*] [get_cells scan_out_buffer_*]]
