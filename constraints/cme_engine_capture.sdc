# scan_en low: stuck-at capture through the functional logic
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cme_engine_test.sdc]
