source [file dirname [info script]]/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/common/report.tcl
set level dve-base
set lane_views $build_dir/dve_lane/handoff
set block_views [dict create SS $lane_views/dve_lane_ss.lib FF $lane_views/dve_lane_ff.lib]
load_backend_stage $build_dir/dve/place.odb
set_dont_use $dont_use_cells

# CLOCK TREE
# The table SRAMs are taken off the clock and later hung on the register
# tree. The lanes stay on it as sinks whose own insertion delay, from their
# timing views, the tree builder subtracts, so that their clock pins are
# reached early. The branches behind the three clock gates are balanced by
# level against the free registers.
set detached [detach_ram_clocks]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
attach_ram_clocks $detached

# LEGAL PLACEMENT
estimate_parasitics -placement
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints

# REPAIR
repair_design
repair_timing -setup -setup_margin 5 -max_utilization 70
repair_timing -hold -hold_margin 12 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# The latency with the lanes' own insertion delay is the one that the
# targets count.
estimate_parasitics -placement
report_stage cts
set clock_report $build_dir/$level/reports/cts_clock.txt
report_clock_latency -include_internal_latency > $clock_report
report_clock_skew -include_internal_latency >> $clock_report

save_stage cts
