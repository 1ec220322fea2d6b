# wire values
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# barred cells
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
