set block [ord::get_db_block]
set db [ord::get_db]

# The reset synchronizers keep their plain flops, since they are reset asynchronously and ASAP7 has no
# scan flop with a reset. Synthesis lists their instances.
set reset_syncs {}
set list_file [open $::env(RESET_SYNC_LIST) r]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} {
        lappend reset_syncs [string trim $line]
    }
}
close $list_file

proc in_reset_sync {name} {
    foreach prefix $::reset_syncs {
        if {[string first "$prefix/" $name] == 0} {
            return 1
        }
    }
    return 0
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each flop becomes the scan flop of the same size and edge, with the same name and nets, and scan_en on
# its test enable. Until the chains are stitched after placement, the scan input takes the flop's own
# data net, so that it neither floats nor changes what the flop stores in any mode.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size flavour]} {
        continue
    }
    set name [$inst getName]
    if {[in_reset_sync $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict get $nets D] ne "NULL"} {
        [$scan_flop findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}

# Only the reset synchronizers may keep flops without a scan input.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]
        && ![in_reset_sync [$inst getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain] > 0} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped, [llength $kept] reset synchronizer flops kept"
