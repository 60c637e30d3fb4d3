# cells kept out of repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}]

# routing layers and wire estimates
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# legalization
# a buffer that repair_design or the tree builder put on a long wire over a macro can
# find no site within the default reach of 500 sites and 100 rows (DPL-0036: wire4363
# in the placement of commit 3f330c8, and a root buffer of the apb read-data clock's
# tree in a tree built from an earlier placement); the reach then grows
proc legalize {} {
    if {[catch {detailed_placement} message]} {
        puts "legalize: $message; placing again with a reach of 3000 sites and 500 rows"
        detailed_placement -max_displacement {3000 500}
    }
}

# filler
# each threshold flavour needs its own, since a row's implant must not break
set fillers {}
foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$vt
    }
}

# clock leaf clones
# sinks far from their leaf buffer move to a copy of it placed among them and fed from
# the same parent net, so that they keep their level in the tree
proc clone_leaf {net sinks name} {
    set block [ord::get_db_block]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    set clone [odb::dbInst_create $block [$source getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$clone findITerm A] connect [[$source findITerm A] getNet]
    [$clone findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $iterm disconnect
        $iterm connect $output
    }
    $clone setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $clone setPlacementStatus PLACED
    puts "[llength $sinks] sinks of [$net getName] moved to $name: [lmap iterm $sinks {[$iterm getInst] getName}]"
}

proc distance {a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# shift-mode case analysis
# test_mode is held at the clock mux alone. held at the port, it also holds the test
# pin of every rtl clock gate high, and openSTA passes no rising edge through such a
# gate, so the registers behind it would go untimed.
proc shift_mode_cases {} {
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 1 [get_pins u_pclk_mux.u_mux/A1]
    set_case_analysis 0 [get_pins u_pclk_mux.u_mux/B1]
}
