# route of an eco's changed nets with every other wire held, and the routed database
#
# a detailed route on a routed database rips up the neighbours of the nets that it
# routes, whatever their wire type: the port eco's route re-routed 252 clock nets that
# it had not changed, and the functional eco's first routed trial 175 clock nets and 386
# unchanged signal nets, and took over an hour (runs/13-functional-eco.rst). the route
# therefore runs in two scratch sessions read from the stage's def:
# - guides: every net that keeps its wires is made special, with its wires copied as
#   special wires, so that the global router routes only the nets without wires, and
#   their guides are written. (a detailed route in this session would check only shorts
#   against the special wires, not corner spacing, end-of-line or metal spacing: run 87.)
# - route: the def with the held nets' wiring marked FIXED (scripts/def_fixed.py). the
#   detailed router does not rip up a net whose wiring is FIXED, but loads it as an
#   ordinary net and checks every rule against it; it routes the nets without wires
#   along the guides of the first session.
# scripts/def_splice.py then puts the routed nets' wiring into the stage's def, and the
# load step reads that def into the stage's database.
#
# ECO_ROUTE_STEP guides: ECO_ROUTE_NAME_placed.def and _route_nets.txt in,
#                        ECO_ROUTE_NAME.guide and _routed_nets.txt out; a later attempt
#                        names its input def, the nets without wires and the nets to
#                        free in ECO_ROUTE_INPUT, ECO_ROUTE_NETS and ECO_ROUTE_FREE
#                route:  ECO_ROUTE_NAME_fixed.def, .guide and _routed_nets.txt in,
#                        ECO_ROUTE_NAME_routed.def out
#                check:  drt::check_drc on ECO_CHECK_DEF in the box ECO_CHECK_BOX
#                        (def units), report ECO_CHECK_OUT
#                load:   ECO_ROUTE_NAME.def in (spliced), ECO_ROUTE_NAME.odb, spef and,
#                        with ECO_ROUTE_GDS set, gds out, with func-mode reports
#                shift:  ECO_ROUTE_NAME.odb and spef in, shift-mode reports
set step $::env(ECO_ROUTE_STEP)
set name $::env(ECO_ROUTE_NAME)
set eco_name eco_route
source flow/load.tcl

proc read_layout {def} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram7_64x256.lef
    read_def $def
}

# the read-data register whose hold at FF the port eco took to 0.8 ps
# (runs/12-port-eco.rst): its hold path at FF and its clock pin's slew
proc report_read_data_register {} {
    set register {apb_rdata[2]$_SDFF_PN0_}
    report_checks -path_delay min -corner fast -to [get_pins $register/D] -format full_clock_expanded \
        -fields {slew cap}
    puts "eco_route: $register/CLK slew [get_property [get_pins $register/CLK] slew_max] ps,\
        the worse of the two corners"
}

if {$step eq "shift"} {
    read_db build/flow/$name.odb
    source flow/settings.tcl
    set ::clock_tree_built 1
    read_sdc constraints/obb_shift.sdc
    shift_mode_cases
    foreach corner {slow fast} {
        read_spef -corner $corner build/flow/$name.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap}
    report_read_data_register
    exit
}

# the router's own checker on a whole def, in which every net is an ordinary net again
# (scripts/drc_markers.py takes the markers that the route added). the def's grid of
# 0.57 um gives markers at the edges of its cells: on release 1.2's def, which sign-off
# passed, 282 in the box of run 82's markers, against 25 with a grid of 3 um.
if {$step eq "check"} {
    read_layout $::env(ECO_CHECK_DEF)
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    set die [$block getDieArea]
    set pitch [expr {3 * [$block getDbUnitsPerMicron]}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $pitch}] $pitch
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $pitch}] $pitch
    drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_OUT) -marker_name eco_check
    puts "eco_route: [clock format [clock seconds] -format %H:%M:%S -gmt 1] check of $::env(ECO_CHECK_DEF):\
        [[$block findMarkerCategory eco_check] getMarkerCount] markers"
    exit
}

if {$step eq "load"} {
    read_layout build/flow/$name.def
    # a def holds no global connection rules: without them the next round's filler
    # cells would join no supply net (run 76's sign-off, grid check), so the rules of
    # flow/pdn.tcl are set again and applied
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    source flow/settings.tcl
    set ::clock_tree_built 1
    read_sdc constraints/obb_func.sdc
    source flow/eco_steps.tcl
    write_db build/flow/${name}_load.odb
    if {[info exists ::env(ECO_ROUTE_GDS)]} {
        write_routed $name
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef build/flow/$name.spef
        foreach corner {slow fast} {
            read_spef -corner $corner build/flow/$name.spef
        }
        report_worst_slack -max
        report_worst_slack -min
        report_tns
        report_check_types -max_slew -max_capacitance -violators
    }
    report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap}
    report_read_data_register
    # the database takes its name last, so that a session that stops before this point
    # leaves no database for make to take as done
    file rename -force build/flow/${name}_load.odb build/flow/$name.odb
    exit
}

# route, in two sessions: guides, then the detailed route
proc input_file {variable default} {
    expr {[info exists ::env($variable)] ? $::env($variable) : $default}
}
proc read_list {path} {
    if {![file exists $path]} {
        return {}
    }
    set handle [open $path]
    set names [lsort -unique [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] {}]]
    close $handle
    return $names
}
set input_def [input_file ECO_ROUTE_INPUT build/flow/${name}_placed.def]
set nets_file [input_file ECO_ROUTE_NETS build/flow/${name}_route_nets.txt]
set free_file [input_file ECO_ROUTE_FREE build/flow/${name}_free_nets.txt]
# the nets that the route session routes: the changed nets, and the unchanged nets freed
# by an earlier attempt or around a pin without access point; the guides session writes it
set routed_file build/flow/${name}_routed_nets.txt
if {$step eq "guides"} {
    read_layout $input_def
} else {
    read_layout build/flow/${name}_fixed.def
}
source flow/settings.tcl
source flow/eco_steps.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# keep-out boxes that the stage names, as obstructions of this session only
# the shift session writes the stage's own boxes (the M6 strips beside the read-data
# clock leaf); the checks of later attempts append boxes around their markers
# (scripts/drc_markers.py). the first session of a round keeps a copy of the stage's own.
proc keep_out {{file keepout}} {
    global name block tech
    if {![file exists build/flow/${name}_keepout_stage.txt]} {
        file copy build/flow/${name}_keepout.txt build/flow/${name}_keepout_stage.txt
    }
    foreach line [read_list build/flow/${name}_${file}.txt] {
        lassign $line layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
        stamp "keep-out on $layer from ($x1, $y1) to ($x2, $y2)"
    }
}

# held wires
# each shape of a held net's wire becomes a special box of the same layer or via. the
# wire path iterator leaves out the patches that the router added for minimum area
# (RECT in the def, about 100,000 here), which are read from the def's text instead.
# the nets whose wiring scripts/def_fixed.py made FIXED (skip) keep it and are left out.
proc read_patches {def {skip {}}} {
    set patches [dict create]
    set handle [open $def]
    set in_nets 0
    set net_name {}
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS \d+ ;} $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            continue
        }
        if {[dict exists $skip $net_name]} {
            continue
        }
        if {[regexp {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
                -> layer x y x1 y1 x2 y2]} {
            dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        } elseif {[string first RECT $line] >= 0} {
            error "eco_route: unparsed patch: $line"
        }
    }
    close $handle
    return $patches
}

# a held net's wire as special wires; the number of shapes
proc hold_special {net patches} {
    global tech
    set wire [$net getWire]
    set shapes 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set special_wire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer x1 y1 x2 y2
            odb::dbSBox_create $special_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $shapes
}

# every patch read belongs to a net held as special wires
proc check_patches {patches} {
    global block
    dict for {net_name -} $patches {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || ![$net isSpecial]} {
            error "eco_route: patches of net $net_name not held"
        }
    }
}

if {$step eq "guides"} {
    # global route of the nets to route, with every other net held as special wires: a
    # global route of the def as it stands would route all 66,000 nets again (2 h 11 min
    # in run 87's trial)
    set to_route [dict create]
    foreach net_name [read_list $nets_file] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
            error "eco_route: net $net_name is missing or still routed"
        }
        dict set to_route $net_name 1
    }
    set free_names [read_list $free_file]
    # a pin that the detailed router found without access point (DRT-1231, listed by
    # flow/eco_route_loop.sh): the nets of every cell within 2 um of its cell are freed
    # too, as run 72 routed after such a stop
    foreach pin_name [read_list build/flow/${name}_clear_pins.txt] {
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name -
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco_route: cell $inst_name of pin $pin_name not found"
        }
        set box [$inst getBBox]
        set margin [expr {2 * [$block getDbUnitsPerMicron]}]
        set freed 0
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMin] >= [$box xMax] + $margin || [$near xMax] <= [$box xMin] - $margin
                    || [$near yMin] >= [$box yMax] + $margin || [$near yMax] <= [$box yMin] - $margin} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
                        && ![dict exists $to_route [$net getName]] && [$net getName] ni $free_names} {
                    lappend free_names [$net getName]
                    incr freed
                }
            }
        }
        stamp "pin $pin_name without access point: $freed nets around it freed"
    }
    foreach net_name $free_names {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $to_route $net_name]} {
            error "eco_route: net $net_name to free is missing, unrouted or changed"
        }
        odb::dbWire_destroy [$net getWire]
        dict set to_route $net_name 1
    }
    set handle [open $routed_file w]
    puts $handle [join [lsort [dict keys $to_route]] \n]
    close $handle

    set patches [read_patches $input_def]
    foreach net_name $free_names {
        dict unset patches $net_name
    }
    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        incr shapes [hold_special $net $patches]
        incr held
    }
    check_patches $patches
    stamp "$held nets held as special wires ($shapes shapes), [dict size $to_route] to route,\
        [llength $free_names] of them freed"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $to_route [$net getName]]
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco_route: net [$net getName] has no wires and is not in the list"
        }
    }
    keep_out
    if {[dict size $to_route] == 0} {
        error "eco_route: nothing to route"
    }
    set_global_routing_layer_adjustment M2 0.30
    set_global_routing_layer_adjustment M3-M7 0.20
    global_route -congestion_iterations 100 -verbose
    write_guides build/flow/${name}.guide
    stamp "global route, guides of [dict size $to_route] nets written"
    exit
}

# detailed route
# the def's held wiring near the guides is FIXED (scripts/def_fixed.py): the router does
# not rip it up but checks every rule against it. the held nets without wiring near the
# guides are held here as special wires, as in the guides session; the nets to route
# keep ROUTED, and those that the guides session freed lose their wires here too.
set to_route [dict create]
foreach net_name [read_list $routed_file] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco_route: net $net_name to route is missing"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set to_route $net_name 1
}
set near_nets [dict create]
set held_nets [dict create]
foreach net_name [read_list build/flow/${name}_near_nets.txt] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $to_route $net_name]} {
        error "eco_route: held net $net_name near the guides is missing, unrouted or to route"
    }
    dict set near_nets $net_name 1
    dict set held_nets $net_name [$net getSigType]
}
set patches [read_patches build/flow/${name}_fixed.def $near_nets]
set shapes 0
foreach net [$block getNets] {
    set net_name [$net getName]
    if {[$net isSpecial] || [dict exists $to_route $net_name] || [dict exists $near_nets $net_name]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr shapes [hold_special $net $patches]
        dict set held_nets $net_name [$net getSigType]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco_route: net $net_name has no wires and is not in the list"
    }
}
foreach net_name [dict keys $to_route] {
    dict unset patches $net_name
}
check_patches $patches
stamp "[dict size $held_nets] nets held, [dict size $near_nets] of them with FIXED wiring near the\
    guides, the rest as special wires ($shapes shapes); [dict size $to_route] to route"
# the boxes around markers serve only where the held wires are special: the router checks
# every rule against FIXED wiring. the stage's own boxes stay.
if {[dict size $near_nets] == 0} {
    keep_out
} else {
    keep_out keepout_stage
}
read_guides build/flow/${name}.guide
# a marker that the router cannot clear with its neighbours held stays through every
# later pass, so the route ends after 12 passes and the next attempt frees them
detailed_route -output_drc build/flow/${name}_route_drc.rpt -droute_end_iter 12 -verbose 1
set markers [drt::detailed_route_num_drvs]
stamp "detailed route, $markers drc markers"
if {$markers > 0} {
    # the held signal nets named in the markers are freed for the next attempt; clock
    # nets stay held
    set handle [open build/flow/${name}_route_drc.rpt]
    set report [read $handle]
    close $handle
    set freed {}
    # the report keeps the names' backslashes, which a tcl list would drop
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
        foreach source [regexp -all -inline {\S+} $sources] {
            regsub {^net:} $source {} source
            if {[dict exists $held_nets $source] && [dict get $held_nets $source] ne "CLOCK"
                    && $source ni $freed} {
                lappend freed $source
            }
        }
    }
    # markers that name no held signal net (a changed net against a held clock net, as in
    # run 79's second attempt) would come back unchanged in the next attempt, since the
    # route repeats exactly. the held signal nets with a shape within 1 um of such
    # markers are freed instead, so that the changed net can take another way.
    if {[llength $freed] == 0} {
        set margin [$block getDbUnitsPerMicron]
        set boxes {}
        foreach {- x1 y1 x2 y2} [regexp -all -inline \
                {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
            lappend boxes [list [expr {round($x1 * $margin) - $margin}] [expr {round($y1 * $margin) - $margin}] \
                [expr {round($x2 * $margin) + $margin}] [expr {round($y2 * $margin) + $margin}]]
        }
        if {[llength $boxes] != $markers} {
            error "eco_route: [llength $boxes] marker boxes read for $markers markers"
        }
        # a held net's shapes are its FIXED wire's if it has one, else its special wires
        proc overlaps {box boxes} {
            foreach marker $boxes {
                lassign $marker x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    return 1
                }
            }
            return 0
        }
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        dict for {net_name type} $held_nets {
            if {$type eq "CLOCK"} {
                continue
            }
            set net [$block findNet $net_name]
            set near 0
            if {[dict exists $near_nets $net_name]} {
                set iterator [odb::dbWirePathItr]
                $iterator begin [$net getWire]
                while {!$near && [$iterator getNextPath $path]} {
                    while {!$near && [$iterator getNextShape $path_shape]} {
                        set near [overlaps [odb::dbWirePathShape_shape_get $path_shape] $boxes]
                    }
                }
            } else {
                foreach special_wire [$net getSWires] {
                    foreach box [$special_wire getWires] {
                        if {[overlaps $box $boxes]} {
                            set near 1
                            break
                        }
                    }
                    if {$near} {
                        break
                    }
                }
            }
            if {$near} {
                lappend freed $net_name
            }
        }
        puts "eco_route: no held signal net in the markers, [llength $freed] held within 1 um of them"
    }
    if {[llength $freed]} {
        set handle [open $free_file a]
        puts $handle [join $freed \n]
        close $handle
        puts "eco_route: [llength $freed] held nets freed for the next attempt"
    }
    error "eco_route: $markers drc markers left"
}
write_def build/flow/${name}_routed.def
stamp done
