# hold by threshold flavour on the routed eco database, one session a mode. a cell and
# its slower flavour share their layout, so no net is routed again.
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
source flow/load.tcl
read_db [dict get {func build/flow/7_eco.odb shift build/flow/8_hold_func.odb} $mode]
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/obb_$mode.sdc
if {$mode eq "shift"} {
    shift_mode_cases
}

# the eco round's own extraction
foreach corner {slow fast} {
    read_spef -corner $corner build/flow/7_eco.spef
}
report_worst_slack -min

# slower flavours
# the routed eco round read hold -3.57 ps at FF on four apb read-data registers in
# run 39, after its clock clone had moved their leaves on routed wires. each hold
# endpoint within the margin takes the next slower flavour (SL to L, L to R) of the
# launching register and the cells between, where every path out of the cell keeps
# 100 ps of setup slack at the slow corner. a path that has no such cell left is reported.
set hold_margin 5
set setup_reserve 100
proc slower {master} {
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "${from}\$" $master $to slower_master] && [llength [get_lib_cells -quiet */$slower_master]]} {
            return $slower_master
        }
    }
    return ""
}
set swapped 0
for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1]
    if {![llength $ends]} {
        break
    }
    # the path ends do not outlive a timing update, so the pins are named first
    set paths [dict create]
    foreach path_end $ends {
        set pins {}
        foreach pin [[$path_end path] pins] {
            if {![sta::is_clock $pin] && ![$pin is_top_level_port]} {
                lappend pins [get_full_name $pin]
            }
        }
        dict set paths [get_full_name [get_property $path_end endpoint]] $pins
    }
    set cells [dict create]
    dict for {endpoint pins} $paths {
        set found 0
        foreach name $pins {
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [slower [get_property $cell ref_name]]
            if {$master ne "" && [get_property $pin slack_max] >= $setup_reserve} {
                dict set cells [get_full_name $cell] $master
                set found 1
            }
        }
        if {!$found} {
            puts "hold: $endpoint has no cell left to slow down"
        }
    }
    if {![dict size $cells]} {
        break
    }
    dict for {name master} $cells {
        puts "hold: $name from [get_property [get_cells $name] ref_name] to $master"
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        incr swapped
    }
}
puts "hold: $swapped cells swapped"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end

if {$mode eq "func"} {
    write_db build/flow/8_hold_func.odb
    exit
}

# database, gds and the round's parasitics
write_db build/flow/8_hold.odb
write_def build/flow/8_hold.def
set stream_def build/flow/8_hold.def
set stream_gds build/flow/8_hold.gds
source flow/stream.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/8_hold.spef
