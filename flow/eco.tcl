# eco round on the finish stage's routed database and the hand-off views' extracted
# parasitics. every wire whose net is unchanged is kept, and only the nets that the
# repair touched are routed. an earlier first round routed the whole design anew after
# its repair, and the new wires broke what the repair had met (setup -315 ps, hold
# -70 ps at its own extraction, runs/06-eco-rounds.rst); keeping the wires needed a
# second round to undo that, which this single round avoids.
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
set eco_setup_options {-repair_tns 100}
set eco_part repair
source flow/eco_steps.tcl

# wires and guides
# only the changed nets lose their wires. a global route of a routed database routes
# only the nets without wires ('Routed nets: 0' when none is missing), so a fresh
# global route gives the guides of the changed nets. it counts no demand for the kept
# wires; the detailed router settles that. the incremental global route
# (global_route -start_incremental, -end_incremental) stalled in its maze passes in
# three runs on a routed database and is not used.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "eco: wires removed from $changed changed nets"
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route -congestion_iterations 100 -allow_congestion -verbose
stamp "global route"

set eco_part route
source flow/eco_steps.tcl
