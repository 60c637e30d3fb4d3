# cells kept out of repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}]

# routing layers and wire estimates
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# legalization
# a buffer that repair_design or the tree builder put on a long wire over a macro can
# find no site within the default reach of 500 sites and 100 rows (DPL-0036: wire4363
# in the placement of commit 3f330c8, and a root buffer of the apb read-data clock's
# tree in a tree built from an earlier placement); the reach then grows
proc legalize {} {
    if {[catch {detailed_placement} message]} {
        puts "legalize: $message; placing again with a reach of 3000 sites and 500 rows"
        detailed_placement -max_displacement {3000 500}
    }
}
