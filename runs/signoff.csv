name,figure,value
dve-base,bench_cycles_per_chunk,269.4
dve-base,bench_lanes,3
dve-base,bench_throughput_ratio,0.987
dve-base,cell_area_um2,6686.39
dve-base,chunk_interval_ratio,0.986572
dve-base,core_area_um2,64806.1
dve-base,die_area_um2,65318.4
dve-base,excepted_endpoints,6882
dve-base,exceptions,20
dve-base,hold_slack_ns,0.00088
dve-base,max_delays_ns,16
dve-base,period_ns,1
dve-base,power_mw,159.482
dve-base,setup_slack_ns,0.031137
dve-base,synth_cells,32866
dve-base,timed_endpoints,42163
dve-base,wire_length_um,512770
dve-south,bench_cycles_per_chunk,269.4
dve-south,bench_lanes,3
dve-south,bench_throughput_ratio,0.987
dve-south,cell_area_um2,6475.14
dve-south,chunk_interval_ratio,0.986572
dve-south,core_area_um2,59025.7
dve-south,die_area_um2,59439.7
dve-south,excepted_endpoints,6882
dve-south,exceptions,20
dve-south,hold_slack_ns,0.008149
dve-south,max_delays_ns,16
dve-south,period_ns,1
dve-south,power_mw,159.005
dve-south,setup_slack_ns,0.033164
dve-south,synth_cells,32866
dve-south,timed_endpoints,42163
dve-south,wire_length_um,496917
dve_lane,bench_cycles_per_chunk,269.4
dve_lane,bench_lanes,3
dve_lane,bench_throughput_ratio,0.987
dve_lane,cell_area_um2,4288.93
dve_lane,core_area_um2,9300.29
dve_lane,die_area_um2,9365.03
dve_lane,excepted_endpoints,0
dve_lane,exceptions,4
dve_lane,hold_slack_ns,0.013036
dve_lane,period_ns,1
dve_lane,power_mw,31.7443
dve_lane,setup_slack_ns,0.006869
dve_lane,synth_cells,27832
dve_lane,timed_endpoints,15976
dve_lane,wire_length_um,224987
