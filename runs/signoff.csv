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
obb_ports,bench_cycles,3828
obb_ports,bench_data_beats_per_cycle,0.9846
obb_ports,bench_measure_end_ns,2870.5
obb_ports,bench_measure_start_ns,1050.5
obb_ports,cell_area_um2,10414.3
obb_ports,core_area_um2,53775.7
obb_ports,die_area_um2,53934.3
obb_ports,excepted_endpoints,540
obb_ports,exceptions,11
obb_ports,hold_slack_ns,0.000796
obb_ports,max_delays_ns,1
obb_ports,period_ns,1
obb_ports,power_mw,77.1677
obb_ports,setup_slack_ns,0.032274
obb_ports,synth_cells,50668
obb_ports,timed_endpoints,73706
obb_ports,wire_length_um,792157
