name,figure,value
obb,bench_cycles,3828
obb,bench_data_beats_per_cycle,0.9846
obb,bench_measure_end_ns,2870.5
obb,bench_measure_start_ns,1050.5
obb,cell_area_um2,10404.3
obb,core_area_um2,53775.7
obb,die_area_um2,53934.3
obb,excepted_endpoints,540
obb,exceptions,11
obb,hold_slack_ns,0.005002
obb,max_delays_ns,1
obb,period_ns,1
obb,power_mw,77.1229
obb,setup_slack_ns,0.031377
obb,synth_cells,50668
obb,timed_endpoints,73706
obb,wire_length_um,791048
