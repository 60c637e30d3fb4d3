# cells kept out of repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}]

# routing layers and wire estimates
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
