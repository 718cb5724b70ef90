# Congestion probe: global routing of an outline's clock tree stage that is
# allowed to end with overflow, so that its congestion report shows where the
# overflow lies. The clock nets' non-default rules are cleared first; with
# them the router gives them up one net at a time, each after a full round
# of extra iterations. Writes build/dve-OUTLINE/reports/grt_probe.rpt, which
# flow/congestion_map.py bins. Nothing is saved.
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/backend.tcl
set level $backend_level
set lane_views $build_dir/dve_lane/handoff
set block_views [dict create SS $lane_views/dve_lane_ss.lib FF $lane_views/dve_lane_ff.lib]
set ::clock_tree_built 1
load_backend_stage $build_dir/$level/cts.odb

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "congestion_probe: non-default rules cleared on $cleared clock nets"

# The same layers and adjustment as the global route stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $build_dir/$level/reports/grt_probe.rpt
