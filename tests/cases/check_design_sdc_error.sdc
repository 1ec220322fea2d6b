source [file join [file dirname [info script]] ../../constraints/cme_engine_shift.sdc]

# a misspelt command
set_max_transitions 100 [current_design]
