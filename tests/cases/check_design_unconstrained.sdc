source [file join [file dirname [info script]] ../../constraints/cme_engine_shift.sdc]

# one input and one output without a delay
unset_input_delay -clock scan_clk [get_ports apb_psel]
unset_output_delay -clock scan_clk [get_ports apb_pready]
