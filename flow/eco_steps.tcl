# steps of an eco on a routed database, sourced by the stage's script after its
# database and constraints are read. the stage sets eco_name (the prefix of its
# messages) before it sources this file.

proc stamp {what} {
    puts "$::eco_name: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $what"
}

# cell and pin snapshots
# a net is changed if it no longer joins the same pins of the same cells, in the same
# places, as in the start database
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

proc net_snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return $nets
}

proc master_snapshot {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc changed_nets {nets} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# parasitics
# the start database's extraction for every net, then placement estimates for the
# nets whose pins changed, which the extraction no longer describes
proc read_parasitics {spef nets} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set changed [changed_nets $nets]
    foreach net $changed {
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            error "$::eco_name: net [$net getName] not found for its estimate"
        }
        est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    stamp "parasitics: extraction, and estimates for [llength $changed] changed nets"
}

# legalization of new, moved and resized cells
# every other cell is locked for the legalizer and released after it. a moved cell
# keeps its name and master, so the moved ones are named in free.
proc legalize_changed {masters {free {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName] && $name ni $free} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    if {$failed} {
        puts "$::eco_name: $message; placing again with a reach of 3000 sites and 500 rows"
        set failed [catch {detailed_placement -max_displacement {3000 500}} message]
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "$::eco_name: legalization failed: $message"
    }
}

# detailed route
# a detailed route on a routed database can stop in an early pass on a pin of a cell
# that the eco left in place (DRT-1231, pin without access point), named only in the
# log that make writes through tee. a second route in the same session, after the
# wires around that pin were removed, ended with 3,741 markers that no pass reduced
# (runs/13-functional-eco.rst), so the stage stops instead and make runs the session
# again from its start, with the wires of that pin's net and of every net of the cells
# within 2 um of its cell removed ahead of the route.
proc reroute_near_pin {pin_name reach} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set centre [[$iterm getInst] getBBox]
    set reach [ord::microns_to_dbu $reach]
    set nets [dict create [[$iterm getNet] getName] 1]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] >= [$centre xMin] - $reach && [$box xMin] <= [$centre xMax] + $reach
                && [$box yMax] >= [$centre yMin] - $reach && [$box yMin] <= [$centre yMax] + $reach} {
            foreach other [$inst getITerms] {
                set net [$other getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    set removed 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    return $removed
}

proc route_changed {nets log drc_report {clear_pins {}}} {
    set block [ord::get_db_block]
    set changed 0
    foreach net [changed_nets $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
    puts "$::eco_name: wires removed from $changed changed nets"
    foreach pin_name $clear_pins {
        # the name keeps the log's escapes, which get_pins needs for the brackets
        set removed [reroute_near_pin $pin_name 2.0]
        puts "$::eco_name: wires of $removed nets around $pin_name removed"
    }

    # a global route of a routed database routes only the nets without wires
    set_global_routing_layer_adjustment M2 0.30
    set_global_routing_layer_adjustment M3-M7 0.20
    global_route -congestion_iterations 100 -allow_congestion -verbose
    stamp "global route"

    filler_placement $::fillers
    check_placement -verbose
    global_connect

    if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        flush stdout
        set handle [open $log]
        set text [read $handle]
        close $handle
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {[llength $pins]} {
            puts "$::eco_name: detailed route stopped on [lindex $pins end]"
        }
        error "$::eco_name: detailed route stopped: $message"
    }
    set markers [drt::detailed_route_num_drvs]
    stamp "detailed route, $markers drc markers"
    return $markers
}

# outputs of a routed stage: def, gds, and the stage's own extraction, which the
# stage's own checks read
proc write_routed {name} {
    write_def build/flow/$name.def
    set ::stream_def build/flow/$name.def
    set ::stream_gds build/flow/$name.gds
    uplevel #0 source flow/stream.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef build/flow/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner build/flow/$name.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
