source flow/load.tcl
read_db build/flow/2_scan.odb
source flow/settings.tcl
read_sdc constraints/obb_func.sdc

# first global placement
# the target density follows the utilization plan. routed cells took 11,165 um2 of the
# 32,653 um2 that the macros, halos and taps leave free (run 21), 0.34, and 0.40 spreads
# the pipeline over the band instead of packing the west third at 0.60.
remove_buffers
global_placement -density 0.40 -routability_driven

# port buffers
# buffer_ports skips test_mode because the functional mode holds it by case analysis
buffer_ports
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# fanout trees
# a first pass on wire-load estimates builds the large fanout trees, because with
# placement parasitics every buffer on a net of thousands of pins re-estimates the
# whole net. scan_en is released from its case analysis for that pass, or its 13,000
# scan enables would get no tree at all.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# timing-driven global placement
# the placer's own repair stalled in its first iteration on the netlist without the
# fanout trees, as repair_design does, and an incremental pass skips a design whose
# cells all have places (GPL-0156). the cells are placed again from scratch with the
# trees in the netlist.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}
global_placement -density 0.40 -timing_driven -routability_driven

# scan chains
# chains follow placement, so they are stitched once the registers have places
source flow/scan_chains.tcl

# scan port buffers
# the chains reach their ports after buffer_ports, so each scan port gets its buffer
# here, placed just inside the north edge for the legalizer
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} {
        continue
    }
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_port_buffer_$index]
    set buffered [odb::dbNet_create $block scan_port_buffered_$index]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $buffered
        }
    } else {
        $bterm disconnect
        $bterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    incr index
}
puts "place: $index scan ports buffered"

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair
repair_timing -setup

# detailed placement (legalize: flow/settings.tcl)
legalize
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "cells %d, slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# supplies of the buffers added here
global_connect

write_db build/flow/3_place.odb
