source flow/load.tcl
read_db build/flow/6_final.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/obb_func.sdc

# extracted parasitics
# the views' spef is read rather than extracted here, because extraction drops the
# router's patches from the database that this stage writes back
foreach corner {slow fast} {
    read_spef -corner $corner build/views/obb_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

set eco_name 7_eco
set eco_clone_prefix eco_clock_clone
set eco_setup_options {-repair_tns 20 -max_passes 5}
set eco_part repair
source flow/eco_steps.tcl

# wires and guides
# the incremental global route of the changed nets stalled in its maze passes, single-
# threaded: over 30 minutes in one run, and two more were stopped after about 6
# and 9 minutes with no iteration reported. the router counts the kept wires of the
# other nets as no demand at all (a global route of the routed database read
# 'Routed nets: 0' and no usage), so its guides for the changed nets ignore them. the
# round therefore routes the whole design again from its placement, as the route
# stage does, with the same layer adjustments.
set changed 0
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
        incr changed
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "eco: $changed nets changed; wires removed from all $cleared routed nets"
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route -congestion_iterations 100 \
    -congestion_report_file build/flow/7_congestion.rpt \
    -verbose
stamp "global route"

set eco_part route
source flow/eco_steps.tcl
