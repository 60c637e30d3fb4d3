name,figure,value
obb,bench_cycles,3828
obb,bench_data_beats_per_cycle,0.9846
obb,bench_measure_end_ns,2870.5
obb,bench_measure_start_ns,1050.5
obb,cell_area_um2,11199.9
obb,core_area_um2,55050.3
obb,die_area_um2,55210.8
obb,excepted_endpoints,540
obb,exceptions,11
obb,hold_slack_ns,-0.016289
obb,max_delays_ns,1
obb,period_ns,1
obb,power_mw,78.489
obb,setup_slack_ns,-0.116459
obb,synth_cells,49550
obb,timed_endpoints,78847
obb,wire_length_um,1.04719e+06
