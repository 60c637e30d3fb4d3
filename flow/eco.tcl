# eco round on the finish stage's routed database, in two sessions. the functional
# session repairs clock leaves, slew, setup and hold on the hand-off views' extracted
# parasitics. the shift session repairs hold with the shift sdc, which cannot join the
# first session because openSTA can neither replace nor unset a port delay with a
# reference pin, and then routes the nets that either session changed. every other
# net keeps its wires: an earlier round that routed the whole design anew after its
# repair broke what the repair had met (setup -315 ps, runs/06-eco-rounds.rst).
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
source flow/load.tcl
read_db [dict get {func build/flow/6_final.odb shift build/flow/7_eco_func.odb} $mode]
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/obb_$mode.sdc
if {$mode eq "shift"} {
    shift_mode_cases
}

# progress stamps
proc stamp {what} {
    puts "eco: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $what"
}

# extracted parasitics
# the views' spef is read rather than extracted here, because extraction drops the
# router's patches from the database that this stage writes back. the nets that a
# repair or a clone adds or changes fall back to placement estimates: with none, run
# 26's round saw them as bare pins, met setup on a broadcast that a slew buffer had
# split (-8.6 ps once routed) and missed the skew that two clock clones put on their
# parent net (hold -4.7 ps at FF on the apb read registers). the clones are made in
# the database, so the parasitics are read again after them.
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner build/views/obb_$corner.spef
    }
}
read_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
stamp "parasitics read"

# cell and pin snapshots
# a net keeps its wires only if it joins the same pins of the same cells, in the same
# places, as in the finish stage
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
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# legalization of new and resized cells
# every other cell is locked for the legalizer and released after it. a buffer that
# repair_design put on a long wire over a macro finds no site within the default
# reach, so the reach grows before any other cell is freed.
proc legalize_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set placed 0
    foreach reach {{500 100} {3000 500}} {
        if {![catch {detailed_placement -max_displacement $reach} message]} {
            set placed 1
            break
        }
        puts "eco: $message with a reach of $reach sites and rows"
    }
    # last resort: every cell free to move, at the cost of rerouting the nets of the
    # cells that move
    if {!$placed} {
        puts "eco: placing again with every cell free"
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set locked {}
        detailed_placement -max_displacement {2000 400}
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]

# hold endpoints that the repair leaves
# repair_timing -hold leaves some endpoints within its margin (RSZ-0064): in run 39
# the first registers of two chains behind their scan port buffers, at -10.97 ps at FF.
# each such pin gets a delay cell of its own, once a round, while its setup slack at
# the slow corner keeps 100 ps.
proc hold_leftovers {margin} {
    set inserted 0
    for {set round 0} {$round < 3} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
                -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[$pin is_top_level_port]} {
                puts "eco: hold at port [get_full_name $pin] left to the repair"
            } elseif {[get_property $pin slack_max] < 100} {
                puts "eco: hold at [get_full_name $pin] left, its setup slack is under 100 ps"
            } else {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            break
        }
        foreach pin $pins {
            set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
                -location [lmap value $location {ord::dbu_to_microns $value}] \
                -buffer_name eco_hold_$::eco_hold_cells -net_name eco_hold_net_$::eco_hold_cells
            incr ::eco_hold_cells
            incr inserted
        }
    }
    puts "eco: $inserted delay cells on hold endpoints that the repair left"
    report_worst_slack -min
}
set eco_hold_cells 0
set clock_slew_limit 55
proc clock_sinks_over {limit} {
    set over [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend over [[$iterm getNet] getName] [list $iterm $slew]
        }
    }
    return $over
}

if {$mode eq "func"} {
    remove_fillers
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    set snapshot [open build/flow/7_eco_nets.tcl w]
    puts $snapshot [list set nets $nets]
    close $snapshot

    # clock leaves with a far sink
    # the clock tree stage clones leaves for sinks far from their buffer, so this is a
    # last step for what routing made of them. the farthest sink over 55 ps at the slow
    # corner, with the sinks within 20 um of it, moves to a clone of its leaf.
    set clock_cluster [ord::microns_to_dbu 20]
    set clones 0
    dict for {net_name sinks} [clock_sinks_over $clock_slew_limit] {
        set net [$block findNet $net_name]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts "eco: clock net $net_name has no buffer driver, left as it is"
            continue
        }
        set far ""
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            if {$far eq "" || [distance $iterm $driver] > [distance $far $driver]} {
                set far $iterm
            }
        }
        set moved {}
        foreach iterm $loads {
            if {[distance $iterm $far] <= $clock_cluster} {
                lappend moved $iterm
            }
        }
        if {[llength $moved] == [llength $loads]} {
            set moved [list $far]
        }
        clone_leaf $net $moved eco_clock_clone_$clones
        incr clones
    }
    global_connect
    read_parasitics
    stamp "$clones clock leaf buffers cloned"

    # clock gates with a late enable
    # a gate's setup time falls with its threshold voltage, and the repair does not
    # resize the gate at the end of a path: the ingress gate's enable from agg_tvalid
    # gained 21 ps at SS with the SL flavour in place of R in a trial. a gate whose
    # enable misses setup takes the SL flavour of its own size.
    foreach pin [get_pins */ENA] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property $pin slack_max] < 0 && [regsub {_[LR]$} $master _SL faster]} {
            replace_cell $cell [lindex [get_lib_cells */$faster] 0]
            puts "eco: [get_full_name $cell] from $master to $faster"
        }
    }

    # repair
    # slew and load first, with margins for the new nets, which have only estimates
    # until they are routed
    repair_design -slew_margin 10 -cap_margin 10
    stamp "repair_design"
    repair_timing -setup -setup_margin 10 -repair_tns 100
    stamp "setup repair"
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40
    set_dont_use $delay_cells
    hold_leftovers 5
    stamp "hold repair"

    legalize_changed $masters
    stamp "legalization"
    write_db build/flow/7_eco_func.odb
    exit
}

# shift-mode hold
source build/flow/7_eco_nets.tcl
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40
set_dont_use $delay_cells
set eco_hold_cells 1000
hold_leftovers 5
legalize_changed $masters
stamp "shift-mode hold repair and legalization"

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

# filler, ahead of the router (list: flow/settings.tcl)
filler_placement $fillers
check_placement -verbose
global_connect

# detailed route
# a detailed route of an earlier round stopped 50 minutes in, in the router's third
# pass, on a pin of a register that the round left in place:
#   [ERROR DRT-1231] Pin u_back.u_page_reader.capture_data\[1442\]$_DFF_P_/D does not
#   have access point
# the error names the pin only in the log, which make writes through tee (ECO_LOG).
# the wires of that pin's net and of every net of the cells within 2 um of its cell
# are removed, those nets get guides, and the router runs again, three times at most.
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
set eco_log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "build/flow/7_eco.log"}]
set attempt 0
while {[catch {detailed_route -output_drc build/flow/7_eco_route_drc.rpt -verbose 1} message]} {
    flush stdout
    incr attempt
    set log [open $eco_log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || [llength $pins] == 0} {
        error "eco: detailed route stopped: $message"
    }
    # the name keeps the log's escapes, which get_pins needs for the brackets
    set pin_name [lindex $pins end]
    set removed [reroute_near_pin $pin_name 2.0]
    stamp "detailed route stopped on $pin_name; wires of $removed nets removed, routing again"
    global_route -congestion_iterations 100 -allow_congestion -verbose
}
set markers [drt::detailed_route_num_drvs]
stamp "detailed route, $markers drc markers"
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

# timing after the round, in the shift mode (sign-off judges both)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/7_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/7_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
set over 0
dict for {net_name sinks} [clock_sinks_over $clock_slew_limit] {
    incr over [llength $sinks]
}
report_check_types -max_slew -max_capacitance -violators
stamp "done: $over clock pins over $clock_slew_limit ps at the slow corner"
