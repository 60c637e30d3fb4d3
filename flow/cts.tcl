# make runs this script twice, in the functional mode and then with CTS_MODE=shift.
# both sdc files give their port budgets reference pins once the tree exists, and
# openSTA can neither replace nor unset such a delay, so each mode gets a session.
set mode [expr {[info exists ::env(CTS_MODE)] ? $::env(CTS_MODE) : "func"}]
source flow/load.tcl

if {$mode eq "func"} {
    read_db build/flow/3_place.odb
    source flow/settings.tcl
    read_sdc constraints/obb_func.sdc

    # clock tree
    # one tree for clk and one below u_pclk_mux, each page's two macros behind their
    # own gate. buffers are characterized at the slow corner, the first one loaded.
    # BUFx8 leaves in the page channels gave up to 100 ps of clock-pin slew at the slow
    # corner. with BUFx12f alone, every clock pin but one stays within 60 ps at the
    # typical corner.
    clock_tree_synthesis \
        -root_buf BUFx16f_ASAP7_75t_L \
        -buf_list BUFx12f_ASAP7_75t_L \
        -sink_clustering_enable \
        -repair_clock_nets

    # far sinks
    # the builder can hang a leftover sink on a leaf far from its cluster (a register of
    # the north channel on a south leaf 113 um away, with 117 ps of clock-pin slew after
    # routing in run 22). sinks over 50 um, the builder's cluster diameter, from their
    # leaf buffer move with their neighbours within 20 um to a clone of the leaf.
    set far_limit [ord::microns_to_dbu 50]
    set near_limit [ord::microns_to_dbu 20]
    set clones 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf* [$net getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        set far {}
        foreach iterm $loads {
            set length [distance $iterm $driver]
            if {$length > $far_limit} {
                lappend far [list $length $iterm]
            }
        }
        set far [lmap pair [lsort -integer -decreasing -index 0 $far] {lindex $pair 1}]
        while {[llength $far] > 0 && [llength $far] < [llength $loads]} {
            set first [lindex $far 0]
            set group [lmap iterm $far {expr {[distance $iterm $first] <= $near_limit ? $iterm : [continue]}}]
            clone_leaf $net $group cts_leaf_clone_$clones
            incr clones
            set far [lmap iterm $far {expr {$iterm in $group ? [continue] : $iterm}}]
            set loads [lmap iterm $loads {expr {$iterm in $group ? [continue] : $iterm}}]
        }
    }
    puts "cts: $clones leaf clones for far sinks"
    global_connect
    set_placement_padding -global -left 0 -right 0
    legalize

    # port budgets against the built tree
    # the sdc anchors each port delay to a register at the mean arrival, which it can
    # only find once clocks are propagated
    set ::clock_tree_built 1
    read_sdc constraints/obb_func.sdc
    estimate_parasitics -placement
    report_clock_skew -setup
    report_clock_skew -hold

    # setup repair
    # hold is repaired once, on global-route parasitics in the route stage
    repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 5
    legalize

    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    write_db build/flow/4_cts_func.odb
} else {
    read_db build/flow/4_cts_func.odb
    source flow/settings.tcl

    # clk input of the clock mux
    # the tree builder gives this input a branch of its own, padded with about thirty
    # delay buffers, which in test mode clock the apb domain 600 ps after the core. the
    # input is moved to the root buffer's output, where the apb registers come out near
    # the core's mean arrival, and the branch is removed. the functional mode never
    # times this input.
    set block [ord::get_db_block]
    set mux_input [[$block findInst u_pclk_mux.u_mux] findITerm A2]
    set branch {}
    set net [$mux_input getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend branch $driver
        set net [[$driver findITerm A] getNet]
    }
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set root_net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    $mux_input disconnect
    $mux_input connect $root_net
    foreach buffer $branch {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    puts "cts: [llength $branch] buffers removed from the clk input of u_pclk_mux"

    set ::clock_tree_built 1
    read_sdc constraints/obb_shift.sdc

    shift_mode_cases

    # scan_en buffer tree
    # scan_en is constant in operation, so its tree is built here. repair_design alone
    # ran for over ten minutes on the 14,000 loads of an earlier netlist, so the loads
    # are first split by place among leaf buffers, and those among branch buffers.
    proc split_loads {net master tile prefix} {
        set block [ord::get_db_block]
        set step [expr {round($tile * [$block getDbUnitsPerMicron])}]
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                dict lappend groups [list [expr {$x / $step}] [expr {$y / $step}]] $iterm
            }
        }
        set count 0
        dict for {square loads} $groups {
            set x 0
            set y 0
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            set buffer [odb::dbInst_create $block $master ${prefix}_$count]
            set output [odb::dbNet_create $block ${prefix}_${count}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
        return $count
    }
    set scan_enable [[$block findBTerm scan_en] getNet]
    set leaves [split_loads $scan_enable [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 15 scan_en_leaf]
    set branches [split_loads $scan_enable [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] 60 scan_en_branch]
    puts "cts: scan_en drives $branches branch and $leaves leaf buffers"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en \
        -buffer_name scan_en_buffer -net_name scan_en_buffered
    global_connect
    estimate_parasitics -placement
    repair_design

    legalize
    check_placement -verbose

    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 5 -format end
    report_design_area
    write_db build/flow/4_cts.odb
}
