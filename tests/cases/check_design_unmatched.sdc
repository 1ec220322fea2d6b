source [file join [file dirname [info script]] ../../constraints/cme_engine_shift.sdc]

# objects that do not exist
set_input_delay -clock scan_clk 100 [get_ports scan_enable]
set_false_path -to [get_pins {u_no_such_block/capture/D}]
set_false_path -through [get_cells u_no_such_cell]

# a delay removed that was never set
unset_output_delay -clock scan_clk [get_ports test_mode]
