# congestion picture at global route, from the guides that the global router wrote
# into the database before detailed routing (5_grt.odb). each guide on a layer adds
# one track to every global-route tile that it spans on that layer, and a tile's
# colour is its tracks in use over the tracks that it offers on M2 to M7, after the
# route stage's layer adjustments (0.30 on M2, 0.20 above). obstructions over the
# macros are not subtracted, and the router's own edge usage is not read: this is
# an estimate drawn from the guides, one pixel a tile.
# environment: CONGESTION_DB, CONGESTION_PNG.
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion: $::env(CONGESTION_DB) has no global-route grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set tile [expr {[lindex $xs 1] - [lindex $xs 0]}]
set columns [llength $xs]
set rows [llength $ys]

# tracks a tile offers per layer
set adjustment {M2 0.30 M3 0.20 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
set offered 0.0
foreach {name cut} $adjustment {
    set layer [$tech findLayer $name]
    set tracks [expr {double($tile) / [$layer getPitch]}]
    set offered [expr {$offered + $tracks * (1.0 - $cut)}]
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

# tracks in use per tile
array set use {}
set guides 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![info exists horizontal($name)]} {
            continue
        }
        set box [$guide getBox]
        set x0 [expr {[$box xMin] / $tile}]
        set x1 [expr {([$box xMax] - 1) / $tile}]
        set y0 [expr {[$box yMin] / $tile}]
        set y1 [expr {([$box yMax] - 1) / $tile}]
        for {set y $y0} {$y <= $y1} {incr y} {
            for {set x $x0} {$x <= $x1} {incr x} {
                if {[info exists use($y,$x)]} {
                    incr use($y,$x)
                } else {
                    set use($y,$x) 1
                }
            }
        }
        incr guides
    }
}
if {$guides == 0} {
    error "congestion: no guides in $::env(CONGESTION_DB)"
}

proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

# blue at no use, green at half, yellow at 80%, red at 100%, white beyond
proc use_colour {fraction} {
    if {$fraction > 1.0} {
        return {255 255 255}
    }
    set stops {{0.0 30 30 90} {0.5 60 200 60} {0.8 240 220 0} {1.0 220 20 20}}
    foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
        if {$fraction <= [lindex $high 0]} {
            set part [expr {($fraction - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
            return [lmap a [lrange $low 1 3] b [lrange $high 1 3] {expr {round($a + ($b - $a) * $part)}}]
        }
    }
}

set image {}
set worst 0.0
set over 0
set bands {0 0 0 0}
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    append image [binary format c 0]
    for {set x 0} {$x < $columns} {incr x} {
        set fraction [expr {[info exists use($y,$x)] ? $use($y,$x) / $offered : 0.0}]
        set worst [expr {max($worst, $fraction)}]
        if {$fraction > 1.0} {
            incr over
        }
        set band [expr {$fraction < 0.5 ? 0 : ($fraction < 0.8 ? 1 : ($fraction <= 1.0 ? 2 : 3))}]
        lset bands $band [expr {[lindex $bands $band] + 1}]
        append image [binary format c3 [use_colour $fraction]]
    }
}
set png [open $::env(CONGESTION_PNG) wb]
puts -nonewline $png [binary format H* 89504e470d0a1a0a]
puts -nonewline $png [png_chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $image 9]]
puts -nonewline $png [png_chunk IEND {}]
close $png
puts [format "congestion: %d guides on %d x %d tiles of %.2f um, %.1f tracks a tile offered" \
    $guides $columns $rows [ord::dbu_to_microns $tile] $offered]
puts [format "congestion: tiles under 50%%, 50-80%%, 80-100%%, over 100%%: %s; worst %.0f%%" \
    [join $bands {, }] [expr {$worst * 100}]]
