set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_top / 2}]

# Ports in the order given, spread evenly from one end of a span to the other. Pins on the west and east
# edges are on M4, those on the north and south edges on M5, each centred on a track of its layer.
proc spread_pins {ports side start end} {
    set count [llength $ports]
    set step [expr {($end - $start) / max($count, 1)}]
    set position [expr {$start + $step / 2}]
    foreach port $ports {
        set track [expr {round(floor(($position - 0.012) / 0.048) * 48 + 12) / 1000.0}]
        switch $side {
            west { place_pin -pin_name $port -layer M4 -location [list 0 $track] -force_to_die_boundary }
            east { place_pin -pin_name $port -layer M4 -location [list $::die_right $track] -force_to_die_boundary }
            south { place_pin -pin_name $port -layer M5 -location [list $track 0] -force_to_die_boundary }
            north { place_pin -pin_name $port -layer M5 -location [list $track $::die_top] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# port names, high bits first
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
        lappend found {*}[lsort -dictionary -decreasing $names]
    }
    return $found
}

proc site_ports {site} {
    ports_like [list cs${site}_valid cs${site}_last cs${site}_header* cs${site}_data* cs${site}_ready \
                     rp${site}_valid rp${site}_error rp${site}_header* rp${site}_data* rp${site}_ready]
}

suppress_message PPL 70

# west: call sites, return ports
set edge_clearance 4.0
place_pin -pin_name core_clk -layer M4 -location [list 0 $middle] -force_to_die_boundary
spread_pins [concat [site_ports 0] [site_ports 1] [ports_like {dut_clk dut_rst_n}]] west [expr {$middle + 0.5}] [expr {$die_top - $edge_clearance}]
spread_pins [concat [ports_like core_rst_n] [site_ports 2] [site_ports 3]] west [expr {$middle - 0.5}] $edge_clearance

# east: host streams
spread_pins [ports_like {m_axis_call_tvalid m_axis_call_tlast m_axis_call_tdata* m_axis_call_tready}] east [expr {$die_top - $edge_clearance}] [expr {$middle + 1.0}]
spread_pins [ports_like {host_clk host_rst_n}] east [expr {$middle + 0.5}] [expr {$middle - 0.5}]
spread_pins [ports_like {s_axis_ret_tready s_axis_ret_tvalid s_axis_ret_tlast s_axis_ret_tdata*}] east [expr {$middle - 1.0}] $edge_clearance

# south: clock stop, APB
spread_pins [ports_like {stop_req stop_ack apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pstrb* apb_pprot* apb_pwdata* apb_pready apb_pslverr apb_prdata*}] south $edge_clearance [expr {$die_right - $edge_clearance}]

# north: scan and test pins
spread_pins [ports_like {scan_in* scan_en test_mode scan_clk scan_out*}] north $edge_clearance [expr {$die_right - $edge_clearance}]

# every port has a pin
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
