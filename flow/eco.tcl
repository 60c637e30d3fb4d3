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

# cell and pin snapshot
# a net keeps its wires only if it joins the same pins of the same cells, in the same
# places, after the repair
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets [$net getName] [net_pins $net]
    }
}

# repair
# slew and load first: the first routed database had 2,856 pins over the slew limit
# at the slow corner, on nets that placement repaired on wire-load estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $delay_cells

# legalization of new and resized cells
# every other cell is locked for the legalizer and released after it
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# a new buffer that finds no free site among the locked cells is placed with every
# cell free to move, at the cost of rerouting the nets of the cells that move
if {[catch {detailed_placement} message]} {
    puts "eco: $message, placing again with every cell free"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement -max_displacement {2000 400}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of changed nets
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
puts "eco: wires removed from $changed nets"
global_route -end_incremental -congestion_report_file build/flow/7_congestion.rpt

# filler, ahead of the router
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
detailed_route \
    -output_drc build/flow/7_route_drc.rpt \
    -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "eco: $markers drc markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
    write_db build/flow/7_eco_failed.odb
    error "eco: $markers drc markers or unrouted nets left"
}
write_db build/flow/7_eco.odb
write_def build/flow/7_eco.def

# gds
set stream_def build/flow/7_eco.def
set stream_gds build/flow/7_eco.gds
source flow/stream.tcl

# timing after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/7_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/7_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
