# gds from the def named by stream_def into stream_gds, both in build/flow.
# klayout takes lef paths in the .lyt relative to the def's folder, so the run-time
# .lyt is written beside the def. streamed from anywhere else the signal vias are lost
# with only a warning.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lef_files $platform_dir/lef/fakeram7_64x256.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output build/flow/klayout.lyt \
    --lef-files {*}$lef_files \
    --reference-dir build/flow >@ stdout 2>@ stderr

# the kit ships no layout for the sram, so its cell stays an empty abstract
set ::env(GDS_ALLOW_EMPTY) {fakeram7_64x256}
exec klayout -zz \
    -rd design_name=obb \
    -rd in_def=$stream_def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$stream_gds \
    -rd tech_file=build/flow/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
