# scan_en high: the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cme_engine_test.sdc]
