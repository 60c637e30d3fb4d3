# second eco round, on the first round's routed database and its own extraction.
# the first round repaired on the parasitics of the finish stage's routing and then
# routed the whole design anew, and the new wires broke what the repair had met
# (setup -315 ps, hold -70 ps at the first round's own extraction). this round keeps
# every wire whose net is unchanged, and routes only the nets that the repair touched.
source flow/load.tcl
read_db build/flow/7_eco.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/obb_func.sdc

# extracted parasitics of the first round, written by it after its database
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/7_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

set eco_name 8_eco
set eco_clone_prefix eco2_clock_clone
set eco_setup_options {-repair_tns 100}
set eco_part repair
source flow/eco_steps.tcl

# wires and guides
# only the changed nets lose their wires. a global route of a routed database routes
# only the nets without wires ('Routed nets: 0' when none is missing), so a fresh
# global route, not the incremental one that stalled, gives the guides of the changed
# nets. it counts no demand for the kept wires; the detailed router settles that.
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

# pins that stopped the detailed router of an earlier run of this round with DRT-1231
# (flow/eco_steps.tcl): the nets around them are routed anew from the start
foreach pin_name {{u_back.u_page_reader.capture_data\[1442\]$_DFF_P_/D}} {
    puts "eco: wires of [reroute_near_pin $pin_name 2.0] nets near $pin_name removed"
}
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route -congestion_iterations 100 -allow_congestion -verbose
stamp "global route"

set eco_part route
source flow/eco_steps.tcl
