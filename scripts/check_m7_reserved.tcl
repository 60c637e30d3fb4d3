set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set gds [expr {[info exists ::env(CHECK_GDS)] ? $::env(CHECK_GDS) : ""}]
set failures 0

proc report {status name message} {
    global failures
    puts "$status $name: $message"
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc finish {} {
    global failures
    puts "m7 reserved check: [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

if {![file readable $database] || [catch {read_db $database} message]} {
    report FAIL read "$database cannot be read"
    finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
if {$m7 eq "NULL" || [$m7 getDirection] ne "VERTICAL"} {
    report FAIL read "no vertical M7 in the technology"
    finish
}
set checked_layers [list $m7 [$tech findLayer V6] [$tech findLayer V7]]

# reserved windows
# a reserved track carries a 32 nm monitor wire, and a shape of the block keeps 32 nm
# from its edges if it is 32 nm wide, or 72 nm if it is wider (M7 spacing table)
set units [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set first_reserved [expr {[$die xMin] + round(0.016 * $units)}]
set reserved_pitch [expr {3 * round(0.064 * $units)}]
set monitor_half_width [expr {round(0.016 * $units)}]
set min_width [expr {round(0.032 * $units)}]
set narrow_spacing [expr {round(0.032 * $units)}]
set wide_spacing [expr {round(0.072 * $units)}]
set last_reserved [expr {[$die xMax] - 1}]

# the reserved track that a box comes too close to, or an empty string
proc reserved_track {x0 y0 x1 y1} {
    global first_reserved reserved_pitch monitor_half_width min_width narrow_spacing wide_spacing last_reserved
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set reach [expr {$monitor_half_width + ($width <= $min_width ? $narrow_spacing : $wide_spacing)}]
    set low [expr {$x0 - $reach}]
    set high [expr {$x1 + $reach}]
    set index [expr {max(0, ($low - $first_reserved) / $reserved_pitch + 1)}]
    set centre [expr {$first_reserved + $index * $reserved_pitch}]
    if {$centre < $high && $centre <= $last_reserved} {
        return $centre
    }
    return ""
}

# counts a shape of one kind and keeps the first offence
proc tally {kind layer x0 y0 x1 y1 owner} {
    global shapes offenders first_offence
    dict incr shapes $kind
    set centre [reserved_track $x0 $y0 $x1 $y1]
    if {$centre eq ""} {
        return
    }
    dict incr offenders $kind
    if {![dict exists $first_offence $kind]} {
        dict set first_offence $kind [format "%s on %s at x %.3f to %.3f um, reserved track at %.3f um" \
            $owner [$layer getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $centre]]
    }
}

# via cuts and enclosures on the checked layers, placed at x y
proc via_shapes {kind via x y owner} {
    global checked_layers
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer in $checked_layers} {
            tally $kind $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
        }
    }
}

proc conclude {kind name what} {
    global shapes offenders first_offence
    set count [expr {[dict exists $shapes $kind] ? [dict get $shapes $kind] : 0}]
    if {[dict exists $offenders $kind]} {
        report FAIL $name "[dict get $offenders $kind] of $count shapes on reserved tracks, first $kind [dict get $first_offence $kind]"
    } else {
        report PASS $name "$count $what on M7, V6 and V7, none on a reserved track"
    }
}

set shapes [dict create]
set offenders [dict create]
set first_offence [dict create]

# signal wires
set iterator [odb::dbWirePathItr]
set decoder [odb::dbWireDecoder]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                via_shapes signal $via $x $y [$net getName]
            } elseif {[$shape getTechLayer] in $checked_layers} {
                tally signal [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
            }
        }
    }

    # router patches
    # the path iterator skips them, and the decoder gives their place but not their
    # size, so the offsets are read from the encoding (a rect opcode and three operands)
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    if {![llength $patches]} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_RECT} {
            continue
        }
        set patches [lassign $patches offsets]
        lassign $offsets dx0 dy0 dx1 dy1
        lassign [$decoder getPoint] x y
        set layer [$decoder getLayer]
        if {$layer in $checked_layers} {
            tally signal $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] [$net getName]
        }
    }
}
conclude signal signal_wires "wire and via shapes of $routed_nets routed nets"

# special wires
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                via_shapes special $via $x $y [$net getName]
            } elseif {[$box getTechLayer] in $checked_layers} {
                tally special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
            }
        }
    }
}
conclude special special_wires "special wire and via shapes"

# block pins
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] in $checked_layers} {
                tally pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
            }
        }
    }
}
conclude pin pins "block pin shapes"

# cell and macro geometry
# a master's pins and obstructions count as drawn metal, so a cell with any on M7
# is checked at its placed position
set master_shapes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_shapes $master]} {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        lappend boxes {*}[$master getObstructions]
        set kept {}
        foreach box $boxes {
            if {[$box getTechLayer] in $checked_layers} {
                lappend kept $box
            }
        }
        dict set master_shapes $master $kept
    }
    if {![llength [dict get $master_shapes $master]]} {
        continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    foreach box [dict get $master_shapes $master] {
        set xs {}
        set ys {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            switch $orient {
                R0 {lappend xs $x; lappend ys $y}
                R90 {lappend xs [expr {-$y}]; lappend ys $x}
                R180 {lappend xs [expr {-$x}]; lappend ys [expr {-$y}]}
                R270 {lappend xs $y; lappend ys [expr {-$x}]}
                MY {lappend xs [expr {-$x}]; lappend ys $y}
                MX {lappend xs $x; lappend ys [expr {-$y}]}
                MXR90 {lappend xs $y; lappend ys $x}
                MYR90 {lappend xs [expr {-$y}]; lappend ys [expr {-$x}]}
            }
        }
        tally instance [$box getTechLayer] \
            [expr {$origin_x + min([lindex $xs 0], [lindex $xs 1])}] \
            [expr {$origin_y + min([lindex $ys 0], [lindex $ys 1])}] \
            [expr {$origin_x + max([lindex $xs 0], [lindex $xs 1])}] \
            [expr {$origin_y + max([lindex $ys 0], [lindex $ys 1])}] [$inst getName]
    }
}
conclude instance instances "cell and macro shapes"

# fill
foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {$layer in $checked_layers} {
        set rect [$fill getRect]
        tally fill $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "without net"
    }
}
conclude fill fill "fill shapes"

# stream
if {$gds eq ""} {
    puts "SKIP gds: no GDS given, the stream is not checked"
} else {
    set script [file join [file dirname [info script]] check_m7_reserved_gds.py]
    set status [catch {
        exec $::env(PYTHON_EXE) $script $gds $::env(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
            [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die xMax]] 2>@1
    } output]
    puts [regsub {\n?child process exited abnormally$} $output ""]
    if {$status || ![regexp {(?n)^PASS gds: } $output]} {
        incr failures
    }
}

finish
