source flow/load.tcl
read_db build/flow/4_cts.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/obb_func.sdc

# global route
# the reserved m7 tracks are absent from the track grid and covered by obstructions,
# so the router never sees them
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route -congestion_iterations 100 \
    -congestion_report_file build/flow/5_congestion.rpt \
    -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# setup repair
# slew and load were repaired at placement and after the tree. repair_design on
# global-route parasitics ran for over ten minutes without a result, so only timing
# is repaired here, with a margin for what extraction adds.
global_route -start_incremental
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 5
legalize
global_route -end_incremental -congestion_report_file build/flow/5_congestion_repair.rpt

# hold repair
# inside the incremental session every hold buffer made the router count the whole
# design's overflow again (updateDirtyRoutes, getOverflow3D), and 9,215 endpoints at
# a 20 ps margin were not done after 25 minutes. hold is repaired on placement
# parasitics instead, on which it read up to 39 ps better than on global-route ones,
# and the design is routed globally again.
estimate_parasitics -placement
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
set_dont_use $delay_cells
legalize
global_route -congestion_iterations 100 \
    -congestion_report_file build/flow/5_congestion_hold.rpt \
    -verbose

# setup repair after the hold buffers
# setup read -89.2 ps at global route after the 8,449 hold buffers
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 5
legalize
global_route -end_incremental -congestion_report_file build/flow/5_congestion_setup.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# filler
# decaps and filler go in before detailed routing, so that the router sees their
# metal. each threshold flavour needs its own, since a row's implant must not break.
set fillers {}
foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# detailed route
# the technology lef has no antenna rules, so there is nothing for repair_antennas
write_db build/flow/5_grt.odb
detailed_route \
    -output_drc build/flow/5_route_drc.rpt \
    -verbose 1

# a database with markers or open nets is kept under another name, so that make
# never takes it for a finished stage
set markers [drt::detailed_route_num_drvs]
puts "route: $markers drc markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
    write_db build/flow/5_route_failed.odb
    error "route: $markers drc markers or unrouted nets left"
}
write_db build/flow/5_route.odb
