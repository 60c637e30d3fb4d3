# steps of an eco round (flow/eco.tcl). the round reads its database, constraints
# and extracted parasitics, sets eco_name (its output name),
# eco_clone_prefix and eco_setup_options, and sources this file twice: with
# eco_part "repair" for the snapshot, the clock-leaf clones, the repair and the
# legalization, and with eco_part "route", once it has removed wires and run the
# global route, for filler, detailed route, gds and the round's own extraction.

if {$eco_part eq "repair"} {

# progress stamps, so that the log shows where the time goes
proc stamp {what} {
    puts "eco: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $what"
}
stamp "parasitics read"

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

# clock leaves with a far sink
# a leaf net that reaches one far register or clock gate gives its pins up to 154 ps of
# slew at the slow corner, against the specification's 60 ps at the typical one (the
# two corners differ little on such wire-bound slews). the farthest sink over the
# limit, with the sinks within 20 um of it, moves to a clone of the leaf buffer placed
# among them and fed from the same parent net, so that they keep their tree level.
set clock_slew_limit 55
set clock_cluster [ord::microns_to_dbu 20]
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
proc distance {a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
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
    set source [$driver getInst]
    set parent [[$source findITerm A] getNet]
    set clone [odb::dbInst_create $block [$source getMaster] ${::eco_clone_prefix}_$clones]
    set output [odb::dbNet_create $block ${::eco_clone_prefix}_${clones}_net]
    $output setSigType CLOCK
    [$clone findITerm A] connect $parent
    [$clone findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $moved {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $iterm disconnect
        $iterm connect $output
    }
    set names [lmap iterm $moved {[$iterm getInst] getName}]
    puts "eco: [llength $moved] of [llength $loads] sinks of $net_name moved to [$clone getName]: $names"
    $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $clone setPlacementStatus PLACED
    incr clones
}
global_connect
stamp "$clones clock leaf buffers cloned"

# repair
# slew and load first, with margins for the new nets, which have only estimates until
# they are routed. the round gives its setup repair options in eco_setup_options.
repair_design -slew_margin 10 -cap_margin 10
stamp "repair_design"
repair_timing -setup -setup_margin 5 {*}$eco_setup_options
stamp "setup repair"
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $delay_cells
stamp "hold repair"

# legalization of new and resized cells
# every other cell is locked for the legalizer and released after it. a buffer that
# repair_design put on a long wire over a macro finds no site within the default
# reach, so the reach grows before any other cell is freed.
set locked {}
foreach inst [$block getInsts] {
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
stamp "legalization"

set eco_log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "build/flow/${eco_name}.log"}]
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
} else {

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
# an earlier second round stopped 50 minutes in, in the router's third pass:
#   [ERROR DRT-1231] Pin u_back.u_page_reader.capture_data\[1442\]$_DFF_P_/D does not
#   have access point
# on a pin of a register that the round left in place. the error names the pin only
# in the log, which make writes through tee to build/flow/ROUND.log (ECO_LOG). the
# wires of that pin's net and of every net of the cells within 2 um of its cell are
# removed, those nets get guides, and the router runs again, three times at most.
set attempt 0
while {[catch {detailed_route -output_drc build/flow/${eco_name}_route_drc.rpt -verbose 1} message]} {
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
    write_db build/flow/${eco_name}_failed.odb
    error "eco: $markers drc markers or unrouted nets left"
}
write_db build/flow/$eco_name.odb
write_def build/flow/$eco_name.def

# gds
set stream_def build/flow/$eco_name.def
set stream_gds build/flow/$eco_name.gds
source flow/stream.tcl

# timing after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/$eco_name.spef
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/$eco_name.spef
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
}
