set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# corners
# setup is judged at the slow corner and hold at both
define_corners slow fast
set library_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach {corner process} {slow SS fast FF} {
    foreach vt {L R SL} {
        dict for {family suffix} $library_dates {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$suffix
        }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_64x256.lib
}
