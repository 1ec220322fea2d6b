source [file join [file dirname [info script]] setup.tcl]

# A base kept as its DEF alone is read back into a database for the stages that open one.
read_def $::env(BASE_DEF)
write_db $out_dir/final.odb
