source [file dirname [info script]]/setup.tcl
set level $backend_level
set stage_dir $build_dir/$level
set lane_views $build_dir/dve_lane/handoff
set block_views [dict create SS $lane_views/dve_lane_ss.lib FF $lane_views/dve_lane_ff.lib]
# Every net is routed again after the repair. Routing only the changed nets
# stopped with DRT-1231 on scan inputs of unchanged cells, in the south
# outline's repair of the sixth pass after about 12 minutes, and the route
# of every net followed anyway (run record of the sixth pass).
set eco_reroute all
source $flow_dir/common/eco.tcl
