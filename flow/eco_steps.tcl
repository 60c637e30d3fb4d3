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
# the boxes of a net's wire segments on one layer, each as {x1 y1 x2 y2}
proc wire_boxes {net layer} {
    set boxes {}
    if {[$net getWire] eq "NULL"} {
        return $boxes
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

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
    # the clock tree's M2 wires block the sites under them while the cells are placed:
    # the scan register's input pin is on M2, and the route holds the clock wires, so a
    # register placed under one would short it with no marker (run 81, def_shorts.py)
    set blockages {}
    if {[info exists ::eco_clock_keepout] && $::eco_clock_keepout} {
        set block [ord::get_db_block]
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                foreach box [wire_boxes $net M2] {
                    lappend blockages [odb::dbBlockage_create $block {*}$box]
                }
            }
        }
        puts "$::eco_name: [llength $blockages] clock wires on M2 kept free of placed cells"
    }
    set failed [catch {detailed_placement} message]
    if {$failed} {
        puts "$::eco_name: $message; placing again with a reach of 3000 sites and 500 rows"
        set failed [catch {detailed_placement -max_displacement {3000 500}} message]
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "$::eco_name: legalization failed: $message"
    }
}

# the changed nets, unrouted
# the stage's database keeps every other net's wires. the changed nets (and the extra
# nets named) lose theirs, the filler goes back, and the database is written as a def,
# from which flow/eco_route.tcl routes the nets named in the list beside it.
proc write_unrouted {nets name {extra {}}} {
    set block [ord::get_db_block]
    set changed [changed_nets $nets]
    foreach net_name $extra {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "$::eco_name: no net $net_name to route again"
        }
        if {$net ni $changed} {
            lappend changed $net
        }
    }
    set listing [open build/flow/${name}_route_nets.txt w]
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $listing [$net getName]
    }
    close $listing
    puts "$::eco_name: [llength $changed] nets to route, [llength $extra] of them unchanged"
    filler_placement $::fillers
    check_placement -verbose
    global_connect
    write_def build/flow/${name}_placed.def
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
