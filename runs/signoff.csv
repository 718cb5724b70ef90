name,figure,value
dve-base,bench_cycles_per_chunk,310.4
dve-base,bench_lanes,3
dve-base,bench_throughput_ratio,1.137
dve-base,cell_area_um2,6596.06
dve-base,chunk_interval_ratio,1.13672
dve-base,core_area_um2,64806.1
dve-base,die_area_um2,65318.4
dve-base,excepted_endpoints,6892
dve-base,exceptions,20
dve-base,hold_slack_ns,0.005812
dve-base,max_delays_ns,16
dve-base,period_ns,1
dve-base,power_mw,137.913
dve-base,setup_slack_ns,0.020203
dve-base,synth_cells,32933
dve-base,timed_endpoints,42183
dve-base,wire_length_um,516960
dve-south,bench_cycles_per_chunk,310.4
dve-south,bench_lanes,3
dve-south,bench_throughput_ratio,1.137
dve-south,cell_area_um2,6362.38
dve-south,chunk_interval_ratio,1.13672
dve-south,core_area_um2,59025.7
dve-south,die_area_um2,59439.7
dve-south,excepted_endpoints,6892
dve-south,exceptions,20
dve-south,hold_slack_ns,0.006237
dve-south,max_delays_ns,16
dve-south,period_ns,1
dve-south,power_mw,137.422
dve-south,setup_slack_ns,0.044075
dve-south,synth_cells,32933
dve-south,timed_endpoints,42183
dve-south,wire_length_um,497300
dve_lane,bench_cycles_per_chunk,310.4
dve_lane,bench_lanes,3
dve_lane,bench_throughput_ratio,1.137
dve_lane,cell_area_um2,4090.97
dve_lane,core_area_um2,9300.29
dve_lane,die_area_um2,9365.03
dve_lane,excepted_endpoints,0
dve_lane,exceptions,4
dve_lane,hold_slack_ns,0.011176
dve_lane,period_ns,1
dve_lane,power_mw,24.9759
dve_lane,setup_slack_ns,0.006859
dve_lane,synth_cells,27832
dve_lane,timed_endpoints,15976
dve_lane,wire_length_um,218449
