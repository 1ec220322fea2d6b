# A timing model of one mode at one corner. Each is written in a session of its own, since with several
# corners loaded the fast model takes the slow corner's delays.
set ::env(VIEW_CORNERS) $::env(VIEW_CORNER)
source [file join [file dirname [info script]] views_setup.tcl]
set mode $::env(VIEW_MODE)

# The constraints come without input drivers, which the model would otherwise count into every arc.
read_sdc $::env(VIEW_SDC)

set name cme_engine_${mode}_[string tolower $corner]
write_timing_model -library_name $name $out_dir/views/$name.lib
