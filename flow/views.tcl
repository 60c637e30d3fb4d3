set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# the database and the folder default to the final stage's, whose parasitics the eco
# stage reads; the hand-off views are written from the eco stage's database
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/flow/6_final.odb"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set corners {slow SS typical TT fast FF}

proc read_libraries {process {corner ""}} {
    global platform_dir
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set library_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
    foreach vt {L R SL} {
        dict for {family suffix} $library_dates {
            read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$suffix
        }
    }
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeram7_64x256.lib
}

# one mode a session, for its constraints
# the sdc of each mode is resolved with all three corners loaded, as sign-off reads it,
# and written without the sourced procedure: every port delay names its reference pin
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    define_corners {*}[dict keys $corners]
    dict for {corner process} $corners {
        read_libraries $process $corner
    }
    read_db $view_db
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $view_dir/obb_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/obb_$mode.sdc

    set source [open constraints/obb_$mode.sdc]
    set text [read $source]
    close $source
    set notes {}
    foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
        set reference [lindex [array names ::clock_arrival::chosen $clock,*] 0]
        if {$reference eq ""} {
            error "no reference pin was chosen for $clock"
        }
        set pin [string range $reference [string length $clock,] end]
        set arrivals {}
        foreach corner [dict keys $corners] {
            lappend arrivals [format "%.1f ps %s" [mean_clock_arrival $clock $corner] $corner]
        }
        lappend notes "# $clock: $pin, mean clock arrival [join $arrivals {, }]"
        set text [string map [list $line\n "" "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $text]
    }
    set header "# port delays refer to the clock pin of the register nearest the mean clock arrival\n[join $notes \n]"
    set text [string map [list "source /opt/signoff/sdc.tcl" $header] $text]
    regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*(set_propagated_clock \[all_clocks\])\s*\}} \
        $text {\1} text
    foreach left {at_mean_arrival /opt/signoff "\{*\}" clock_tree_built} {
        if {[string first $left $text] >= 0} {
            error "obb_$mode.sdc still holds $left"
        }
    }
    set copy [open $view_dir/obb_$mode.sdc w]
    puts -nonewline $copy $text
    close $copy
    exit
}

# one corner a session
# with several corners loaded the fast model takes the slow clock-to-output, which
# would hide hold misses at the top, so make runs this script once for each corner
set corner $::env(VIEW_CORNER)
read_libraries [dict get $corners $corner]
read_db $view_db
file mkdir $view_dir

# parasitics
# the kit has one set of extraction rules, so every corner gets the same spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/obb_$corner.spef
read_spef $view_dir/obb_$corner.spef

# constraints without drivers and loads
# write_timing_model would count the driving cell of the clock port into every arc,
# which makes hold at the top look better than it is. it would also keep the sdc's
# 5 fF on each output inside the clock-to-output table, whose index is the load that
# the top adds to the output pin's capacitance: the table read at the pin capacitance
# gave the block's arrival with the 5 fF (scan_out[7] 464.6 ps rise at SS, 450.1 ps
# without it), so the top would count that load twice, late for setup and late for
# hold. a run-time copy of the sdc without set_driving_cell and set_load is read.
set source [open constraints/obb_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^set_load .*$} $text {} text
set copy [open $view_dir/obb_func_undriven.sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $view_dir/obb_func_undriven.sdc
set_clock_latency -source 0 [all_clocks]

# clock insertion at the port registers
# the insertion of a register is midway between its early and late arrival of the
# rising edge, as for the mean clock arrival that the port delays refer to
proc insertion {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    return [expr {[sta::time_sta_ui $early] / 2 + [sta::time_sta_ui $late] / 2}]
}

set interfaces {
    aggregator {agg_*}
    controller {dma_*}
    apb {apb_*}
    scan {scan_in* scan_out*}
}
set report [open $view_dir/obb_${corner}_insertion.txt w]
puts $report [format "%-12s %-10s %-6s %9s %9s %9s %9s" interface direction clock registers min mean max]
dict for {interface patterns} $interfaces {
    foreach direction {input output} {
        set ports [get_ports -filter "direction == $direction" $patterns]
        if {![llength $ports]} {
            continue
        }
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1000 -unique_paths_to_endpoint]
        }
        set registers {}
        foreach end $ends {
            set pin [expr {$direction eq "input" ? [$end pin] : [get_property $end startpoint]}]
            if {[$end target_clk] eq "NULL" || [string first / [get_full_name $pin]] < 0} {
                continue
            }
            if {[string match ICG* [[[$pin instance] cell] name]]} {
                continue
            }
            foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"] {
                dict set registers [get_full_name $clock_pin] [get_name [$end target_clk]] [insertion $clock_pin]
            }
        }
        set by_clock {}
        dict for {name clocks} $registers {
            dict for {clock value} $clocks {
                dict lappend by_clock $clock $value
            }
        }
        dict for {clock values} $by_clock {
            puts $report [format "%-12s %-10s %-6s %9d %9.1f %9.1f %9.1f" $interface $direction $clock [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
    }
}
close $report

# timing model
write_timing_model -library_name obb_$corner -cell_name obb $view_dir/obb_$corner.lib

# corner-free views, from the slow session
if {$corner eq "slow"} {
    write_verilog $view_dir/obb.v

    # abstract
    # every occupied layer is obstructed whole. on m7 the obstruction is cut into strips
    # between the reserved tracks, each 48 nm from the track's centre, and the strips carry
    # a design rule width of 32 nm, since the block's metal beside a track is of minimum
    # width and keeps 32 nm from a monitor wire. the supply pins keep their m9 straps, on
    # which the bumps land.
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    write_abstract_lef -bloat_occupied_layers $view_dir/obb_occupied.lef

    set die [$block getDieArea]
    set first_centre [expr {[$die xMin] + round(0.016 * $units)}]
    set strips [list "    LAYER M7 DESIGNRULEWIDTH 0.032 ;"]
    for {set centre $first_centre} {$centre + round(0.144 * $units) <= [$die xMax]} {incr centre [expr {round(0.192 * $units)}]} {
        lappend strips [format "     RECT  %s %s %s %s ;" \
            [ord::dbu_to_microns [expr {$centre + round(0.048 * $units)}]] [ord::dbu_to_microns [$die yMin]] \
            [ord::dbu_to_microns [expr {$centre + round(0.144 * $units)}]] [ord::dbu_to_microns [$die yMax]]]
    }

    set supply_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supply_nets [$net getName]
        }
    }

    set source [open $view_dir/obb_occupied.lef]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set replaced 0
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set section [expr {$name in $supply_nets ? "supply" : "pin"}]
        } elseif {[regexp {^  OBS$} $line]} {
            set section obstruction
        } elseif {[regexp {^  END } $line] || $line eq "  END"} {
            set section ""
        }
        if {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
            if {$section eq "supply" && $layer ne "M9"} {
                continue
            }
            if {$section eq "obstruction" && $layer eq "M7"} {
                lappend kept {*}$strips
                incr replaced
                continue
            }
        } elseif {[regexp {^\s+RECT } $line]} {
            if {($section eq "supply" && $layer ne "M9") || ($section eq "obstruction" && $layer eq "M7")} {
                continue
            }
        }
        lappend kept $line
    }
    if {$replaced != 1} {
        error "the abstract has $replaced m7 obstructions where one was expected"
    }
    set abstract [open $view_dir/obb.lef w]
    puts -nonewline $abstract [join $kept \n]
    close $abstract
    file delete $view_dir/obb_occupied.lef
}
