# port eco on the hold stage's routed database, in two sessions, as the eco round
# (flow/eco.tcl). the functional session puts every signal port's first cell (an
# input's load, an output's driver) at its pin and repairs on extracted parasitics;
# the shift session repairs hold with the shift sdc and routes the nets that either
# session changed. the clock ports stay as they are, since their trees are frozen.
set mode [expr {[info exists ::env(PORTS_MODE)] ? $::env(PORTS_MODE) : "func"}]
source flow/load.tcl
read_db [dict get {func build/flow/8_hold.odb shift build/flow/9_ports_func.odb} $mode]
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/obb_$mode.sdc
if {$mode eq "shift"} {
    shift_mode_cases
}

proc stamp {what} {
    puts "ports: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $what"
}

# cell and pin snapshots
# a net is changed if it no longer joins the same pins of the same cells, in the same
# places, as in the hold stage's database
set block [ord::get_db_block]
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
# the hold stage's extraction for every net, then placement estimates for the nets
# whose pins moved, whose wires the extraction no longer describes. nets that a
# repair adds or changes are estimated by the repair itself.
proc read_parasitics {nets} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner build/flow/8_hold.spef
    }
    set changed [changed_nets $nets]
    foreach net $changed {
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            error "ports: net [$net getName] not found for its estimate"
        }
        est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    stamp "parasitics: extraction, and estimates for [llength $changed] changed nets"
}

# legalization of moved, new and resized cells
# every other cell is locked for the legalizer and released after it. a moved cell keeps
# its name and master, so the moved ones are named in free.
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
        puts "ports: $message; placing again with a reach of 3000 sites and 500 rows"
        set failed [catch {detailed_placement -max_displacement {3000 500}} message]
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "ports: legalization failed: $message"
    }
}

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]

# distance of each port's first cell from its pin, in um; the stage stops if a cell is
# farther than the reach, or if a port no longer reaches the cell that was put there
set port_reach 5.0
proc port_cell_distances {port_cells} {
    global port_reach
    set block [ord::get_db_block]
    set far {}
    dict for {name inst_name} $port_cells {
        set bterm [$block findBTerm $name]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "ports: the cell $inst_name of $name is gone"
        }
        set reached 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getInst] getName] eq $inst_name} {
                set reached 1
            }
        }
        if {!$reached} {
            error "ports: $name no longer reaches $inst_name"
        }
        set box [$bterm getBBox]
        set cell [$inst getBBox]
        set dx [expr {max(0, [$cell xMin] - [$box xMax], [$box xMin] - [$cell xMax])}]
        set dy [expr {max(0, [$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax])}]
        lappend far [list [ord::dbu_to_microns [expr {$dx + $dy}]] $name $inst_name [[$inst getMaster] getName]]
    }
    set far [lsort -real -decreasing -index 0 $far]
    foreach entry [lrange $far 0 9] {
        puts [format "ports: %-20s %6.2f um from its pin (%s, %s)" [lindex $entry 1] [lindex $entry 0] \
            [lindex $entry 2] [lindex $entry 3]]
    }
    if {[lindex $far 0 0] > $port_reach} {
        error "ports: [lindex $far 0 1] has its cell [lindex $far 0 0] um from its pin, over $port_reach um"
    }
}

if {$mode eq "func"} {
    remove_fillers
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    read_parasitics $nets
    report_worst_slack -max
    report_worst_slack -min
    stamp "release database read"

    # the place of a port's cell
    # the pin's centre, pulled inside the core by the cell's size; the legalizer then
    # takes the nearest free site
    set core [$block getCoreArea]
    proc pin_place {bterm master} {
        global core
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        return [list $x $y]
    }
    proc put_at_pin {inst bterm} {
        lassign [pin_place $bterm [$inst getMaster]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    # a cell with one signal input and one output passes its port through unchanged
    proc is_buffer {master} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        return [expr {$inputs == 1 && $outputs == 1 && [string match {BUF*} [$master getName]]
            || $inputs == 1 && $outputs == 1 && [string match {HB*} [$master getName]]}]
    }

    # port cells
    # an input whose net reaches one buffer, or an output whose net is the buffer's
    # alone, has that buffer moved to the pin. an output that shares its net (the
    # constant outputs share one tie cell) gets its own copy of the driver at the pin,
    # and any other port a new buffer there.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set moved 0
    set added 0
    set port_cells [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL"} {
            error "ports: $name has no net"
        }
        if {[$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
            continue
        }
        if {[$net getSigType] ne "SIGNAL"} {
            error "ports: $name is on a [$net getSigType] net but is no clock source"
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            puts "ports: $name reaches no cell"
            continue
        }
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set driver ""
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set own [expr {[llength [$net getBTerms]] == 1 && [llength $iterms] == 1}]
        if {$own && [is_buffer [[[lindex $iterms 0] getInst] getMaster]]} {
            set inst [[lindex $iterms 0] getInst]
            if {[$inst getName] in [dict values $port_cells]} {
                error "ports: [$inst getName] is the first cell of two ports"
            }
            put_at_pin $inst $bterm
            incr moved
        } else {
            # a copy of a tie cell, or a new buffer
            if {$output && $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set master [[$driver getInst] getMaster]
            } else {
                set master $port_buffer
            }
            set inst [odb::dbInst_create $block $master port_cell_$added]
            set own_net [odb::dbNet_create $block port_net_$added]
            if {$output} {
                $bterm disconnect
                $bterm connect $own_net
                if {$master eq $port_buffer} {
                    [$inst findITerm A] connect $net
                    [$inst findITerm Y] connect $own_net
                } else {
                    [$inst findITerm [[$driver getMTerm] getName]] connect $own_net
                }
            } else {
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $own_net
                }
                [$inst findITerm A] connect $net
                [$inst findITerm Y] connect $own_net
            }
            put_at_pin $inst $bterm
            incr added
        }
        dict set port_cells $name [$inst getName]
    }
    global_connect
    stamp "$moved port cells moved to their pins, $added added there"
    set snapshot [open build/flow/9_ports_nets.tcl w]
    puts $snapshot [list set nets $nets]
    puts $snapshot [list set masters $masters]
    puts $snapshot [list set port_cells $port_cells]
    close $snapshot

    legalize_changed $masters [dict values $port_cells]
    port_cell_distances $port_cells
    stamp "legalization"

    read_parasitics $nets
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # sizing and repair
    # an input's buffer now drives the wire that the port once carried, and an output's
    # wire is driven by the cell ahead of its buffer: the inverter ahead of dma_tag[4]
    # then drove 12.2 fF at a slew of 190 ps, and the worst setup slack fell from 52.0
    # to 19.4 ps in this view in the first trial. slew and load first, with the eco
    # round's margins for nets that have only estimates until routed; then setup with a
    # margin of 45 ps, under the release's worst of 52.0 ps here, so that only paths
    # that the move made slower are repaired.
    repair_design -slew_margin 10 -cap_margin 10
    stamp "repair_design"
    # buffer removal is left out, since it would take port cells away from their pins
    repair_timing -setup -setup_margin 45 -repair_tns 100 -skip_buffer_removal
    stamp "setup repair"
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40
    set_dont_use $delay_cells
    stamp "hold repair"
    legalize_changed $masters
    port_cell_distances $port_cells
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    stamp "legalization"
    write_db build/flow/9_ports_func.odb
    exit
}

# shift-mode hold
source build/flow/9_ports_nets.tcl
read_parasitics $nets
report_worst_slack -min
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40
set_dont_use $delay_cells
legalize_changed $masters
port_cell_distances $port_cells
report_worst_slack -min
stamp "shift-mode hold repair and legalization"

# wires and guides
# only the changed nets lose their wires; a global route of a routed database routes
# only the nets without wires (flow/eco.tcl)
set changed 0
foreach net [changed_nets $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "ports: wires removed from $changed changed nets"
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route -congestion_iterations 100 -allow_congestion -verbose
stamp "global route"

# filler, ahead of the router (list: flow/settings.tcl)
filler_placement $fillers
check_placement -verbose
global_connect

detailed_route -output_drc build/flow/9_ports_route_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
stamp "detailed route, $markers drc markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
    write_db build/flow/9_ports_failed.odb
    error "ports: $markers drc markers or unrouted nets left"
}
# the database takes its name last, so that a session that stops after this point
# leaves no 9_ports.odb for make to take as done
write_db build/flow/9_ports_routed.odb
write_def build/flow/9_ports.def

# gds
set stream_def build/flow/9_ports.def
set stream_gds build/flow/9_ports.gds
source flow/stream.tcl

# the eco's own extraction, which the port wire check reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/9_ports.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/9_ports.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
file rename -force build/flow/9_ports_routed.odb build/flow/9_ports.odb
stamp done
