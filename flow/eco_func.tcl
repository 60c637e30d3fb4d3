# functional eco on release 1.2's routed database (the port eco's), in two rounds of
# three sessions. in the first round the functional session applies the patch that
# scripts/eco_patch.py derived from the patched rtl's synthesis, places the new cells
# near what they connect to with every other cell locked, and repairs on the start
# database's extraction with estimates for the changed nets; the shift session repairs
# hold with the shift sdc and writes the database with the changed nets unrouted, which
# flow/eco_route.tcl routes with every other wire held. the second round repairs both
# modes again on the first round's own extraction and routes what it changed.
set mode [expr {[info exists ::env(ECO_FUNC_MODE)] ? $::env(ECO_FUNC_MODE) : "func"}]
set round [expr {[info exists ::env(ECO_FUNC_ROUND)] ? $::env(ECO_FUNC_ROUND) : 1}]
set name 10_func_r$round
set start [dict get {1 9_ports 2 10_func_r1} $round]
source flow/load.tcl
read_db [expr {$mode eq "func" ? "build/flow/$start.odb" : "build/flow/${name}_func.odb"}]
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/obb_$mode.sdc
if {$mode eq "shift"} {
    shift_mode_cases
}
set eco_name eco_func
set eco_clock_keepout 1
source flow/eco_steps.tcl

set block [ord::get_db_block]
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]

if {$mode eq "func"} {
    remove_fillers
    set nets [net_snapshot]
    set masters [master_snapshot]
    read_parasitics build/flow/$start.spef $nets
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    stamp "$start read"
}

if {$mode eq "func" && $round == 1} {
    # patch
    # new nets and cells, their connections, the rewired register inputs, and each new
    # register ahead of a register of its domain's chain, on that register's scan enable
    source build/eco/patch.tcl
    set db [ord::get_db]
    set dropped_loads {}
    foreach operation $eco_operations {
        switch [lindex $operation 0] {
            net {
                odb::dbNet_create $block [lindex $operation 1]
            }
            cell {
                lassign $operation - cell_name master_name
                set master [$db findMaster $master_name]
                if {$master eq "NULL" || [$block findInst $cell_name] ne "NULL"} {
                    error "eco_func: cannot add $cell_name ($master_name)"
                }
                odb::dbInst_create $block $master $cell_name
            }
            connect {
                lassign $operation - cell_name pin net_name
                set iterm [[$block findInst $cell_name] findITerm $pin]
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "eco_func: no net $net_name for $cell_name/$pin"
                }
                if {[$iterm getNet] ne "NULL"} {
                    lappend dropped_loads [$iterm getNet]
                    $iterm disconnect
                }
                $iterm connect $net
            }
            scan_before {
                lassign $operation - cell_name member_name
                set flop [$block findInst $cell_name]
                set member [$block findInst $member_name]
                set scan_input [$member findITerm SI]
                set previous [$scan_input getNet]
                [$flop findITerm SI] connect $previous
                [$flop findITerm SE] connect [[$member findITerm SE] getNet]
                $scan_input disconnect
                $scan_input connect [[$flop findITerm QN] getNet]
            }
            default {
                error "eco_func: unknown patch operation $operation"
            }
        }
    }

    # dead logic
    # the cone that fed a rewired register's input goes where nothing else reads it
    set removed {}
    set seeds $dropped_loads
    while {[llength $seeds]} {
        set next {}
        foreach net $seeds {
            if {[llength [$net getBTerms]]} {
                continue
            }
            set driver ""
            set read 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[$iterm isInputSignal]} {
                    set read 1
                }
            }
            if {$read || $driver eq ""} {
                continue
            }
            set master [$driver getMaster]
            if {[$master isBlock] || [string match {SDFH*} [$master getName]] || [string match {ICG*} [$master getName]]} {
                continue
            }
            set live 0
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set live 1
                }
            }
            if {$live} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
            lappend removed [list [$driver getName] [$master getName]]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        set seeds [lsort -unique $next]
    }
    set listing [open build/eco/removed.txt w]
    foreach entry $removed {
        puts $listing [join $entry "\t"]
    }
    close $listing
    stamp "patch applied: [llength $removed] cells of the old logic removed"

    # places from the patch, then the nearest free sites
    foreach entry $eco_places {
        lassign $entry cell_name x y
        set inst [$block findInst $cell_name]
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    # the first routed trial packed the new cells into the free sites nearest their
    # places and left 3,741 markers there, most of them shorts between new and kept
    # wires, since a global route of a routed database counts no demand for the kept
    # wires. the new cells are legalized with six free sites on each side.
    set new_cells [lmap entry $eco_places {sta::find_instance [lindex $entry 0]}]
    set_placement_padding -instances $new_cells -left 6 -right 6
    global_connect
    legalize_changed $masters
    set_placement_padding -instances $new_cells -left 0 -right 0
    stamp "legalization"

    read_parasitics build/flow/$start.spef $nets
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

if {$mode eq "func"} {
    # repair
    # slew and load first, with margins for the changed nets, which have only estimates
    # until routed. hold to 5 ps in both modes, which also serves the read-data register
    # whose hold the port eco left at 0.8 ps. the second round repairs what the first
    # round's route left, on its extraction.
    repair_design -slew_margin 10 -cap_margin 10
    stamp "repair_design"
    # buffer removal is left out, so that the cells removed are the patch's alone
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
    stamp "setup repair"
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40
    set_dont_use $delay_cells
    stamp "hold repair"
    legalize_changed $masters
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    stamp "legalization"
    set snapshot [open build/flow/${name}_nets.tcl w]
    puts $snapshot [list set nets $nets]
    puts $snapshot [list set masters $masters]
    close $snapshot
    write_db build/flow/${name}_func.odb
    exit
}

# shift-mode hold
source build/flow/${name}_nets.tcl
read_parasitics build/flow/$start.spef $nets
report_worst_slack -min
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40
set_dont_use $delay_cells
legalize_changed $masters
report_worst_slack -min
stamp "shift-mode hold repair and legalization"

# coupling onto the read-data clock leaf
# the port eco's repair put net20987, a buffer pair on apb_wdata[29], on the m6 track
# beside the read-data clock leaf for 72 um: 8.4 fF of coupling at TT, which raised the
# leaf's slew at apb_rdata[2] from 39.9 to 58.0 ps and took its hold at FF from 5.0 to
# 0.8 ps (runs/12-port-eco.rst). the first round routes the net again, and the route
# keeps the two m6 tracks on each side of the leaf's m6 wires free of the nets that it
# routes (an obstruction of the route's scratch session only).
set keepout [open build/flow/${name}_keepout.txt w]
if {$round == 1} {
    set leaf [$block findNet clknet_2_0_0_u_control.u_regs.rdata_clk]
    set band [expr {2 * [[[ord::get_db_tech] findLayer M6] getPitch]}]
    foreach box [wire_boxes $leaf M6] {
        lassign $box x1 y1 x2 y2
        puts $keepout [list M6 $x1 $y2 $x2 [expr {$y2 + $band}]]
        puts $keepout [list M6 $x1 [expr {$y1 - $band}] $x2 $y1]
    }
}
close $keepout
write_unrouted $nets $name [expr {$round == 1 ? {net20987} : {}}]
stamp done
