set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# one corner a session
# with several corners loaded the fast model takes the slow clock-to-output, which
# would hide hold misses at the top, so make runs this script once for each corner
set corner $::env(VIEW_CORNER)
# the database and the folder default to the final stage's, whose parasitics the eco
# stage reads; the hand-off views are written from the eco stage's database
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/flow/6_final.odb"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set process [dict get {slow SS typical TT fast FF} $corner]
set library_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {L R SL} {
    dict for {family suffix} $library_dates {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$suffix
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_db $view_db
file mkdir $view_dir

# parasitics
# the kit has one set of extraction rules, so every corner gets the same spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/obb_$corner.spef
read_spef $view_dir/obb_$corner.spef

# constraints without drivers
# write_timing_model would count the driving cell of the clock port into every arc,
# which makes hold at the top look better than it is. a run-time copy of the sdc
# without set_driving_cell is read instead.
set source [open constraints/obb_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $view_dir/obb_func_undriven.sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $view_dir/obb_func_undriven.sdc
set_clock_latency -source 0 [all_clocks]

# timing model
write_timing_model -library_name obb_$corner -cell_name obb $view_dir/obb_$corner.lib

# corner-free views, from the slow session
if {$corner eq "slow"} {
    write_verilog $view_dir/obb.v
    file copy -force build/flow/6_final.sdc $view_dir/obb.sdc

    # the floorplan's m7 obstructions only kept the router off the monitor tracks.
    # they are dropped in this session before the abstract is written, so that the
    # abstract leaves those tracks open to the top.
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef -bloat_factor 1 $view_dir/obb.lef
}
