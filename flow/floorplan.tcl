source flow/load.tcl
read_db build/flow/1_synth.odb
source flow/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# outline
# the rows stop one row short of the north and south edges, because a rail on the
# die edge lost its vias to the straps in the channels between the flush macros
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 $row_height $core_width [expr {$core_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# reserved m7 tracks
# the m7 tracks lie at 16 + 64 k nm from the west edge, and those with k divisible by 3
# belong to the monitor bus above the block. the router gets only the other two thirds,
# and each reserved track is covered by a minimum-width obstruction over the full height.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_rows [$m7_grid getGridPatternY 0]
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create $block $m7]
set die_width [expr {round($core_width * $dbu)}]
set die_height [expr {round($core_height * $dbu)}]
foreach first {80 144} {
    $m7_grid addGridPatternX $first [expr {($die_width - $first) / 192 + 1}] 192
}
$m7_grid addGridPatternY {*}$m7_rows

set half_width [expr {[$m7 getWidth] / 2}]
for {set x 16} {$x < $die_width} {incr x 192} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_height
}

# macros
# page p is column p of both rows, north holding bits 255:0 and south bits 511:256.
# the columns form three facing pairs, the west macro mirrored (MY) so that both pin
# edges open into a shared channel. heights are multiples of the 48 nm m4 pitch, so a
# macro flush with either edge has every pin on an m4 track.
set channel 30.0
set pair_pitch [expr {$core_width / 3.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    if {![regexp {g_page\\?\[(\d+)\\?\]\.u_(north|south)} [$inst getName] -> page row]} {
        error "macro [$inst getName] belongs to no page"
    }
    set centre [expr {$pair_pitch * ($page / 2 + 0.5)}]
    if {$page % 2 == 0} {
        set orient MY
        set x [expr {floor(($centre - $channel / 2 - $macro_width) / $site_width) * $site_width}]
    } else {
        set orient R0
        set x [expr {ceil(($centre + $channel / 2) / $site_width) * $site_width}]
    }
    set y [expr {$row eq "north" ? $core_height - $macro_height : 0.0}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# macro halos
# a hard blockage 2 um around each macro, clipped to the die, keeps global placement
# out of the row-less strips that the taps leave beside the macros
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
        [expr {min($die_width, [$box xMax] + $halo)}] [expr {min($die_height, [$box yMax] + $halo)}]
}

# pins
# aggregator pins on the west edge and controller pins on the east edge lie on m4 in
# the middle band, apb and test pins on m5 in the first two north channels, and the
# core clock and reset on m5 in the middle south channel
proc place_pin_row {names edge layer centre pitch} {
    set width [expr {[ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]}]
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set die [[ord::get_db_block] getDieArea]
    set right [ord::dbu_to_microns [$die xMax]]
    set top [ord::dbu_to_microns [$die yMax]]
    foreach name $names {
        switch $edge {
            west {set location [list 0.05 $first]; set size [list 0.1 $width]}
            east {set location [list [expr {$right - 0.05}] $first]; set size [list 0.1 $width]}
            north {set location [list $first [expr {$top - 0.05}]]; set size [list $width 0.1]}
            south {set location [list $first 0.05]; set size [list $width 0.1]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set first [expr {$first + $pitch}]
    }
}

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# the west row takes the widest whole-track pitch that fits between the macro halos,
# so that the aggregator pins do not crowd m4 and m5 at the edge
set band_centre [expr {floor($core_height / 2 / 0.048) * 0.048 + 0.012}]
set west_pins [port_bits {agg_tvalid agg_tready agg_tlast agg_tkeep[*] agg_tuser[*] agg_tdata[*]}]
set east_pins [port_bits {dma_tvalid dma_tready dma_tlast dma_tkeep[*] dma_tdata[*] dma_addr[*] dma_len[*] dma_tag[*] dma_cpl_valid dma_cpl_tag[*]}]
set west_span [expr {$core_height - 2 * ($macro_height + 2.0)}]
set west_pitch [expr {floor($west_span / ([llength $west_pins] - 1) / 0.048) * 0.048}]
place_pin_row $west_pins west M4 $band_centre $west_pitch
place_pin_row $east_pins east M4 $band_centre 0.096

proc m5_track {x} {
    return [expr {floor($x / 0.048) * 0.048 + 0.012}]
}
set apb_pins [port_bits {pclk presetn apb_sel apb_enable apb_write apb_addr[*] apb_strb[*] apb_prot[*] apb_wdata[*] apb_ready apb_slverr apb_rdata[*]}]
set test_pins [port_bits {test_mode scan_en scan_in[*] scan_out[*]}]
place_pin_row $apb_pins north M5 [m5_track [expr {$pair_pitch * 0.5}]] 0.096
place_pin_row $test_pins north M5 [m5_track [expr {$pair_pitch * 1.5}]] 0.096
place_pin_row {clk rst_n} south M5 [m5_track [expr {$pair_pitch * 1.5}]] 0.096

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_design_area
write_db build/flow/2_floorplan.odb
