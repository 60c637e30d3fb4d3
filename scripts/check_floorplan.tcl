set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
set failures 0

proc check {name script} {
    global failures
    if {[catch {uplevel #0 $script} result]} {
        puts "FAIL $name: $result"
        incr failures
    } else {
        puts "PASS $name: $result"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc on_grid {value offset pitch} {
    set steps [expr {($value - $offset) / double($pitch)}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

if {[catch {
    source flow/load.tcl
    read_db $database
    source flow/settings.tcl
    source flow/outline.tcl
} message]} {
    puts "FAIL read: $message"
    exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die xMax]
set die_height [$die yMax]

set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    } else {
        lappend cells $inst
    }
}

check outline {
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "die does not start at the origin"
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    if {[$core xMin] != [$die xMin] || [$core xMax] != $die_width || [$core yMin] != $row_height || [$core yMax] != $die_height - $row_height} {
        error "core is not the die less one row at north and south"
    }
    if {abs([microns $die_width] - $core_width) > 0.001 || abs([microns $die_height] - $core_height) > 0.001} {
        error "die [microns $die_width] x [microns $die_height] um, outline derives $core_width x $core_height"
    }
    set ratio [expr {double($die_width) / $die_height}]
    if {abs($ratio - 1.6) > 0.016} {
        error "aspect ratio [format %.3f $ratio]"
    }
    if {![on_grid $die_height 0 48]} {
        error "height is no multiple of the m4 pitch"
    }
    format "%.3f x %.3f um, %.3f to 1" [microns $die_width] [microns $die_height] $ratio
}

check utilization {
    set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    if {abs($start - 0.50) > 0.01} {
        error [format "starting utilization %.1f%%" [expr {100 * $start}]]
    }
    set used 0.0
    foreach inst [concat $macros $cells $taps] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set placed [expr {$used / ([microns $die_width] * [microns $die_height])}]
    if {$placed > 0.60} {
        error [format "placed utilization %.1f%% leaves too little for routing" [expr {100 * $placed}]]
    }
    format "starting %.1f%%, placed %.1f%% (cells, taps and macros)" [expr {100 * $start}] [expr {100 * $placed}]
}

check macros {
    if {[llength $macros] != 12} {
        error "[llength $macros] macros"
    }
    set columns [dict create]
    foreach inst $macros {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
            error "$name is a [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$name is [$inst getPlacementStatus]"
        }
        if {![regexp {g_page\\?\[(\d+)\\?\]\.u_(north|south)} $name -> page row]} {
            error "$name belongs to no page"
        }
        set box [$inst getBBox]
        if {$row eq "north" && [$box yMax] != $die_height} {
            error "$name is not flush with the north edge"
        }
        if {$row eq "south" && [$box yMin] != 0} {
            error "$name is not flush with the south edge"
        }
        dict lappend columns $page [$box xMin]
        if {[$box xMin] < 0 || [$box xMax] > $die_width} {
            error "$name lies outside the die"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
                [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "$name overlaps [$other getName]"
            }
        }
    }
    dict for {page xs} $columns {
        if {[llength $xs] != 2 || [lindex $xs 0] != [lindex $xs 1]} {
            error "page $page has its macros in different columns"
        }
    }
    format "12 placed, 6 pages in columns, rows flush with north and south edges"
}

check orientation {
    set channels {}
    foreach inst $macros {
        regexp {g_page\\?\[(\d+)\\?\]} [$inst getName] -> page
        set expected [expr {$page % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $expected} {
            error "[$inst getName] is [$inst getOrient], $expected expected"
        }
        set pin_x {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            lappend pin_x [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
        }
        set box [$inst getBBox]
        set pin_edge [expr {$page % 2 ? [$box xMin] : [$box xMax]}]
        if {[tcl::mathfunc::min {*}$pin_x] < [$box xMin] || [tcl::mathfunc::max {*}$pin_x] > [$box xMax] ||
            ([tcl::mathfunc::min {*}$pin_x] != $pin_edge && [tcl::mathfunc::max {*}$pin_x] != $pin_edge)} {
            error "[$inst getName] has pins off its channel edge"
        }
        if {$page % 2 == 0} {
            dict set channels $page [$box xMax]
        } else {
            dict set channels $page [$box xMin]
        }
    }
    set widths {}
    foreach page {0 2 4} {
        set width [microns [expr {[dict get $channels [expr {$page + 1}]] - [dict get $channels $page]}]]
        if {$width < 25 || $width > 40} {
            error "channel of pages $page and [expr {$page + 1}] is $width um"
        }
        lappend widths $width
    }
    format "pairs MY and R0 face channels of %s um" [join $widths ", "]
}

check m4_pin_grid {
    set count 0
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach pin [$mterm getMPins] {
                foreach shape [$pin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M4"} {
                        error "[$inst getName]/[$mterm getName] has a shape on [[$shape getTechLayer] getName]"
                    }
                }
            }
            set box [$iterm getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![on_grid $centre 12 48]} {
                error "[$inst getName]/[$mterm getName] at y [microns $centre] um is off the m4 tracks"
            }
            incr count
        }
    }
    format "%d macro signal pins centred on m4 tracks" $count
}

check keep_outs {
    set halo 2000
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
                error "row [$row getName] runs under [$inst getName]"
            }
        }
        foreach cell [concat $cells $taps] {
            set other [$cell getBBox]
            if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
                error "[$cell getName] lies within 2 um of [$inst getName]"
            }
        }
    }
    format "no row under a macro and no cell within 2 um of one"
}

check placement {
    set unplaced 0
    foreach inst $cells {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced} {
        error "$unplaced cells unplaced"
    }
    format "%d cells and %d taps placed" [llength $cells] [llength $taps]
}

check taps {
    set rows [dict create]
    foreach tap $taps {
        lassign [$tap getLocation] x y
        dict lappend rows $y [expr {$x + [[$tap getMaster] getWidth] / 2}]
    }
    dict for {y xs} $rows {
        dict set rows $y [lsort -integer $xs]
    }
    set height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$height yMax] - [$height yMin]}]
    set limit 30000
    set worst 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        set centre [expr {$x + [[$cell getMaster] getWidth] / 2}]
        set reach {}
        foreach row [list $y [expr {$y - $row_height}] [expr {$y + $row_height}]] {
            set nearest 1e12
            if {[dict exists $rows $row]} {
                set xs [dict get $rows $row]
                set index [lsearch -integer -sorted -bisect $xs $centre]
                foreach candidate [list [lindex $xs $index] [lindex $xs [expr {$index + 1}]]] {
                    if {$candidate ne ""} {
                        set nearest [expr {min($nearest, abs($candidate - $centre))}]
                    }
                }
            }
            lappend reach $nearest
        }
        lassign $reach own below above
        set lower [expr {min($own, $below)}]
        set upper [expr {min($own, $above)}]
        set distance [expr {max($lower, $upper)}]
        if {$distance > $limit} {
            error "[$cell getName] is [microns $distance] um from a tap along one of its wells"
        }
        set worst [expr {max($worst, $distance)}]
    }
    format "every cell within %.1f um of a tap along both wells" [microns $worst]
}

check pin_sides {
    set lower_band [expr {round($macro_height * 1000)}]
    set upper_band [expr {$die_height - $lower_band}]
    set spans {}
    foreach inst $macros {
        lappend spans [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch -glob $name {
            agg_* {set edge west; set layer M4}
            dma_* {set edge east; set layer M4}
            clk - rst_n {set edge south; set layer M5}
            default {set edge north; set layer M5}
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            error "$name has no pin"
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    error "$name is on [[$box getTechLayer] getName], $layer expected"
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                switch $edge {
                    west {set ok [expr {[$box xMin] == 0 && $y > $lower_band && $y < $upper_band}]}
                    east {set ok [expr {[$box xMax] == $die_width && $y > $lower_band && $y < $upper_band}]}
                    north {set ok [expr {[$box yMax] == $die_height}]}
                    south {set ok [expr {[$box yMin] == 0}]}
                }
                if {!$ok} {
                    error "$name is not on the $edge edge between the macro rows"
                }
                if {$edge in {north south}} {
                    foreach {left right} $spans {
                        if {$x > $left - 2000 && $x < $right + 2000} {
                            error "$name lies against a macro"
                        }
                    }
                }
            }
        }
        incr count
    }
    format "%d ports on their interface edges" $count
}

proc fanout_pins {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set further {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend further [[$inst findITerm Y] getNet]
                } else {
                    lappend found [list $inst [[$iterm getMTerm] getName]]
                }
            }
        }
        set nets $further
    }
    return $found
}

proc clock_domain {net} {
    while {1} {
        if {[$net getName] eq "pclk_int"} {
            return pclk_int
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return clk
            }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            error "clock net [$net getName] has no source"
        }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            error "clock net [$net getName] comes from $master"
        }
    }
}

check scan_chains {
    set scan_flops [dict create]
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set scan_flops $inst 0
        } elseif {[regexp {^(DFF|SDFL)} [[$inst getMaster] getName]]} {
            error "[$inst getName] is no scan flop"
        }
    }
    set lengths {}
    for {set index 0} {$index < 16} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set domain ""
        set last ""
        while {1} {
            set next [fanout_pins $net]
            set stage [lsearch -all -inline -index 1 $next SI]
            set port [lsearch -all -inline -index 0 $next port]
            if {[llength $stage] + [llength $port] != 1} {
                error "chain $index forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            }
            if {[llength $port]} {
                if {[lindex $port 0 1] ne "scan_out\[$index\]"} {
                    error "chain $index ends on [lindex $port 0 1]"
                }
                break
            }
            set flop [lindex $stage 0 0]
            if {[dict get $scan_flops $flop]} {
                error "[$flop getName] is in two chains"
            }
            dict set scan_flops $flop 1
            set flop_domain [clock_domain [[$flop findITerm CLK] getNet]]
            if {$domain eq ""} {
                set domain $flop_domain
            } elseif {$domain ne $flop_domain} {
                error "chain $index mixes $domain and $flop_domain at [$flop getName]"
            }
            set last $flop
            set net [[$flop findITerm QN] getNet]
            incr length
        }
        if {$last eq ""} {
            error "chain $index is empty"
        }
        if {[regexp {sync_stage\\?\[0\\?\]} [$last getName]]} {
            error "chain $index ends on the synchronizer stage [$last getName]"
        }
        lappend lengths "$index:$domain:$length"
    }
    set missing 0
    dict for {flop seen} $scan_flops {
        if {!$seen} {
            incr missing
        }
    }
    if {$missing} {
        error "$missing scan flops on no chain"
    }
    set enable [[$block findBTerm scan_en] getNet]
    set enabled 0
    foreach load [fanout_pins $enable] {
        if {[lindex $load 1] eq "SE"} {
            incr enabled
        }
    }
    if {$enabled < [dict size $scan_flops]} {
        error "scan_en reaches $enabled of [dict size $scan_flops] scan enables"
    }
    format "16 chains over %d flops (%s)" [dict size $scan_flops] [join $lengths " "]
}

check routing_layers {
    if {$signal_layers ne {M2 M7}} {
        error "signal layers $signal_layers"
    }
    if {[lindex $clock_layers 0] ni {M2 M3 M4 M5 M6 M7} || [lindex $clock_layers 1] ni {M2 M3 M4 M5 M6 M7}} {
        error "clock layers $clock_layers"
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                if {$layer in {M1 M8 M9}} {
                    error "[$net getName] is routed on $layer"
                }
            }
        }
    }
    format "signal M2 to M7, clock [join $clock_layers { to }]"
}

check reserved_m7 {
    set m7 [$tech findLayer M7]
    set grid [$block findTrackGrid $m7]
    set tracks [$grid getGridX]
    set free 0
    foreach x $tracks {
        if {($x - 16) % 64 != 0} {
            error "m7 track at [microns $x] um is off the pitch"
        }
        if {($x - 16) % 192 == 0} {
            error "m7 track at [microns $x] um is reserved"
        }
        incr free
    }
    set covered [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} {
            continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] <= 0 && [$box yMax] >= $die_height && [$box xMax] - [$box xMin] >= [$m7 getWidth]} {
            dict set covered $centre 1
        }
    }
    set reserved 0
    for {set x 16} {$x < $die_width} {incr x 192} {
        if {![dict exists $covered $x]} {
            error "reserved m7 track at [microns $x] um has no obstruction"
        }
        incr reserved
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $m7} {
                    error "pin [$bterm getName] is on m7"
                }
            }
        }
    }
    format "%d reserved tracks covered, %d free tracks for the router" $reserved $free
}

check supplies {
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne ($type eq "POWER" ? "VDD" : "VSS")} {
                incr loose
            }
        }
    }
    if {$loose} {
        error "$loose supply pins not on VDD or VSS"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    format "every supply pin on its net, VDD and VSS grids connected"
}

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
