source flow/load.tcl
read_db build/flow/4_cts.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/obb_func.sdc

# legalization and a new global route
# a global route takes about a minute here. the incremental one crashed in the
# legalizer on nets that the hold repair made without it (grt::GlobalRouter::addDirtyNet).
proc legalize_routed {report} {
    legalize
    global_route -congestion_iterations 100 -congestion_report_file build/flow/$report.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}

# global route
# the reserved m7 tracks are absent from the track grid and covered by obstructions,
# so the router never sees them
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route -congestion_iterations 100 \
    -congestion_report_file build/flow/5_congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# scan_en hold
# the shift mode times scan_en against the core clock, and its session cannot be
# opened here, so its hold check joins this session (no setup: the shift clock is ten
# times slower)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# scan_en tree
# the tree reaches some 13,000 loads. repair on global-route parasitics spent over ten
# minutes on it in earlier runs, so its nets are kept out of slew and setup repair.
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
            lappend nets {*}[buffer_tree [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $nets
}

# repair on global-route parasitics
# the longest wire that a buffer may drive keeps the wire's own slew, 1.1 r c l^2 on
# m2 and m3 (41 ohm and 0.17 ff a micron), within half the 320 ps limit at the slow
# corner. while the global route is live, each hold buffer makes the router count the
# whole design's overflow again (9,215 endpoints were not done after 25 minutes in run 19), so
# the global-route parasitics are written out and read back as fixed values for the
# hold repair, and only the nets that it changes fall back to placement estimates.
# slew is repaired with a 20% margin, because the next global route can lengthen a
# net (in a trial of this stage, write-data nets that the repair had left read up to
# 407 ps after the legalization's route). the hold repair keeps 20 ps of setup slack,
# so that no hold buffer costs setup at the slow corner once the design is
# extracted. the second pass takes up what the legalizer and the new route moved.
proc repair_routed {pass} {
    set tree [buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet]]
    foreach net $tree {
        $net setDoNotTouch 1
    }
    puts "route: [llength $tree] nets of the scan_en tree kept out of slew and setup repair"
    repair_design -max_wire_length 145 -slew_margin 20
    repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 5
    foreach net $tree {
        $net setDoNotTouch 0
    }

    estimate_parasitics -global_routing -spef_file build/flow/5_grt.spef
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner build/flow/5_grt_$corner.spef
    }
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 40
    set_dont_use $delay_cells
    legalize_routed 5_congestion_$pass
}
repair_routed 1
repair_routed 2

report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
report_design_area

# filler
# decaps and filler go in before detailed routing, so that the router sees their
# metal (list: flow/settings.tcl)
filler_placement $fillers
check_placement -verbose
global_connect

# detailed route
# the technology lef has no antenna rules, so there is nothing for repair_antennas
write_db build/flow/5_grt.odb
if {[info exists ::env(ROUTE_STOP_AT_GLOBAL)]} {
    exit
}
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
